.. ============================================================================
.. uninterrupted_pass.rst -- run record, two uninterrupted make signoff passes
.. ============================================================================

=====================================================================
Run record: uninterrupted make signoff from clean clones
=====================================================================

This record covers runs 93 to 106 of the run table: three passes of
``nice make -j2 signoff THREADS=10``, each started once in a fresh clone
with an empty ``build/`` and left to end by itself, on a machine with 15
cores.

- **First pass (runs 93 to 98), commit 6a5d30d**, whose build files are
  those of 43eec4a (the build of runs 84 to 92, which had been stopped and
  continued twice). Started at 14:36, ended at 16:21 with status 0.
- **Second pass (runs 99 to 102), commit a2bc42e**, which changes two flow
  files after what the first pass showed (section 3). Started at 16:32;
  the top's sign-off run failed on ``electrical`` at 17:59 and make
  stopped there with status 2.
- **Third pass (runs 103 to 106), commit df959d3**, which keeps the power
  grid change of a2bc42e and takes back its ECO change (section 4).
  Started at 18:00, ended at 20:01 with status 0.

Each pass built both levels from synthesis to GDS with their ECO stages,
ran ``signoff run`` at both levels with ``--record``, ``make check-final``
and every own check (``scan-shift``, ``four-state-final``, ``flat-timing``,
``clock-skew``, ``ir-maps``), except where the second pass stopped. No
stage was run by hand inside a pass. The release runs, hand-off views and
pictures of the first pass were made after it in the same clone, each with
its own output folder.

1. First pass: the build of 6a5d30d (runs 93 to 98)
====================================================

1.1 Tile flow (run 93)
----------------------

From the flow's stage reports (setup at SS in ``func``, hold the worse of SS
and FF):

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                -14.1     -14.1     +11.0     45,843      0.0%
Placement, scan chains          +21.9     0.0       -2.1      45,968      0.0%
Clock tree, before repair       -28.1     -178.4    -51.8     46,474      0.1%
Clock tree, after repair        +0.8      0.0       -2.8      50,605      0.1%
Global route, before repair     -66.9     -3,209.8  -4.6      50,605      0.1%
Global route, after repair      -5.2      -13.6     +18.9     50,823      0.5%
Detailed route, extracted       +22.8     0.0       +16.8     50,823      0.5%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.2% of the M2 to M6 resources, 53.1% on
M2). Detailed routing took 17 minutes on 10 threads and ended with no
violation; the ECO stage found nothing to mend. The synthesized netlist was
the same 46,228 cells as in runs 84 and 78; from global placement on the
figures differ from run 84 (+42.8 ps after routing there), as between
earlier builds of the same files.

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:29:47, elapsed time = 00:17:04, memory = 11928.31 (MB), peak = 14942.38 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

1.2 Tile sign-off (runs 94 and 95)
----------------------------------

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run 94 is make's sign-off run (recorded); run 95 is ``signoff run
--release`` on the same database (4 jobs, ``record`` 27 of 27 items).
Worst slack by mode and corner, register paths and, in brackets, output
paths (run 94's ``report.json``):

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +22.8 (+149.2)        +36.7 (+89.3)         +439.9
func   TT     +296.7 (+219.8)       +24.4 (+60.6)         +457.7
func   FF     +356.1 (+258.0)       +12.9 (+42.6)         +465.7
shift  SS     +5,655.8 (+5,749.2)   +36.7 (+89.3)         +4,939.9
shift  TT     +5,754.2 (+5,819.9)   +24.4 (+60.6)         +4,957.7
shift  FF     +5,809.6 (+5,858.0)   +12.9 (+42.6)         +4,965.7
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` all run from one register of
the level tracker's base filter into its swing register:

.. code-block:: text

   u_tracker.base_filter[6] -> u_tracker.level_swing[0]    +22.8 ps
   u_tracker.base_filter[6] -> u_tracker.level_swing[10]   +27.1 ps
   u_tracker.base_filter[6] -> u_tracker.level_swing[1]    +31.4 ps
   u_tracker.base_filter[6] -> u_tracker.level_swing[8]    +32.1 ps
   u_tracker.base_filter[6] -> u_tracker.level_swing[6]    +32.2 ps

Other figures of run 94: IR drop VDD 0.341% (2.39 mV, at
``clkbuf_leaf_82_clk_regs``), VSS 0.300% (2.10 mV), limit 0.6%; worst slew
243 ps (limit 320), worst load 17.7 fF at FF (limit 23.04); port skew
17.1 ps at SS (limit 50); clock slew 36.0 ps at TT (limit 60); power
9.120 mW on the workload at TT; 44,282 cells without buffers and ties;
die 10,450 um²; 0 router violations, 0 shorts, 0 of 51,139 signal nets
open; mutants 30 of 30 and 20 of 20; coverage 100% of lines and 99.27% of
branches.

1.3 Top flow and ECO (run 96)
-----------------------------

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +21.9     0.0       +34.3     7,923       0.0%
Placement, scan chains          +24.3     0.0       +34.7     7,980       0.1%
Clock trees, before repair      +2.5      0.0       +12.1     8,087       0.1%
Clock trees, after repair       +21.2     0.0       +18.3     8,887       0.2%
Global route, before repair     -3.1      -3.1      +12.2     8,887       0.2%
Global route, after repair      -5.8      -5.8      +11.2     8,917       0.2%
Detailed route, extracted       +35.0     0.0       +12.8     8,917       0.2%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (9.3% of the M2 to M7 resources, 18.0% on
M2); detailed routing took 12 minutes and ended with no violation. The ECO
stage found three drivers over the slew limit and 64 hold endpoints under
its 20 ps margin at FF, sized the three drivers up and put 64 hold buffers
in, and its detailed routing converged in its first run, with no
``DRT-1231``, in 10 minutes:

.. code-block:: text

   [INFO FLW-0814] 3 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0816] electrical round 0: 3 drivers, 3 sized up
   [INFO RSZ-0032] Inserted 64 hold buffers.
   [INFO FLW-0817] 43 cells beside 67 changed ones add 73 nets
   [INFO FLW-0802] ECO changed 207 nets
   [INFO DRT-0199]   Number of violations = 286.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The routed top has 8,981 cells of its own.

1.4 Top sign-off (runs 97 and 98)
---------------------------------

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS trigger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 97 is make's sign-off run (recorded), run 98 the release run on the
same database (4 jobs, beside the tile's release run and the hand-off
views; ``record`` 20 of 20 items, ``drc`` 1,903 s).

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +100.1 (+16.7)        +44.4 (+77.8)         +434.6
func   TT     +187.6 (+127.2)       +28.2 (+52.4)         +453.3
func   FF     +239.0 (+194.9)       +17.6 (+36.8)         +463.2
shift  SS     +569.7 (+1,401.4)     +44.4 (+77.8)         +4,934.6
shift  TT     +680.3 (+1,541.2)     +28.2 (+52.4)         +4,953.3
shift  FF     +744.2 (+1,622.6)     +17.6 (+36.8)         +4,963.2
====== ====== ===================== ===================== ================

The worst setup paths at SS in ``func`` are the scan ports through the
tiles: ``u_tile7`` to ``scan_out[7]`` +16.7 ps, ``u_tile6`` to
``scan_out[6]`` +91.7 ps, ``scan_in[7]`` into ``u_tile7`` +100.1 ps,
``u_tile3`` to ``scan_out[3]`` +103.8 ps, ``scan_in[3]`` into ``u_tile3``
+132.8 ps. The worst path between registers is in the ``set_max_delay``
group from the register bridge into the tile register bus (+569.7 ps).

Two figures passed with little margin:

- **IR drop VDD 1.727%** (12.1 mV) against 1.8%, at
  ``clkbuf_3_3_0_clk_regs`` (209.25, 100.17); VSS 1.203% (8.42 mV) at
  the east end. In runs 82 and 92 VDD read 1.339% and 1.077%.
- **Slew 316.7 ps** against 320 at SS on ``place3207/Y``, a placement
  buffer that the ECO stage did not size because the flow's extraction read
  it within the limit (the three it sized were other drivers).

Other figures: worst load 12.5 fF (limit 23.04); port skew 15.9 ps at SS
(limit 50); clock slew 28.0 ps at TT; power 77.01 mW on the workload; die
106,306 um²; 0 router violations, 0 shorts, 0 of 10,696 signal nets open;
mutants 29 of 30 and 19 of 20; coverage 100% of lines and branches.

1.5 Own checks after run 97
---------------------------

========================= =====================================================
Check                     Result
========================= =====================================================
``make check-final``      0 failed; SLVT 0.5% in the tile (263 of 50,823
                          cells), 0.2% at the top (15 of 8,981)
``make scan-shift``       SCAN_SHIFT PASS at both levels (13,952 shifts at the
                          top); the tile's planted scan fault reported at
                          chain 3, position 482, the instance that its case
                          names
``make four-state-final`` FOUR_STATE PASS at both levels
``make flat-timing``      FLAT TIMING PASS: setup +22.90 ps at SS and
                          +199.98 ps at FF in ``func``, +569.68 ps at SS in
                          ``shift``; hold +36.73 ps at SS, +16.17 ps at FF
``make clock-skew``       CLOCK SKEW MEASURED; the tiles' boundary registers'
                          mean arrival 384.2 to 407.8 ps at SS
``make ir-maps``          IR MAPS PASS: VDD 2.585% (tile 0.426% + top
                          2.159%), VSS 1.879% (0.375% + 1.504%) at 1.25 times
                          the workload, against 3%
========================= =====================================================

1.6 Hand-off views
------------------

``make handoff handoff-cases THREADS=4`` on the databases of runs 93 and 96
built and checked the views of both levels, each corner's timing model in
a session of its own: the models are within 0.43 ps of the extracted
netlist at the SDC's load in the tile and 1.25 ps at the top; the abstracts
match the databases; both view checks fail their bad cases. As before, the
models hold only the late clock-to-output arrival, which is optimistic for
hold by up to 20.3 ps in the tile and 240.4 ps at the top (``reg_rdata[8]``
at SS).

2. Where the thin figures come from
===================================

**The top's VDD drop.** The worst point lies in the spine at column 1's
clock pin. Listing the cells within 8.5 um of it with their power from the
sign-off run's IR input gave 288 uW, of which about 140 uW are four
``BUFx12f`` (the column's trunk buffer ``clk_column1_buffer`` and the
register tree's ``clkbuf_3_3_0``, ``clkbuf_3_2_0`` and ``clkbuf_1_0_1``)
and seven ``BUFx6f`` cluster buffers of the register tree, all within
about 3 um. Each tile's clock pin lies in its centre pin group, over which
the capture fence of that tile stands (x 191.6 to 207.6 um for column 1).
The trunk buffer, placed on the clock pin, and the cluster buffers, placed
at their registers' centroid, belong to no fence and are legalized to the
fence's east edge at 207.63 um; the tree builder then puts its buffers
beside them. The rails there are fed only by the spine's M5 straps, which
stand in the gaps between sample buses: 199.25 and 216.21 um, 8.4 um and
8.6 um away. The same arrangement stands at every column (trunk and
cluster buffers at 74.79, 207.63, 340.47 and 473.31 um); how large the
drop gets depends on how many tree buffers the builder puts there.

**The top's slew.** The ECO stage sizes drivers until the flow's extraction
reads them within 320 ps. On ``place3207/Y`` the flow read under 320 ps
and sign-off 316.7 ps, so the margin left was the difference between the
two extractions.

3. Second pass: the build of a2bc42e (runs 99 to 102)
=====================================================

Commit a2bc42e changes two files:

- ``flow/trigger_top/pdn.tcl`` puts an M5 strap pair in each gap of the
  tiles' pin rows that holds no pair yet, clear of the pins by the same
  0.4 um as the others. The floorplan stage found eight such gaps, one on
  each side of every centre pin group; column 1 gets pairs at 192.7 and
  206.6 um, 1 um west of the fence edge where the clock buffers stand. The
  M6 straps, every 5.4 um across the spine, feed them from the M7 pairs.
- ``flow/eco.tcl`` counts and sizes drivers against 300 ps, 20 ps inside
  the kit's 320 ps, and gives timing repair back the kit's limit.

The tile (runs 99 and 100) came out better than in the first pass from the
same files: +13.9 ps at global route and +44.0 ps after routing in the
flow, and SIGNOFF PASS with setup +44.0 ps at SS and hold +17.1 ps at FF,
IR VDD 0.322% and VSS 0.314%, worst slew 291.5 ps.

The top's flow (run 101) reached detailed routing with +10.8 ps at SS on
``u_tile3`` to ``scan_out[3]`` and no router violation. Against 300 ps
the ECO stage then found 107 pins over the limit, against one pin
(``place3204/Y``, 339.7 ps) over 320 ps on the same database. It sized 34
drivers up in seven rounds and was left with 12 drivers at their largest
size whose nets the wire, not the driver, holds over 300 ps; timing
repair, whose limit was the kit's again, then put 20 buffers into those 12
nets on wire-load estimates:

.. code-block:: text

   [INFO FLW-0814] 107 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0816] electrical round 0: 34 drivers, 33 sized up
   [INFO FLW-0816] electrical round 6: 12 drivers, 0 sized up
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 12 nets.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   [INFO DRT-0199]   Number of violations = 4923.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's routing converged in six iterations (4,923, 33, 17, 3, 3, 0).
The top's sign-off run (run 102) failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 28 s
   SIGNOFF FAIL trigger_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

with one pin over the limit, ``wire4734/A`` at 323.9 ps at SS in both
modes, the input of one of the 20 buffers. The ECO change therefore made
the slew worse, and commit df959d3 takes it back. Every other check
passed; setup at SS was +89.8 ps on register paths and +33.9 ps on
``scan_out[3]``, hold +13.8 ps at FF.

The grid change did what it was made for. The worst VDD drop of sign-off's
IR analysis in the spine around each column's clock buffers, read from
the runs' ``VDD.voltage.csv`` over the spine's height, in x from 60 to 90,
195 to 225, 325 to 355 and 455 to 490 um for columns 0 to 3 and from 500 to
532 um for the east end:

=========== ========================= =========================
Column      Run 97 (6a5d30d)          Run 102 (a2bc42e)
=========== ========================= =========================
0           0.744%                    0.498%
1           1.727% (worst of the die) 0.835%
2           0.723%                    0.492%
3           0.861%                    0.549%
East end    1.308%                    1.485% (worst of the die)
=========== ========================= =========================

The worst VDD point of run 102 is at the east end of the spine,
(528.8, 98.6) um, among the record's registers and the cluster buffers
there, which the change does not touch; it moves from run to run with the
placement (1.308% there in run 97).

4. Third pass: the build of df959d3 (runs 103 to 106)
=====================================================

Commit df959d3 takes the ECO change of a2bc42e back; its flow files are
those of 6a5d30d except the top's power grid.

4.1 Tile (runs 103 and 104)
---------------------------

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                +11.7     0.0       +11.0     45,832      0.0%
Placement, scan chains          +24.1     0.0       -3.4      45,956      0.1%
Clock tree, before repair       -25.8     -357.6    -43.3     46,449      0.2%
Clock tree, after repair        +22.9     0.0       -11.2     50,821      0.2%
Global route, before repair     -40.9     -1,494.3  -10.5     50,821      0.2%
Global route, after repair      +14.3     0.0       +15.9     51,017      0.5%
Detailed route, extracted       +11.9     0.0       +16.6     51,017      0.5%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.3% of the M2 to M6 resources, 53.5% on
M2); detailed routing took 18 minutes and ended with no violation. The ECO
stage found one net of the register unit (34 pins, up to 370.2 ps at
``u_registers.u_shadow_fraction.cell_44/A``) over the slew limit, sized its
driver up twice to the largest size, and routed the 4 changed nets to no
violation. Sign-off (run 104):

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +11.9 (+163.2)        +37.7 (+85.6)         +440.4
func   TT     +260.9 (+229.7)       +23.1 (+58.6)         +457.1
func   FF     +312.4 (+265.6)       +16.6 (+42.4)         +464.3
shift  SS     +5,647.0 (+5,763.2)   +37.7 (+85.6)         +4,940.4
shift  TT     +5,746.7 (+5,829.7)   +23.1 (+58.6)         +4,957.1
shift  FF     +5,802.4 (+5,865.6)   +16.6 (+42.4)         +4,964.3
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` run from one bit of the
control register to the histograms:

.. code-block:: text

   u_registers.u_control.value[0] -> u_below.near_full            +11.9 ps
   u_registers.u_control.value[0] -> u_below.g_bin[2].count[13]   +36.6 ps
   u_registers.u_control.value[0] -> u_above.near_full            +38.6 ps
   u_registers.u_control.value[0] -> u_below.g_bin[1].count[13]   +41.6 ps
   u_registers.u_control.value[0] -> u_below.g_bin[2].count[12]   +42.0 ps

The tile's setup slack at SS from the same files was +22.8 ps (run 94),
+44.0 ps (run 100) and +11.9 ps (run 104), each time on another path: the
spread between builds is about 32 ps, far more than the ±3 ps of repeated
placement of one netlist, and comes from synthesis numbering the nets
differently in each run. Other figures of run 104: IR drop VDD 0.309%,
VSS 0.352% (limit 0.6%); worst slew 273.8 ps; worst load 14.8 fF; port
skew 11.8 ps at SS; power 9.133 mW on the workload; 0 router violations,
0 of 51,339 signal nets open; mutants 30 of 30 and 20 of 20; coverage 100%
of lines and 99.27% of branches.

4.2 Top (runs 105 and 106)
--------------------------

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +8.6      0.0       +33.8     7,923       0.0%
Placement, scan chains          +28.9     0.0       +34.0     7,972       0.1%
Clock trees, before repair      +22.2     0.0       +11.1     8,081       0.2%
Clock trees, after repair       +38.8     0.0       +19.4     8,880       0.2%
Global route, before repair     -11.0     -11.0     +11.8     8,880       0.2%
Global route, after repair      +28.9     0.0       +19.5     8,930       0.3%
Detailed route, extracted       +44.6     0.0       +14.0     8,930       0.3%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (9.3% of the M2 to M7 resources, 17.8% on
M2); detailed routing took 14 minutes with no violation. The ECO stage
(run 105) found two pins 1.4 ps over the slew limit on one net driven by a
NAND2 of the cross-channel logic, which it cannot size (timing repair put
one buffer in that net), ``scan_in[9]`` wired straight to a flop (buffered),
and 40 hold endpoints under 20 ps at FF (40 hold buffers). Its routing
converged in its first run in 11 minutes:

.. code-block:: text

   [INFO FLW-0814] 2 pins over slew or load limits; 1 inputs wired straight to a cell: {scan_in[9]}
   [WARNING FLW-0815] u_cross_channel_logic.cell_112 (NAND2x1_ASAP7_75t_L) is over an electrical limit and is no buffer or inverter
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0802] ECO changed 120 nets
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 0.

The routed top has 8,972 cells of its own. Sign-off (run 106):

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +87.5 (+30.8)         +45.3 (+81.5)         +434.7
func   TT     +188.0 (+119.5)       +30.3 (+56.0)         +453.5
func   FF     +245.1 (+173.1)       +19.7 (+40.6)         +463.9
shift  SS     +599.6 (+1,420.3)     +45.3 (+81.5)         +4,934.7
shift  TT     +701.3 (+1,558.2)     +30.3 (+56.0)         +4,953.5
shift  FF     +758.0 (+1,638.2)     +19.7 (+40.6)         +4,963.9
====== ====== ===================== ===================== ================

The worst setup paths at SS in ``func``: ``u_tile7`` to ``scan_out[7]``
+30.8 ps, ``u_tile3`` to ``scan_out[3]`` +36.7 ps, ``u_tile2`` to
``scan_out[2]`` +74.2 ps, ``scan_in[7]`` into ``u_tile7`` +87.5 ps, and
``u_top_registers.holdoff[0]`` to ``u_trigger_select.holdoff_remaining[9]``
+90.0 ps, the worst between registers.

IR drop VDD 1.570% (11.0 mV) at ``u_trigger_record.trig_record[33]``
(529.1, 99.6) um, the east end of the spine, and VSS 1.101% (7.71 mV) at
``u_tile6``'s supply, against 1.8%. The clock buffers at the columns no
longer hold the worst point, but the east end now does, at 0.23 points
under the limit; its feed was not changed. Worst slew 307.0 ps at SS on
``u_capture0.captured_type[22]/SI`` (limit 320), worst load 11.2 fF; port
skew 25.8 ps at SS (limit 50); power 77.0 mW; die 106,306 um²; 0 router
violations, 0 of 10,686 signal nets open.

4.3 Own checks after run 106
----------------------------

========================= =====================================================
Check                     Result
========================= =====================================================
``make check-final``      0 failed; SLVT 0.5% in the tile (252 of 51,017
                          cells), 0.3% at the top (25 of 8,972)
``make scan-shift``       SCAN_SHIFT PASS for the tile; the tile's planted
                          scan fault reported at chain 3, position 483, the
                          instance that its case names; SCAN_SHIFT PASS for the top (10 chains, 13,952 shifts)
``make four-state-final`` FOUR_STATE PASS at both levels
``make flat-timing``      FLAT TIMING PASS: setup +12.80 ps at SS and
                          +190.42 ps at FF in ``func``, +599.64 ps at SS in
                          ``shift``; hold +31.04 ps at SS, +12.35 ps at FF;
                          the worst setup path through the tile pins is
                          ``u_tile7``'s scan pins (+36.6 ps), so the worst
                          flat path lies inside a tile
``make clock-skew``       CLOCK SKEW MEASURED; the tiles' boundary registers'
                          mean arrival 369.4 to 384.6 ps at SS, the top's own
                          boundary registers 9.4 ps before them at SS and
                          20.1 ps at FF
``make ir-maps``          IR MAPS PASS: VDD 2.349% (tile 0.386% + top
                          1.963%), VSS 1.816% (0.440% + 1.377%) at 1.25 times
                          the workload, against 3%
========================= =====================================================

4.4 Not made from the third pass
--------------------------------

- No ``signoff run --release`` and no
  hand-off views: the session's time did not allow them after the pass.
  The release runs and hand-off views of the first pass (runs 95 and 98,
  section 1.6) are of 6a5d30d, whose flow differs only in the top's grid.
- The east end's VDD drop (1.570% of 1.8%) and the top's slew (307.0 of
  320 ps) still have a thin margin; the ECO's slew margin of a2bc42e made
  the slew worse (section 3) and no other fix was tried.
