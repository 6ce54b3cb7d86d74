.. ============================================================================
.. repeatable_pass.rst -- run record, repeatable synthesis and its pass
.. ============================================================================

=====================================================================
Run record: repeatable synthesis and make signoff from a clean clone
=====================================================================

This record covers runs 107 to 113 of the run table: why builds of the same
files differed, the change to the synthesis script that makes them repeat,
a second build of both levels that repeats the first, and one pass of ``nice make -j2 signoff THREADS=10`` in a fresh clone of
the changed files with an empty ``build/``, on a machine with 15 cores,
with its release runs and hand-off views.

1. Why builds of the same files differed
========================================

The tile's setup slack at SS was +22.8, +44.0 and +11.9 ps in runs 94,
100 and 104, which built the same tile files. The synthesized netlists of
those three passes had the same line count and the same number of cells of
each type, but differed in 182,736 lines of ``diff``: the nets were numbered
differently.

Four syntheses of the tile by the script of 8ef3dc9, two after each other
in each of two clones, gave four different netlists. Two runs of a copy of
the script that wrote the design out after each step
(``write_rtlil``) gave the same design after ``read_slang``, after the
memory mapping and after the generic synthesis, and different designs from
the first ``splitnets`` on: the split wires had the same names but stood in
another order. The order of the wires decides the numbers that the last
``rename -enumerate`` gives the nets, and so the netlist's order, from which
placement starts. The code of ``splitnets`` was not read.

Sorting the design's objects by name (Yosys's ``sort``) after each
``splitnets`` made three runs give one netlist, but ABC then read the cells
in another order and mapped the tile into 47,677 cells (5,300 um2, against
46,228 and 5,150 um2 before), which at 54% utilization made the die
126.576 x 84.780 um (10,731 um2), over the goal of 10,600 um2. The pass
that started from that netlist (run 107) was stopped in detailed routing.
With one ``sort`` only, after the ``splitnets`` that follows mapping
(commits 83e53a1 and 815dec7), the tile has its former 46,228 cells of the
same types and the top its former 6,137 (Yosys's count, with the eight
tile instances), and:

===================================== =========================================
Synthesis runs                        Netlists
===================================== =========================================
tile, three runs in two clones        one netlist
top, two runs                         one netlist
pass of section 2 (run 108)           the same netlist as the three tile runs
===================================== =========================================

``make synth-repeat`` synthesises each level a second time into a folder of
its own and compares the two netlists byte for byte; ``.ci/run`` runs it.
Run with the script of 8ef3dc9 in a scratch clone it failed as it must:

.. code-block:: text

   synth-repeat: channel_tile: the second synthesis differs
   make: *** [Makefile:52: synth-repeat] Error 1

and with the changed script it passed at both levels:

.. code-block:: text

   synth-repeat: channel_tile: the second synthesis is identical
   synth-repeat: trigger_top: the second synthesis is identical

2. The pass of 815dec7 (runs 108 to 113)
========================================

``nice make -j2 signoff THREADS=10`` was started once at 21:28 in a fresh
clone of 815dec7 with an empty ``build/``. No stage was run by hand inside
it. Beside it, a second fresh clone of 815dec7 built the tile alone with
``nice -n 15 make final-tile THREADS=10``, and later the top (section 3).

2.1 Tile flow (run 108)
-----------------------

From the flow's stage reports (setup at SS in ``func``, hold the worse of SS
and FF):

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                -1.6      -1.6      +10.9     45,881      0.0%
Placement, scan chains          +21.7     0.0       -2.1      46,005      0.0%
Clock tree, before repair       -25.4     -111.2    -55.3     46,499      0.0%
Clock tree, after repair        +21.4     0.0       -4.5      50,802      0.1%
Global route, before repair     -29.4     -738.4    -6.7      50,802      0.1%
Global route, after repair      -2.9      -2.9      +18.5     51,002      0.5%
Detailed route, extracted       +43.0     0.0       +14.0     51,002      0.5%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.4% of the M2 to M6 resources). Detailed
routing took 21.6 minutes on 10 threads and ended with no violation; the
ECO stage found nothing to mend:

.. code-block:: text

   [INFO DRT-0267] cpu time = 03:07:27, elapsed time = 00:21:37, memory = 11835.72 (MB), peak = 14974.28 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0814] 0 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

2.2 Tile sign-off (runs 109 and 110)
------------------------------------

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run 109 is make's sign-off run (recorded). Worst slack by mode and corner,
register paths and, in brackets, output paths (run 109's ``report.json``):

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +43.0 (+155.1)        +41.1 (+90.7)         +441.2
func   TT     +289.2 (+222.0)       +25.7 (+63.5)         +457.1
func   FF     +335.6 (+257.7)       +14.0 (+45.7)         +463.7
shift  SS     +5,678.6 (+5,755.1)   +41.1 (+90.7)         +4,941.2
shift  TT     +5,767.4 (+5,822.0)   +25.7 (+63.5)         +4,957.1
shift  FF     +5,817.9 (+5,857.7)   +14.0 (+45.7)         +4,963.7
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` (run 109's ``setup.rpt``) run
inside the level tracker, four from the decay counter into the interval
register, one from the base filter into the swing register:

.. code-block:: text

   u_tracker.decay_elapsed[0] -> u_tracker.above_interval[11]   +43.0 ps
   u_tracker.decay_elapsed[0] -> u_tracker.above_interval[13]   +43.6 ps
   u_tracker.decay_elapsed[0] -> u_tracker.above_interval[12]   +43.7 ps
   u_tracker.decay_elapsed[0] -> u_tracker.above_interval[14]   +44.2 ps
   u_tracker.base_filter[6]   -> u_tracker.level_swing[10]      +45.2 ps

Other figures of run 109: IR drop VDD 0.410% (2.87 mV, at
``clkbuf_leaf_98_clk_regs``), VSS 0.372% (2.60 mV), limit 0.6%; worst
slew 289.3 ps at SS (``u_input.cell_318/A``, limit 320); worst load 18.35
fF at FF (limit 23.04); port skew 18.4 ps at SS (limit 50); clock slew
36.0 ps at TT (limit 60); power 9.139 mW on the workload at TT; die 10,450
um² (goal 10,600); 0 router violations, 0 shorts, 0 of 51,328 signal nets
open; mutants 30 of 30 and 20 of 20; coverage 100% of lines and 99.27%
of branches.

2.3 Top flow (run 111)
----------------------

The top's flow ran on the routed tile's views of run 108.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +26.6     0.0       +33.8     7,923       0.0%
Placement, scan chains          +29.1     0.0       +34.0     7,979       0.1%
Clock tree, before repair       +6.8      0.0       +10.2     8,087       0.1%
Clock tree, after repair        +25.3     0.0       +19.5     8,871       0.2%
Global route, before repair     +12.8     0.0       +16.7     8,871       0.2%
Global route, after repair      +39.1     0.0       +19.6     8,905       0.2%
Detailed route, extracted       +34.9     0.0       +16.7     8,905       0.2%
=============================== ========= ========= ========= =========== =====

Detailed routing took 14.3 minutes on 10 threads and ended with no
violation. The ECO stage sized up one driver over the slew limit and put
234 hold buffers where its extraction read less than its 20 ps hold
margin; its incremental route (12.1 minutes) ended with no violation in its
first run:

.. code-block:: text

   [INFO FLW-0814] 1 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0816] electrical round 0: 1 drivers, 1 sized up
   [INFO RSZ-0046] Found 228 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   [INFO FLW-0802] ECO changed 642 nets
   [INFO DRT-0199]   Number of violations = 0.

2.4 Top sign-off (runs 112 and 113)
-----------------------------------

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 112 is make's sign-off run (recorded).

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +74.8 (+18.9)         +46.2 (+79.7)         +434.9
func   TT     +239.7 (+127.0)       +30.5 (+54.5)         +453.2
func   FF     +278.3 (+194.5)       +19.3 (+40.7)         +463.7
shift  SS     +590.1 (+1,429.4)     +46.2 (+79.7)         +4,934.9
shift  TT     +698.5 (+1,571.1)     +30.5 (+54.5)         +4,953.3
shift  FF     +760.2 (+1,653.0)     +19.3 (+40.7)         +4,963.7
====== ====== ===================== ===================== ================

The worst setup paths at SS in ``func`` in run 112's ``setup.rpt``:

.. code-block:: text

   u_tile7                    -> scan_out[7]                              +18.9 ps
   u_tile3                    -> scan_out[3]                              +52.0 ps
   u_top_registers.holdoff[13] -> u_trigger_select.holdoff_remaining[7]   +74.8 ps
   u_top_registers.holdoff[13] -> u_trigger_select.holdoff_remaining[2]   +78.1 ps
   u_top_registers.holdoff[13] -> u_trigger_select.holdoff_remaining[19]  +81.5 ps

The worst path of the ``set_max_delay`` group from the register bridge
into the tile register bus has +590.1 ps.

Other figures of run 112: IR drop VDD 1.027% (7.19 mV, at
``clkbuf_3_2_0_clk_regs``, 209.25, 100.17), VSS 1.128% (7.89 mV, at
``hold4597``, 528.309, 99.9, the east end), limit 1.8%, with the tiles at
9.165 mW each; worst slew 300.4 ps at SS on ``place3190/Y`` (limit 320);
worst load 12.35 fF at FF (limit 23.04); port skew of ``clk`` 20.1 ps at
SS (limit 50); clock slew 26.4 ps at TT (limit 60); power 77.06 mW on the
workload at TT; die 106,306 um² (goal 107,800); 0 router violations, 0
shorts, 0 of 10,853 signal nets open; mutants 29 of 30 and 19 of 20;
coverage 100% of lines and branches.

3. A second build of both levels
================================

A second fresh clone of 815dec7 built the tile with ``nice -n 15 make
final-tile THREADS=10`` beside the pass, on the same machine. Its files
against those of run 108:

======================================== ===============================================
File                                     Against run 108
======================================== ===============================================
``1_synth.v``                            the same bytes
``2_floorplan.odb``                      the same bytes
``3_1_global.odb``                       the same bytes
``3_place.odb``, ``3_place.v``           the same bytes
``4_1_tree.odb``                         the same bytes
``4_cts.odb``                            3 bytes differ: the hold buffer ``hold8305``
                                         stands at the same place in orientation R180
                                         in run 108 and MX in the second build
``5_1_global_route.odb``                 the same bytes (``hold8305`` in MX in both)
``5_2_route.odb``                        the same bytes
``5_3_eco.odb``                          the same bytes
``6_final`` odb, v, def and sdc          the same bytes
``5_2_route.spef``, ``6_final.spef``     only the ``*DATE`` line differs
``6_final.gds``                          492 bytes differ; with the library's and the
                                         structures' date records left out, all
                                         6,731,709 other records are the same
======================================== ===============================================

The same clone then built the top with ``nice -n 10 make final-top
THREADS=10``, after the pass's top had ended, on the second build's tile
views (its SS and FF models and abstract are the same bytes as those of
run 108). Against run 111, its ``1_synth.v``, every database from
``2_floorplan.odb`` to ``6_final.odb``, ``6_final.v``, ``6_final.def``,
``6_final.sdc`` and the global route guides are the same bytes; the two
SPEF files differ only in their ``*DATE`` lines, and the GDS, with the
date records left out, has the same 8,734,869 records.

So the build repeats at a fixed thread count at both levels, apart from
the one orientation in the tile's clock tree stage database, whose cause
was not traced and which the global route stage's legalisation sets
alike. With the first change of the script (1225056), two builds of the
placed tile on 2 threads and the pass of run 107 on 10 threads gave the
same floorplan, global placement and placement databases; other thread
counts were not compared after placement.

4. Before and after, by class
=============================

Before: the pass of df959d3 (runs 103 to 106, record *uninterrupted make
signoff from clean clones*). After: the pass of 815dec7 (runs 108 to 113).
The design and flow files differ only in the synthesis script's sort.

=========================== ============================= =============================
Class                       df959d3 (runs 103 to 106)     815dec7 (runs 108 to 113)
=========================== ============================= =============================
Setup, SS, ``func``         tile +11.9, top +30.8 ps      tile +43.0, top +18.9 ps
                            (register paths +87.5)        (register paths +74.8)
Setup, flat, SS             +12.80 ps                     +40.68 ps
Hold, SS / TT / FF          tile +37.7 / +23.1 / +16.6,   tile +41.1 / +25.7 / +14.0,
                            top +45.3 / +30.3 / +19.7 ps  top +46.2 / +30.5 / +19.3 ps
Hold, flat, FF              +12.35 ps                     +12.73 ps
Slew at SS (limit 320 ps)   tile 273.8, top 307.0 ps      tile 289.3, top 300.4 ps
Router violations, DRC      0, deck pass at both levels   0, deck pass at both levels
IR at the workload          tile 0.309 / 0.352%,          tile 0.410 / 0.372%,
(VDD / VSS)                 top 1.570 / 1.101%            top 1.027 / 1.128%
IR at 1.25 times, die       2.349 / 1.816%                1.796 / 1.874%
Function (bench, mutants,   pass; 30/30, 20/20 and        pass; 30/30, 20/20 and
coverage)                   29/30, 19/20                  29/30, 19/20
Cells routed                tile 51,017, top 8,972        tile 51,002, top 9,139
SLVT share                  tile 0.5%, top 0.3%           tile 0.5%, top 0.2%
Power at TT                 tile 9.133, top 77.0 mW       tile 9.139, top 77.06 mW
Verdicts                    SIGNOFF PASS at both levels   SIGNOFF PASS at both levels,
                                                          release runs pass
=========================== ============================= =============================

The differences come from another netlist order, not from a change of the
design: the cells and their types are those of the earlier builds, and
three builds of the same tile files before the change gave +22.8, +44.0
and +11.9 ps of setup at SS (section 1).

5. What stays open
==================

- The top's worst slew at SS is 300.4 ps of 320 ps on a placement buffer,
  and its output path from ``u_tile7`` to ``scan_out[7]`` has +18.9 ps of
  setup at SS; both were thin in earlier builds too.
- The clock tree stage's database of the tile differed between the two
  builds in one hold buffer's orientation; cause not traced.
- The thread count was fixed at 10 for the comparison after placement.
