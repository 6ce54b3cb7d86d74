.. ============================================================================
.. single_pass.rst -- run record, one make signoff from a clean clone
.. ============================================================================

==================================================
Run record: one make signoff from a clean clone
==================================================

This record covers runs 78 to 83 of the run table. They are one
uninterrupted ``make -j2 signoff THREADS=10``, started at 21:29 in a fresh
clone of commit f8e0bab with no ``build/`` folder, and the release runs
and hand-off views made on its databases afterwards. The design and flow
files of f8e0bab are those of the release commit 3178883; the commits
between them change records, documents and pictures only. Nothing was
pulled into the clone while the pass ran, and no stage was run by hand
while it ran.

1. The pass did not repeat the release build
============================================

The release build (runs 69 to 77) was made by the same command at the
same thread count on the same machine, from the same design and flow
files, and its figures differ from this pass's from the global placement
on. The synthesized tile netlists of the two builds have the same cell
statistics (``reports/synth_stat.txt`` equal) and the same lines once the
internal net and cell numbers are masked and the lines sorted, but the
numbers differ (each of the eight tile syntheses made on this machine on
21 December, five of them by CI, gave a different file), so the placer
reads the nets in another order.
The initial placement's first conjugate gradient residual already differs
(0.16848 against 0.16044 on the same HPWL of 56,432,874). The cause of the
numbering's change between syntheses was not traced. So each build's
figures are its own, and two builds of the same files agree only within
the spread that placement brings (section 9).

2. Tile flow (run 78)
=====================

The tile's figures by stage are given in the following table, from the
flow's stage reports. The tile was written to GDS by about 22:50. Detailed
routing took 48 minutes on 10 threads and ended with no violation, and the
ECO stage found nothing to change.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                +4.7      0.0       +10.9     45,858      0.0%
Placement, scan chains          +20.5     0.0       -2.0      45,982      0.0%
Clock tree, before repair       -18.0     -79.6     -53.1     46,483      0.0%
Clock tree, after repair        +7.8      0.0       +18.9     50,871      0.2%
Global route, before repair     -39.7     -1,239.1  +17.4     50,871      0.2%
Global route, after repair      +16.5     0.0       +18.6     50,936      0.6%
Detailed route, extracted       +43.7     0.0       +17.2     50,936      0.6%
=============================== ========= ========= ========= =========== =====

Synthesis gave 46,228 cells, and the floorplan equals the release build's.
Global placement moved all 87 output buffers to their pins. Global routing
had no overflow (25.3% of the M2 to M6 resources used, 51.2% on M2). The
routed tile has 5,840.6 um² of cells, 58.4% of the core.

.. code-block:: text

   [INFO FLW-0345] 87 output buffers moved to their pins
   [INFO DRT-0267] cpu time = 07:02:04, elapsed time = 00:48:28, memory = 12401.45 (MB), peak = 14897.76 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

3. Tile sign-off (runs 79 and 81)
=================================

The tile's sign-off run (run 79) ended in SIGNOFF PASS with 27 checks
passed and seven not applicable (frozen, macros, antenna, rebuilt, levels,
faults, record), and wrote ``runs/signoff.csv`` with ``--record``. Its
timing by mode and corner is given in the following table, as worst slack
over the register paths and, in brackets, the output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +43.7 (+161.7)        +38.7 (+91.2)         +439.9
func   TT     +292.2 (+227.7)       +24.6 (+62.9)         +459.0
func   FF     +358.2 (+264.0)       +17.2 (+45.6)         +467.3
shift  SS     +5,645.2 (+5,761.7)   +38.7 (+91.2)         +4,939.9
shift  TT     +5,746.5 (+5,827.7)   +24.6 (+62.9)         +4,959.0
shift  FF     +5,802.6 (+5,863.9)   +17.2 (+45.6)         +4,967.3
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func``, from the run's setup report,
run inside the tracker and from its decisions into the upper histogram. No
path through ``rst_n`` is among them.

.. code-block:: text

   u_tracker.tick_decided    -> u_above.near_full             +43.7 ps
   u_tracker.level_swing[3]  -> u_tracker.margin_met          +46.2 ps
   u_tracker.top_filter[4]   -> u_tracker.level_swing[9]      +51.0 ps
   u_tracker.mid_far_met     -> u_above.g_bin[8].count[13]    +51.8 ps
   u_tracker.mid_far_met     -> u_above.g_bin[5].count[14]    +52.7 ps

Other figures of run 79 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 0.345% (2.42 mV) at
                                ``u_input.t2_above_mid[2]``, VSS 0.327%
                                (2.29 mV) at ``hold5699``, limit 0.6%, both at
                                the south edge near x = 62 um
``electrical``                  worst slew 278.8 ps at SS on
                                ``u_above.cell_4317/A`` (limit 320), worst
                                load 17.86 fF (limit 23.04), no pin over
``clocks``                      port skew 15.8 ps at SS (limit 50), clock
                                slew 32.4 ps at TT (limit 60)
``power``                       9.107 mW on the workload at TT
``size``                        44,282 cells without buffers and ties
``goals``                       die 10,450 um² (at most 10,600), 10 samples
                                per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes, 0 shorts, 0 of 51,255 signal
                                nets open
``mutants``                     30 of 30 and 20 of 20 caught
``coverage``                    100% of lines, 99.27% of branches (the
                                saturation ``else`` branches of the two
                                silence counters are not reached)
``equiv``                       3,488 of 3,488 registers and 83 of 83 outputs
                                proved equal to the synthesized netlist
``gatesim``                     24 of 24 runs pass from three random starts
                                and from all ones
=============================== ===============================================

``signoff run --release`` on the same database (run 81, 4 jobs, started
beside the top's flow) ended in SIGNOFF PASS with 28 checks passed; it
compared the record of run 79.

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

4. Top flow and ECO (run 80)
============================

The top's flow started at 22:53 on the routed tile's views, beside the
tile's sign-off run, and reached its ECO stage at 23:52. Its figures by
stage are given in the following table, from the flow's stage reports.
Global routing had no overflow (9.3% of the M2 to M7 resources used, 17.8%
on M2). Detailed routing took 39 minutes on 10 threads and ended with no
violation.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +22.7     0.0       +33.8     7,920       0.0%
Placement, scan chains          +25.0     0.0       +34.3     7,968       0.0%
Clock trees, before repair      +3.9      0.0       +9.4      8,075       0.1%
Clock trees, after repair       +20.3     0.0       +18.7     8,855       0.1%
Global route, before repair     -1.0      -1.0      +18.5     8,855       0.1%
Global route, after repair      +31.9     0.0       +15.7     8,888       0.2%
Detailed route, extracted       +42.1     0.0       +7.9      8,888       0.2%
=============================== ========= ========= ========= =========== =====

On the extracted wires the ECO stage found four pins over the slew limit at
SS (three placement buffers, up to 355.5 ps on ``place3233/Y``, and one
input of the cross-channel logic at 321.9 ps) and the scan input
``scan_in[9]`` wired straight to a cell. It sized up the four drivers,
buffered the port, and its hold repair put two buffers in front of the
register reset synchronizer's second stage, whose scan input read -83 ps
with the scan enable free. The incremental detailed routing took 34
minutes on 10 threads:

.. code-block:: text

   [INFO FLW-0814] 4 pins over slew or load limits; 1 inputs wired straight to a cell: {scan_in[9]}
   [INFO FLW-0816] electrical round 0: 4 drivers, 4 sized up
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0802] ECO changed 12 nets
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 0.

The routed top has 8,891 cells of its own (8,888 and the three that the
ECO added). The ECO stage does not write its own figures after the edits,
so the sign-off run's are given below.

5. Top sign-off (runs 82 and 83)
================================

The top's sign-off run (run 82) ended in SIGNOFF PASS with 29 checks passed
and five not applicable (frozen, antenna, rebuilt, faults, record). It
took 30 minutes on 10 jobs, of which ``drc`` took 1,866 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 55 s
   PASS  drc          3 of 3 items passed, 1866 s
   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing by mode and corner is given in the following table, as worst
slack over the paths into registers and tile pins and, in brackets, the
output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +52.9 (+43.5)         +41.6 (+89.5)         +436.0
func   TT     +167.5 (+153.2)       +24.0 (+62.8)         +455.1
func   FF     +233.6 (+221.4)       +1.3 (+47.3)          +465.3
shift  SS     +606.1 (+1,418.1)     +41.6 (+89.5)         +4,936.0
shift  TT     +710.3 (+1,557.4)     +24.0 (+62.8)         +4,955.1
shift  FF     +771.0 (+1,637.6)     +1.3 (+47.3)          +4,965.3
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` are listed below, from the
run's setup report. All run between the scan ports and the tiles' chain
ends, which the constraints give 40% of the period in both modes.

.. code-block:: text

   u_tile6/scan_out[3] -> scan_out[6]          +43.5 ps
   scan_in[7]          -> u_tile7/scan_in[0]   +52.9 ps
   u_tile3/scan_out[3] -> scan_out[3]          +60.3 ps
   u_tile2/scan_out[3] -> scan_out[2]          +86.4 ps
   u_tile7/scan_out[3] -> scan_out[7]          +87.4 ps

Other figures of run 82 are given in the following table. The port
budgets' slack was read in a separate OpenSTA session on the run's own
database, parasitics and constraints at SS in ``func``.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 1.339% (9.38 mV) at
                                ``clkbuf_3_2_0_clk_regs``, VSS 1.101%
                                (7.71 mV) at ``u_tile6``, limit 1.8%, with the
                                tiles at 9.165 mW each
``electrical``                  worst slew 318.1 ps at SS on
                                ``u_cross_channel_logic.cell_781/A2`` (limit
                                320), worst load 12.97 fF (limit 23.04),
                                every switching port buffered
``clocks``                      ``clk`` port skew 14.6 ps at SS (limit 50),
                                mean arrival 375.9 ps; clock slew 28.1 ps at
                                TT (limit 60)
``power``                       77.0 mW on the workload at TT
``size``                        5,879 cells without buffers and ties
``goals``                       die 106,306 um² (at most 107,800), latency 11
                                cycles, 10 samples per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes, 0 shorts, 0 of 10,604 signal
                                nets open, no net above M7
``mutants``                     29 of 30 and 19 of 20 caught
``coverage``                    100% of lines and of branches
``equiv``, ``rtl``              956 of 956 registers, 98 of 98 outputs and
                                1,368 of 1,368 macro inputs proved equal
Port budgets, setup at SS       samples +244.5 ps (``u_tile0/sample_data[112]``),
                                record +245.0 ps (``trig_valid``), register
                                port in +5,078.3 ps, out +4,947.0 ps
                                (``reg_rdata[19]``)
=============================== ===============================================

**Hold at the sample inputs.** The worst hold path at FF runs from
``adc6_data[32]`` into ``u_tile6`` (+1.3 ps); the flow's ECO stage had read
+7.9 ps on the same path on its own extraction, above its 5 ps hold margin,
and so left it. The sample inputs' budget counts from the top's register
tree, and the path ends at the tile's clock pin, which the top's clock
trunk feeds. The following table gives, for each tile, the worst sample
hold slack at FF and the clock arrival at the tile's pin, read in OpenSTA
sessions on each sign-off run's database, parasitics and constraints.

====== ========================= =========================
Tile   Release build (run 76)    This pass (run 82)
====== ========================= =========================
0      +30.9 ps, clock 122.4 ps  +43.7 ps, clock 112.8 ps
1      +17.4 ps, clock 134.1 ps  +26.0 ps, clock 128.9 ps
2      +19.6 ps, clock 132.7 ps  +4.2 ps, clock 150.3 ps
3      +20.0 ps, clock 132.2 ps  +10.2 ps, clock 143.9 ps
4      +24.3 ps, clock 123.7 ps  +38.5 ps, clock 112.9 ps
5      +13.5 ps, clock 135.4 ps  +22.2 ps, clock 129.6 ps
6      +16.8 ps, clock 133.5 ps  +1.3 ps, clock 150.3 ps
7      +15.9 ps, clock 132.2 ps  +7.6 ps, clock 143.9 ps
====== ========================= =========================

In this pass the tiles of the two eastern columns (2, 3, 6 and 7) are
clocked 14 to 38 ps after the western ones, against a spread of 13 ps in
the release build, and the hold slack falls by as much. In the worst
path's clock, the trunk from its root to ``clk_trunk_east_buffer`` takes
69.7 ps at FF (wire and buffer). The trunk's layers are left to the
router: the global route guides of the root's net ``clk_trunk`` hold
134 um of M4 and 134 um of M6 in this pass, and 268 um of M4 in the
release build. Which part of the net made the eastern branch late was not
studied; the sign-off figure is met, and the margin is listed as open.

``signoff run --release`` on the same database (run 83, 4 jobs) is given
in section 7.

6. The project's own checks (after runs 79 and 82)
==================================================

``make signoff`` then ran ``make check-final own-checks`` with two jobs.
``make flat-timing`` failed, so make started no further target, let the
running ones end and stopped with an error at 01:55. ``make check-final``,
``make clock-skew`` and ``make ir-maps``, which it had not started, were
run afterwards in the same clone with ``make -k``. The results are given
in the following table.

========================= =====================================================
Check                     Result
========================= =====================================================
``make flat-timing``      FLAT TIMING FAIL: setup -13.22 ps at SS in ``func``
                          on ``scan_in[7]`` into ``u_tile7``'s first chain
                          flop; +176.17 ps at FF; +606.13 ps at SS and
                          +771.01 ps at FF in ``shift``; hold +39.42 ps at SS
                          and +12.50 ps at FF in ``func`` (+14.43 ps at FF in
                          ``shift``); no untimed endpoint and no net without
                          parasitics
``make scan-shift``       SCAN_SHIFT PASS at both levels: tile 4 chains,
                          3,488 cells, 3,488 shifts; top 10 chains, 28,860
                          cells, 13,952 shifts (Verilator, 2,695 s of build
                          and 503 s of simulation); the tile's planted scan
                          fault reported at chain 3, position 489, the
                          instance that its case names
``make four-state-final`` FOUR_STATE PASS at both levels (400 and 1,000
                          cycles after reset)
``make check-final``      77 items, none failed: tile 54.0% at the
                          floorplan, 58.4% placed, 1.505:1, 256 pins on the
                          south edge in lane-major order, four chains of 872;
                          top tiles in R0 and MX, channels 7.97 to 8.02 um,
                          spine 23.76 um, pins, layers, chains of 869 and
                          87; SLVT 0.6% in the tile and 0.2% in the top
``make clock-skew``       CLOCK SKEW MEASURED: tiles' boundary registers'
                          mean arrival 384.4 to 425.0 ps at SS (the eastern
                          columns latest); the top's boundary registers
                          33.0 ps before the tiles' at SS and 36.1 ps at FF
``make ir-maps``          IR MAPS PASS: VDD 2.106% (tile 0.432% + top
                          1.674%), VSS 1.786% (0.409% + 1.377%) at 1.25
                          times the workload, against 3%; whole-die worst
                          VDD 1.674% in the top at (208.55, 100.17), VSS
                          1.786% in ``u_tile6`` at (331.80, 83.70)
========================= =====================================================

**The flat timing miss.** The failing path, from the run's setup report:

.. code-block:: text

   426.9  426.9   clock network delay (propagated)
   400.0  826.9 v input external delay
          828.2 v scan_in[7] (in)
         1189.2 v u_tile7/hold8636/A (BUFx2_ASAP7_75t_L)
         1355.2 v u_tile7/u_input.t1_sample[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   385.6 1385.6   clock network delay (propagated)
   -30.0 1355.6   clock uncertainty
   -13.7 1342.0   library setup time
          -13.2   slack (VIOLATED)

The scan ports' budget is 40% of the period in both modes, counted from
the register nearest the level's mean clock arrival. Flat, that mean
counts the tiles' registers too, and the reference is
``u_tile1/u_input.t1_sample[6]`` at 426.9 ps, where the top's own sign-off
counts from a register of its own tree (the ``clk`` registers' mean arrival
375.9 ps at SS). The same path in the release build's flat timing read
+37.1 ps. Against it, the top's port buffer and repeaters from the port to
the tile's pin take 361.0 ps (327.7 ps in the release build), and inside
the tile five hold buffers stand between the pin and the first chain flop
and take 166.0 ps (four, 131.2 ps); the capture clock's distance from the
reference fell from 55.9 to 41.3 ps. The tile's hold repair put those
buffers on ``scan_in[0]``. An OpenSTA session on the tile's sign-off
database, parasitics and constraints at FF shows why: the port's budget
counts from a register clocked at 124.4 ps, the first chain flop is
clocked at 150.0 ps, and with 8 ps of uncertainty and 6.2 ps of hold the
path needs 39.8 ps, to which the flow's hold margin adds 20 ps; the five
buffers leave +24.7 ps. The path is timed in
``func`` by the constraints, although ``scan_en`` is 0 there; in
``shift`` it has +606.13 ps. No change was made: each cure (a setup
margin for the scan ports in the top's ECO stage, a tile scan input that
needs no hold padding, or a different reference for the flat check's
budgets) changes the flow or a check and needs a new pass of about four
and a half hours, which has not been made. The miss is listed in ``signoff/pending`` as
``flat_timing_scan_in``.

7. Release runs (runs 81 and 83)
================================

``signoff run --release`` was run at both levels in the same clone on the
pass's databases, each with its own output folder. The tile's (run 81)
started beside the top's flow and compared the record of run 79. The top's
(run 83) started after run 82 had written its record, beside the project's
own checks and the hand-off views, on 4 jobs; it compared that record
(``record``, 20 of 20 items), and its ``drc`` took 3,830 s. Both ended in
SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8. Hand-off views (databases of runs 78 and 80) and the top's scan case
=======================================================================

``make handoff handoff-cases THREADS=4`` was run in the same clone at
01:08, beside the project's own checks. Each level's views were written
one corner per session. Every check passed, and the views of both levels
were copied into ``build/handoff/``:

.. code-block:: text

   channel_tile FF: 255 ports, worst model minus netlist slack, judged within 2.0 ps
     clock to output, late at 4 fF       +0.49 ps  event_type[16] rise
   channel_tile: 0 failed
   trigger_top SS: 1132 ports, worst model minus netlist slack, judged within 2.0 ps
     clock to output, late at 5 fF       +0.43 ps  scan_out[6] rise
   trigger_top: 0 failed
   PASS both view checks fail their bad cases

The tile's models stay within 0.49 ps at the SDC's load and 1.99 ps at
20 fF at every corner, the top's within 0.46 ps and 1.53 ps. Not judged,
as before, is the early clock-to-output arrival, which the models do not
carry: they are optimistic for hold by up to 17.2 ps in the tile and
242.1 ps on the top's ``reg_rdata``.

``make scan-case-top``, the top's planted scan fault, had not been run on
any build before. It was run on the release build's final netlists (runs
69 and 74, in that build's clone, 4 jobs) beside this pass, and passed in
2,274 s of simulation after the Verilator build: the cut scan input of
``u_cross_channel_logic.lane_type[10]`` is reported at chain 8, position
436, the instance that its case names.

.. code-block:: text

   SCAN_SHIFT FAIL: chain 8 position 436 instance u_cross_channel_logic.lane_type[10]$_DFF_P_: scan input is unconnected
   SCAN_CASE PASS top: instance u_cross_channel_logic.lane_type[10]$_DFF_P_ as the case places it (listing, listing)

9. Against the release build
============================

The following table compares this pass with the release build (runs 73
and 76, record *the release build*). Both are builds of the same design
and flow files.

================== =================================== ===================================
Class              Release build (runs 73 and 76)      This pass (runs 79 and 82)
================== =================================== ===================================
Setup, SS, func    tile +53.0 ps, top +50.1 ps, flat   tile +43.7 ps, top +43.5 ps, flat
                   +37.11 ps                           -13.22 ps
Hold, worst corner tile +16.2 ps, top +13.5 ps, flat   tile +17.2 ps, top +1.3 ps, flat
                   +15.52 ps (FF)                      +12.50 ps (FF)
Slew, capacitance  no pin over; worst slew 299.5 ps    no pin over; worst slew 278.8 ps
                   (tile), 317.3 ps (top)              (tile), 318.1 ps (top)
DRC, LVS, routing  0 markers outside the stock         0 markers outside the stock
                   classes, 0 router violations        classes, 0 router violations
IR, workload       tile VDD 0.418%, VSS 0.384%; top    tile VDD 0.345%, VSS 0.327%; top
                   VDD 1.305%, VSS 1.101%              VDD 1.339%, VSS 1.101%
IR, 1.25x, sum     VDD 2.154%, VSS 1.857%              VDD 2.106%, VSS 1.786%
Timing models      tile 0.47 ps, top 1.55 ps           tile 0.49 ps, top 0.46 ps
Cells, routed      tile 50,544, top 8,913              tile 50,936, top 8,891
Verdict            tile PASS, top PASS; own checks     tile PASS, top PASS; flat timing
                   pass                                fails
================== =================================== ===================================

Between two builds of the same files, the tile's setup moved by 9.3 ps,
the top's worst hold by 12.2 ps and the flat scan path by 50.3 ps. The
run-to-run spread of about 3 ps that earlier records give was that of
repeated placement on one synthesized netlist (runs 16, 20 and 22), not of
whole builds.

10. Not done
============

- The flat timing miss (section 6) was not mended.
- The top's sample hold margin (+1.3 ps at FF) and the trunk balance
  behind it (section 5) were not studied beyond the path reports and the
  global route guides.
- The top's worst slew at SS is 318.1 ps, 1.9 ps under the limit, on
  ``u_cross_channel_logic.cell_781/A2``.
- The cause of synthesis's changing net numbers was not traced.
