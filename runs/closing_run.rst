.. ============================================================================
.. closing_run.rst -- run record, the closing make signoff
.. ============================================================================

=====================================
Run record: the closing make signoff
=====================================

This record covers runs 55 to 68 of the run table. They build both levels
from an empty ``build/`` in a fresh clone, with the RTL of the tracker's
second revision (commit 85ecb88), and take them through sign-off, the
project's own checks and the release runs. The design and flow files are
those of commit a8f6fef, and from the top's ECO stage on those of cf81aa6,
which changed the ECO stage only (section 5). The IR map generator of
9f8d389 drew the whole-die maps from the same sign-off runs.

1. Runs
=======

**First attempt (runs 55 to 58).** ``make -j2 signoff THREADS=10`` was
started in a clone of commit 85ecb88 with no ``build/`` folder, and commits
that change no stage input were pulled into the clone while it ran. The tile
was routed (run 55) and its first sign-off run (run 56) failed ``gatesim``
from every random start, on a fault of the tile bench: the tile's units take
reset through registers of their own, one cycle behind ``rst_n``, so
``cfg_ack`` holds its random start value in cycle 1, while the interface
definition gives it as 0 only from cycle a + 2. The bench now judges
``cfg_ack`` and ``cfg_rdata`` from cycle a + 2 of the first reset (commit
a8f6fef). The second sign-off run of that tile (run 57) ended in SIGNOFF
PASS. The machine was then replaced while the top was in detailed routing
(run 58), which ended every run and removed every build.

**Second attempt (runs 59 to 68).** ``make -j3 signoff THREADS=10`` was
started again at 10:08 in a fresh clone of a8f6fef on the replaced machine,
with no ``build/`` folder. The tile was routed and written to GDS by 11:27,
and its sign-off run ended at 11:48. The top's flow started once the tile's
views were written, beside the tile's sign-off run.

The second attempt did not repeat the first, although the commit and the
thread count were the same: the tile's global placement read +9.8 ps of
setup where the first read -5.7 ps, and the stages after it differ
accordingly. Runs repeat exactly at a fixed thread count on one machine
only.

2. Tile flow (run 59)
=====================

The tile's figures by stage are given in the following table, from the
flow's stage reports. Detailed routing took 51 minutes on 10 threads and
ended with no violation, so the ECO stage found nothing to change.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                +9.8      0.0       +10.9     45,958      0.0%
Placement, scan chains          +22.1     0.0       -1.8      46,081      0.1%
Clock tree, after repair        +21.2     0.0       -9.6      50,881      0.3%
Global route, before repair     -33.1     -873.0    -12.2     50,881      0.3%
Global route, after repair      +12.5     0.0       +15.0     51,043      0.7%
Detailed route, extracted       +45.7     0.0       +16.4     51,043      0.7%
=============================== ========= ========= ========= =========== =====

Synthesis gave 46,228 cells. The die is 124.848 um by 83.700 um (10,449.8
um², goal 10,600), from 54% of the scan netlist's 5,405.6 um² at 1.5:1.
Global routing had no overflow (25.3% of the M2 to M6 resources used, 53.2%
on M2).

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:30:18, elapsed time = 00:50:53, memory = 12462.44 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

3. Tile sign-off (run 60)
=========================

The tile's sign-off run ended in SIGNOFF PASS with 26 checks passed and
eight not applicable (lock, which has no locked copy to compare in a fresh
clone, frozen, macros, antenna, rebuilt, levels, faults, record). It wrote
``runs/signoff.csv`` with ``--record``. Its timing by mode and corner is
given in the following table, as worst slack over the register paths and,
in brackets, the output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +45.7 (+155.4)        +38.3 (+85.9)         +440.7
func   TT     +284.4 (+225.2)       +24.0 (+59.0)         +453.4
func   FF     +325.8 (+263.2)       +16.4 (+42.6)         +457.4
shift  SS     +5,633.6 (+5,755.4)   +38.3 (+85.9)         +4,940.7
shift  TT     +5,736.4 (+5,825.2)   +24.0 (+59.0)         +4,953.4
shift  FF     +5,793.4 (+5,863.1)   +16.4 (+42.6)         +4,957.4
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` are listed below, from the
run's setup report. Two end in the tracker's top level sample behind the
above histogram's mode tree, one in the below histogram's read-back behind
the register address, one in a bin of the above histogram behind the
tracker's margin decision, and one in the tracker's swing register.

.. code-block:: text

   u_above.u_mode_stage2.out_count[28] -> u_tracker.top_sample[10]        +45.7 ps
   u_registers.request_address[4]      -> u_below.read_count[12]          +47.5 ps
   u_tracker.margin_met                -> u_above.g_bin[11].count[12]     +48.8 ps
   u_tracker.base_sample[9]            -> u_tracker.level_swing[7]        +52.3 ps
   u_above.u_mode_stage2.out_count[28] -> u_tracker.top_sample[8]         +52.6 ps

The first attempt's tile (run 57) read +38.1 ps on the tracker's margin
decision into the below histogram's bin 4. The setup slack of both tiles is
far above the run-to-run spread of about 3 ps, and no path through
``rst_n`` is among the worst: the worst ``rst_n`` path reads +284.4 ps at TT
and does not appear in the SS list.

Other figures of run 60 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 0.309% (2.16 mV), VSS 0.300% (2.10 mV),
                                limit 0.6%
``electrical``                  worst slew 270.6 ps (limit 320), worst load
                                17.84 fF (limit 23.04), no pin over
``clocks``                      port skew 8.8 ps at SS (limit 50), clock
                                slew 40.3 ps at TT (limit 60)
``power``                       9.149 mW on the workload at TT
``size``                        44,282 cells without buffers and ties
``goals``                       die 10,450 um² (at most 10,600), 10 samples
                                per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker, 0 shorts, 0 of
                                51,363 nets open
``mutants``                     30 of 30 and 20 of 20 caught
``coverage``                    100% of lines, 99.27% of branches (the
                                saturation ``else`` branches of the two
                                silence counters are not reached)
``equiv``                       3,488 of 3,488 registers and 83 of 83 outputs
                                proved equal to the synthesized netlist
``gatesim``                     24 of 24 runs pass from three random starts
                                and from all ones
=============================== ===============================================

4. Top flow (run 62)
====================

The top's flow started at 11:27 on the routed tile's views and wrote its
GDS at 12:21. Its figures by stage are given in the following table, from
the flow's stage reports. Detailed routing took 35 minutes on 10 threads
and ended with no violation. Global routing had no overflow (9.3% of the M2
to M7 resources used, 17.9% on M2).

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +38.4     0.0       +33.8     7,925       0.0%
Placement, scan chains          +38.4     0.0       +34.0     7,979       0.0%
Clock trees, before repair      -33.6     -56.9     +9.7      8,087       0.1%
Clock trees, after repair       -20.0     -20.0     +19.5     8,869       0.1%
Global route, before repair     -8.8      -11.5     +9.4      8,869       0.1%
Global route, after repair      -2.0      -2.0      +19.6     8,953       0.1%
Detailed route, extracted       +86.1     0.0       +6.9      8,953       0.1%
=============================== ========= ========= ========= =========== =====

Up to global routing the worst path was the scan input of the tile whose
chain ends across the die from the scan ports (``scan_in[7]`` to
``u_tile7``, -2.0 ps, 400 ps of input delay and a 460 ps slew at the tile's
pin on the estimated wires). On the extracted wires the worst register path
at SS in sign-off is the same kind of path into ``u_tile3``, at +93.9 ps.
The die is 532.062 um by 199.800 um (106,306 um², goal 107,800).

5. Top sign-off, first run (run 63)
===================================

The first sign-off run of the top ended in SIGNOFF FAIL with 28 checks
passed and one failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 39 s
           fail slew/func/SS: 2 pins over; worst place3181/Y 0.3489 ns (at most 0.32),
                place3201/Y 0.3243 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]

The two buffers are BUFx2 cells that placement put on two bits of the
register broadcast, each driving four tiles' pins, and the flow's own
report after extraction showed the same two slews. ``scan_in[9]`` feeds the
register clock's chain of the top's own flops. The RTL leaves it unloaded,
so ``buffer_ports`` gave it no buffer, and the chain stitching joined the
first flop's scan input straight to the pin. The ECO stage then looked at
slack alone and passed both faults on with "nothing to change".

The ECO stage now also starts on pins over a slew or load limit and on
inputs wired straight to a cell (commit cf81aa6). Each such input gets a
BUFx4f, and each driver over a limit takes the next buffer size up until the
extracted wires leave it within the limit. ``repair_design`` was tried
first in a scratch run and changed nothing, because it estimates the wires
afresh and saw neither violation on them. Clocks, the scan enable and the
test mode are left out of the port query, because the clock tree and
placement stages build their trees and both modes hold the last two by case
analysis. On the routed tile the stage still finds nothing and writes the
same database byte for byte, so no later tile stage was built again.

.. code-block:: text

   [INFO FLW-0814] 2 pins over slew or load limits; 1 inputs wired straight to a cell: {scan_in[9]}
   [INFO FLW-0816] electrical round 0: 2 drivers, 2 sized up

6. Top ECO and sign-off (runs 64 to 66)
=======================================

``make -j3 signoff THREADS=10`` was run again in the same clone at commit
cf81aa6. The stamps kept every stage whose inputs were unchanged: the
tile's ECO stage ran again, found nothing and wrote the same database, so
the tile's later stages stood, and the top was built again from its ECO
stage. The ECO (run 64) gave ``scan_in[9]`` a buffer and sized up the two
placement buffers (``place3181`` and ``place3201``), and hold repair added
two buffers behind the new port buffer. The incremental detailed routing
took 39 minutes on 10 threads and ended with no violation.

.. code-block:: text

   [INFO FLW-0814] 2 pins over slew or load limits; 1 inputs wired straight to a cell: {scan_in[9]}
   [INFO FLW-0816] electrical round 0: 2 drivers, 2 sized up
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0802] ECO changed 8 nets
   [INFO DRT-0199]   Number of violations = 0.

The tile's sign-off ran again (run 65) with the same figures as run 60 and
27 checks passed, this time with the locked limits compared. The
top's sign-off run (run 66) ended in SIGNOFF PASS with 29 checks passed
and five not applicable (frozen, antenna, rebuilt, faults, record), 34
minutes on 10 jobs, of which ``drc`` took 2,062 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2062 s
   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing by mode and corner is given in the following table, as worst
slack over the paths into registers and tile pins and, in brackets, the
output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +93.9 (+85.2)         +42.0 (+86.3)         +434.9
func   TT     +187.9 (+191.1)       +26.8 (+60.7)         +454.7
func   FF     +236.8 (+255.9)       +16.2 (+45.5)         +465.4
shift  SS     +629.2 (+1,406.7)     +42.0 (+86.3)         +4,934.9
shift  TT     +734.4 (+1,548.5)     +26.8 (+60.7)         +4,954.7
shift  FF     +786.8 (+1,630.6)     +16.2 (+45.5)         +4,965.4
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` all run between the scan
ports and the tiles' chain ends, which the constraints give 40% of the
period in both modes. The worst register-to-register path, from the
register bridge's held address to the tile request register, reads
+629.2 ps.

.. code-block:: text

   u_tile3/scan_out[3] -> scan_out[3]          +85.2 ps
   u_tile7/scan_out[3] -> scan_out[7]          +91.4 ps
   scan_in[3]          -> u_tile3/scan_in[0]   +93.9 ps
   scan_in[7]          -> u_tile7/scan_in[0]   +98.7 ps
   scan_in[6]          -> u_tile6/scan_in[0]   +105.5 ps

Other figures of run 66 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 1.255% (8.78 mV), VSS 1.187% (8.31 mV),
                                limit 1.8%, with the tiles at 9.165 mW each
``electrical``                  worst slew 319.4 ps at SS on
                                ``u_tile_register_bus.cell_94/A`` (limit
                                320), worst load 9.05 fF (limit 23.04), every
                                switching port buffered
``clocks``                      ``clk`` port skew 16.2 ps at SS (limit 50),
                                mean arrival 369.4 ps; clock slew 26.3 ps at
                                TT (limit 60)
``power``                       77.0 mW on the workload at TT, 73.3 mW of it
                                in the tiles
``size``                        5,879 cells without buffers and ties; 8,956
                                placed
``goals``                       die 106,306 um² (at most 107,800), latency 11
                                cycles, 10 samples per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes, 0 shorts, 0 of 10,672 nets
                                open, no net above M7
``mutants``                     29 of 30 and 19 of 20 caught
``coverage``                    100% of lines and of branches
``equiv``, ``rtl``              956 of 956 registers, 98 of 98 outputs and
                                1,368 of 1,368 macro inputs proved equal
=============================== ===============================================

The slew at ``cell_94/A`` in the tile register bus stands 0.6 ps under the
limit at SS. It is within the limit, and it is the thinnest electrical
margin of the design.

7. The project's own checks (after runs 65 and 66)
==================================================

``make signoff`` then ran ``make check-final own-checks`` on the final
netlists and the two whole sign-off runs. The results are given in the
following table.

========================= =====================================================
Check                     Result
========================= =====================================================
``make check-final``      77 items, none failed: tile 54.0% at the
                          floorplan, 58.5% placed, 1.505:1, 256 pins on the
                          south edge in lane-major order, four chains of 872;
                          top tiles in R0 and MX, channels 7.97 to 8.02 um,
                          spine 23.76 um, pins, layers, chains of 869 and
                          87; SLVT 0.7% in the tile and 0.1% in the top
``make scan-shift``       SCAN_SHIFT PASS at both levels: tile 4 chains,
                          3,488 cells, 3,488 shifts; top 10 chains, 28,860
                          cells, 13,952 shifts (Verilator, 36 minutes of
                          build); the tile's planted scan fault reported at
                          chain 3, position 487, as its case gives
``make four-state-final`` FOUR_STATE PASS at both levels (400 and 1,000
                          cycles after reset)
``make flat-timing``      FLAT TIMING PASS: setup +29.17 ps at SS and
                          +176.32 ps at FF in ``func``, hold +34.07 ps at SS
                          and +12.69 ps at FF, both modes, no untimed
                          endpoint and no net without parasitics
``make clock-skew``       tiles' boundary registers' mean arrival 362.6 to
                          390.0 ps at SS; the top's boundary registers 7.8 ps
                          before the tiles' at SS and 18.2 ps at FF
``make ir-maps``          IR MAPS PASS: VDD 1.955% (tile 0.386% + top
                          1.569%), VSS 1.859% (0.376% + 1.484%) at 1.25
                          times the workload, against 3%
========================= =====================================================

Flat timing's worst setup path runs through ``u_tile7``'s scan input
(+29.2 ps at SS in ``func``), the tile whose chain end lies farthest from the
scan ports. Its worst hold path is the event output of ``u_tile0`` into its
S1 capture register (+12.69 ps at FF), 3.5 ps under the top's own figure on
the tiles' timing models. The tiles' mean clock arrivals differ by up to
27.4 ps between columns (``u_tile2`` and ``u_tile6`` latest), well inside
the 200 ps of skew that the tile port budgets allow.

8. Release runs (runs 61, 67 and 68)
====================================

``signoff run --release`` was run at both levels in the same clone, each
with its own output folder, so that the whole runs' folders stayed intact.

.. code-block:: text

   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 61 was the tile's release run on commit a8f6fef. Run 67 repeated it on
cf81aa6 with the same figures and verdict, since the tile's database did not
change. Run 68 is the top's, started on cf81aa6 beside the project's own
checks on 4 jobs, so that its ``drc`` took 4,258 s. The clone moved to
9f8d389 while it ran, which changed the pending list and the IR map
generator only. It compared the record
of run 66 (``record``, 20 of 20 items) and the locked limits. The pending
list then held only rows of the project's own.

9. Before and after
===================

The following table compares the closing runs with the last whole runs
before the closure work (run 48 of the tile and run 51 of the top, record
*the second pass of both levels*).

================== =================================== ===================================
Class              Before (runs 48 and 51)             After (runs 65 and 66)
================== =================================== ===================================
Setup, SS, func    tile +12.8 ps, top +4.4 ps, flat    tile +45.7 ps, top +85.2 ps, flat
                   +5.76 ps                            +29.17 ps
Hold, worst corner tile +17.9 ps, top +14.9 ps, flat   tile +16.4 ps, top +16.2 ps, flat
                   +14.94 ps (FF)                      +12.69 ps (FF)
Slew, capacitance  top: 6 pins over on ``test_mode``   no pin over at either level; worst
                   (523 ps against 320)                slew 270.6 ps (tile), 319.4 ps (top)
DRC, LVS, routing  0 markers outside the stock         0 markers outside the stock
                   classes, 0 router violations        classes, 0 router violations
IR, workload       tile 0.38%, top VDD 1.49%, VSS      tile 0.309% and 0.300%, top VDD
                   1.79% (limit 1.8%)                  1.255%, VSS 1.187%
IR, 1.25x, sum     VDD 2.34%, VSS 2.69% (limit 3%)     VDD 1.955%, VSS 1.859%
Function           466 false runts after a level step  11 false runts after the step (model,
                   in the model, the tracker faults    strict expected failure); R3-1 to R3-5
                   of review section 3 open            fixed; benches and gate-level runs
                                                       pass at both levels
Verdict            tile PASS, top FAIL                 tile PASS, top PASS
================== =================================== ===================================

10. Hand-off views (after runs 65 and 66)
=========================================

``make handoff handoff-cases`` was run in the same clone after the closing
build. The top's views were written one corner per session, and each mode's
constraints of both levels. The abstracts' pins matched the databases, the
GDS labels and the pin plan at both levels, the top's timing models stayed
within the 2 ps tolerance at every port and corner (1.75 ps at most), the
chain listings were written, and both checks failed their bad cases. The
tile's FF model missed the tolerance on two outputs:

.. code-block:: text

   FAIL channel_tile FF 4 fF event_type[12] late fall: model slack 809.06 ps, netlist 807.00 ps, +2.05 ps
   FAIL channel_tile FF 4 fF event_valid[4] late fall: model slack 806.08 ps, netlist 804.07 ps, +2.01 ps
   channel_tile: 2 failed

``make handoff`` therefore stopped before it copied the views into
``build/handoff/``. The miss stands in ``signoff/pending`` as
``tile_timing_model_check``. Its cause has not been traced; the same check
passed on the routed tile of run 47 with 1.37 ps at most.

11. Not done
============

- The chain stitching still leaves a scan input that the RTL leaves
  unloaded without a port buffer. The ECO stage buffers it, and sign-off's
  port check passes, but the stitching itself was not changed, because that
  would have rebuilt both levels from placement.
- The whole build was not repeated from an empty ``build/`` after the ECO
  stage changed. The second ``make signoff`` reused the stages whose inputs
  had not changed, by their content, as ``make`` is meant to.
- ``make scan-case-top`` (the top's planted scan fault, about an hour of
  Verilator build) was not run.
