.. ============================================================================
.. scan_margin_pass.rst -- run record, make signoff after the scan margin
.. ============================================================================

==============================================================
Run record: make signoff after the tile input margin
==============================================================

This record covers runs 84 to 92 of the run table. They are one
``make -j2 signoff THREADS=10``, started at 02:42 in a fresh clone with
no ``build/`` folder whose build files were those of commit 469ee95, which
stopped in the top's ECO stage, and its continuation in the same clone
with two changes of the ECO stage only (section 4), the second of which is
commit 43eec4a. The clone's commits were made again under these names
with the same build files; the run records name the commits that hold
them now. Commit 469ee95 changes the flow in two places
against the build of runs 78 to 83 (record *one make signoff from a clean
clone*):

- The top's setup repair, in every stage that repairs setup, meets the
  budgets of the inputs that reach tile registers with no top register
  between them (the sample buses and ``scan_in[0]`` to ``scan_in[7]``)
  70 ps early, and gives the constraints back after it. Flat timing counts
  the port budgets from the die's mean register arrival, which the tiles'
  registers decide, and in runs 79 and 82 that lay 51.0 ps after the top's
  own; ``scan_in[7]`` read +52.9 ps in the top's sign-off and -13.22 ps
  flat. The margin is the 66.1 ps between the two readings, rounded up.
- The top's ECO stage mends hold to 20 ps in place of 5 ps: the ECO of run
  80 read +7.9 ps at FF on ``u_tile6``'s sample inputs, and sign-off +1.3 ps.

The ECO changes are described in section 4. Nothing else was pulled into the
clone, and no stage was run by hand.

1. Tile flow (run 84)
=====================

The tile's figures by stage are given in the following table, from the
flow's stage reports. Detailed routing took 48 minutes on 10 threads and
ended with no violation, and the ECO stage found nothing to change. The
tile's synthesis gave 46,228 cells, as before; the tile flow's files are
those of runs 78 and 79 except that setup repair goes through one
procedure, which is the same command for the tile.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                +14.1     0.0       +10.9     45,861      0.0%
Placement, scan chains          +24.5     0.0       -0.3      45,983      0.1%
Clock tree, before repair       -18.9     -312.8    -44.4     46,479      0.1%
Clock tree, after repair        +14.2     0.0       +17.5     50,907      0.2%
Global route, before repair     -46.5     -1,313.0  +17.9     50,907      0.2%
Global route, after repair      +11.9     0.0       +16.1     50,984      0.5%
Detailed route, extracted       +42.8     0.0       +13.5     50,984      0.5%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.3% of the M2 to M6 resources used,
52.4% on M2). The routed tile has 5,843.8 um² of cells, 58.4% of the core.

.. code-block:: text

   [INFO FLW-0345] 87 output buffers moved to their pins
   [INFO DRT-0267] cpu time = 07:03:15, elapsed time = 00:48:22, memory = 12149.83 (MB), peak = 14862.11 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

2. Tile sign-off (runs 85, 86 and 88)
=====================================

The tile's sign-off run (run 85) ended in SIGNOFF PASS with 27 checks
passed and seven not applicable (frozen, macros, antenna, rebuilt, levels,
faults, record), and wrote the tile's rows of ``runs/signoff.csv`` with
``--record``. ``signoff run --release`` on the same database (run 86, 4
jobs, beside the top's flow) ended in SIGNOFF PASS with 28 checks passed,
comparing that record (27 of 27 items). When ``make signoff`` was started
again after the first ECO change (section 4), the tile's ECO stage ran again, found nothing
to change and wrote a database equal byte for byte to the one before, so no
later tile stage ran; the tile's sign-off run was made again by make on
the same database (run 88) and ended in SIGNOFF PASS as run 85.

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its timing by mode and corner is given in the following table, as worst
slack over the register paths and, in brackets, the output paths (run 85).

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +42.8 (+147.1)        +33.5 (+90.3)         +443.7
func   TT     +284.1 (+220.9)       +22.9 (+61.4)         +457.1
func   FF     +366.2 (+260.8)       +13.5 (+44.4)         +462.9
shift  SS     +5,687.3 (+5,747.1)   +33.5 (+90.3)         +4,943.7
shift  TT     +5,775.4 (+5,820.9)   +22.9 (+61.4)         +4,957.1
shift  FF     +5,825.5 (+5,860.8)   +13.5 (+44.4)         +4,962.9
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func``, from the run's setup report,
all run inside the level tracker into its swing register:

.. code-block:: text

   u_tracker.base_filter[13] -> u_tracker.level_swing[9]    +42.8 ps
   u_tracker.base_filter[13] -> u_tracker.level_swing[10]   +47.2 ps
   u_tracker.top_sample[2]   -> u_tracker.level_swing[1]    +48.8 ps
   u_tracker.top_sample[2]   -> u_tracker.level_swing[4]    +50.2 ps
   u_tracker.top_sample[2]   -> u_tracker.level_swing[0]    +50.8 ps

Other figures of run 85 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 0.224% (1.57 mV) at ``delaybuf_9_clk``,
                                VSS 0.236% (1.65 mV) at ``place3833``, limit
                                0.6%, both near (62, 21) um
``electrical``                  worst slew 272.1 ps at SS on
                                ``u_above.cell_2153/B`` (limit 320), worst
                                load 15.2 fF at SS (limit 23.04), no pin over
``clocks``                      port skew 10.2 ps at SS (limit 50), clock
                                slew 36.8 ps at TT (limit 60)
``power``                       9.042 mW on the workload at TT
``size``                        44,282 cells without buffers and ties
``goals``                       die 10,450 um² (at most 10,600), 10 samples
                                per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes, 0 shorts, 0 of 51,297 signal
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

3. Top flow (run 87)
====================

The top's flow started at about 04:00 on the routed tile's views, beside
the tile's sign-off run. Its figures by stage are given in the following
table, from the flow's stage reports, whose setup figures count the
specification's budgets (the margin applies inside setup repair only).
Global routing had no overflow (9.3% of the M2 to M7 resources used, 17.7%
on M2). Detailed routing took 34 minutes on 10 threads and ended with no
violation.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +30.7     0.0       +33.7     7,925       0.0%
Placement, scan chains          +33.1     0.0       +32.9     7,981       0.1%
Clock trees, before repair      +12.1     0.0       +8.7      8,088       0.2%
Clock trees, after repair       +24.5     0.0       +19.5     8,875       0.2%
Global route, before repair     +25.7     0.0       +14.3     8,875       0.2%
Global route, after repair      +22.5     0.0       +19.8     8,910       0.2%
Detailed route, extracted       +51.4     0.0       +14.9     8,910       0.2%
=============================== ========= ========= ========= =========== =====

With the margin, setup repair found three endpoints to mend after the clock
trees and two after global route (``RSZ-0062``: it could not meet the
tightened budget on all of them; the specification's budget was met with
+22.5 ps). On the routed top, an OpenSTA session on the flow's database and
extraction, with the budgets counted from the register nearest the mean
clock arrival on that extraction, read ``scan_in[7]`` at +145.8 ps and
``scan_in[3]`` at +145.9 ps (the same session read +52.2 ps on the routed
top of run 80).

4. The top's ECO stage (runs 87, 89 and 91)
===========================================

With the hold margin of 20 ps, the ECO stage found 46 endpoints under it
at FF and put 46 hold buffers in; no pin was over a slew or load limit and
no setup path failed. Its detailed routing then stopped three times before
it routed:

- **Run 87 (469ee95).** After 8 minutes of the first iteration the router
  stopped with ``DRT-1231`` on the scan enable pin of
  ``u_top_registers.level_qualify[4]``, an unchanged flop. A session that
  repeated the stage's edits up to the routing showed that none of the 46
  new cells stands within 3 um of that flop, and that none of its nets
  was among the 92 nets routed again; its scan enable net (33 pins) kept
  its wires.
- **Run 89 (a form of the stage that no commit holds).** The stage also routed again the nets of the 25
  cells beside the new ones (55 nets), and on ``DRT-1231`` took the wires
  of the named cell's nets and routed again in the same session. The
  second routing passed the point of the first, but it kept the first
  one's unfinished wires and ended with 59 violations (35 shorts, 18
  end-of-line keep-outs, three end-of-line spacings and three metal
  spacings, most on M2 around the new buffers' nets) through 30
  iterations; the stage stopped.
- **Run 91 (43eec4a).** The stage names the cell in
  ``eco_access_cells.txt`` and stops, and make runs it again, at most three
  times; the second run routes the cell's nets afresh from the start.
  The first run stopped on the same pin after 8 minutes; the second
  routed the cell's five nets afresh with the others (152 nets) and ended
  with no violation after four iterations (170, 12, 6, 0) in 30 minutes on
  10 threads. The routed top has 8,956 cells of its own (8,910 and the 46
  hold buffers).

.. code-block:: text

   [INFO RSZ-0032] Inserted 46 hold buffers.
   [INFO FLW-0817] 25 cells beside 46 changed ones add 55 nets
   [ERROR DRT-1231] Pin u_top_registers.level_qualify\[4\]$_SDFFE_PN0P_/SE does not have access point
   [ERROR FLW-0819] u_top_registers.level_qualify\[4\]$_SDFFE_PN0P_ has a pin without access point; its nets lose their wires in the next run of this stage
   [INFO FLW-0821] 1 cells whose pins had no access point in an earlier run
   [INFO FLW-0802] ECO changed 152 nets
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

5. Top sign-off (run 92)
========================

The top's sign-off run (run 92), made by make after the ECO stage, ended in
SIGNOFF PASS with 29 checks passed and five not applicable (frozen,
antenna, rebuilt, faults, record), and wrote the top's rows of
``runs/signoff.csv`` with ``--record``.

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timing in ``func`` by corner, as worst slack over the paths into registers
and tile pins and, in brackets, the output paths (from the run's
``report.json``):

====== ===================== ===================== ================
Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ===================== ===================== ================
SS     +81.2 (+39.6)         +47.7 (+76.0)         +440.1
TT     +227.2 (+144.9)       +28.6 (+51.7)         +454.4
FF     +273.7 (+209.7)       +18.5 (+36.8)         +463.2
====== ===================== ===================== ================

In ``shift`` the worst setup slack is +543.1 ps at SS and hold is as in
``func``. The worst setup path at SS is now the output ``u_tile7`` to
``scan_out[7]`` (+39.6 ps), then ``u_tile3`` to ``scan_out[3]`` (+68.5 ps);
the worst register path runs from ``u_trigger_select.holdoff_remaining[23]``
to ``record_type[0]`` (+81.2 ps). The worst hold at FF (+18.5 ps, against
+1.3 ps in run 82) is no longer on the sample inputs. Other figures: IR
drop VDD 1.077% (7.54 mV) and VSS 1.101% (7.71 mV) against 1.8%; worst slew
310 ps at SS on ``place3217/Y`` (limit 320), worst load 15.3 fF; power
77.01 mW on the workload at TT; die 106,306 um².

6. The project's own checks
===========================

``make signoff`` then ran ``make check-final own-checks`` and ended with
status 0. Before it reached them, ``make scan-shift four-state-final`` and
``make flat-timing clock-skew`` had been started by hand in the same clone,
beside the top's sign-off run, to save time; the by-hand ``scan-shift-top``
failed when make's own run of the same target built Verilator in the same
folder at the same time (``fatal error: opening dependency file``), and
the by-hand runs are not counted. The results of make's own run:

========================= =====================================================
Check                     Result
========================= =====================================================
``make flat-timing``      FLAT TIMING PASS: setup +43.52 ps at SS and
                          +227.86 ps at FF in ``func``, +543.05 ps at SS in
                          ``shift``; hold +34.23 ps at SS and +13.50 ps at FF
``make scan-shift``       SCAN_SHIFT PASS at both levels; the tile's planted
                          scan fault reported at chain 3, position 483, the
                          instance that its case names
``make four-state-final`` FOUR_STATE PASS at both levels
``make check-final``      0 failed
``make clock-skew``       CLOCK SKEW MEASURED
``make ir-maps``          IR MAPS PASS: VDD 1.627% (tile 0.281% + top
                          1.346%), VSS 1.671% (0.294% + 1.377%) at 1.25 times
                          the workload, against 3%
========================= =====================================================

The flat scan path that failed in runs 79 and 82 (-13.22 ps) is no longer
the worst; flat setup at SS is +43.52 ps. ``signoff/pending`` no longer
lists ``flat_timing_scan_in``.

7. Not done
===========

- The pass is not one uninterrupted ``make signoff``: it stopped twice in
  the top's ECO stage and was continued in the same clone with the two
  ECO changes of section 4, which change the ECO stage and the Makefile's
  ECO rule only.
- No ``signoff run --release`` was made for the top, and no hand-off views
  (``make handoff``) or pictures were made from this build; the layout
  pictures in ``runs/`` are of runs 78 and 80.
- The cause of ``DRT-1231`` on an unchanged flop's pin was not traced; the
  stage works round it by routing that cell's nets afresh.
- The top's worst slew at SS is 310 ps, 10 ps under the limit.

