.. ============================================================================
.. release_run.rst -- run record, the release build
.. ============================================================================

================================
Run record: the release build
================================

This record covers runs 69 to 77 of the run table. They build both levels
from an empty ``build/`` in a fresh clone of commit fc07274, with the RTL
of the tracker's second revision (commit 85ecb88), and take them through
sign-off, the project's own checks, the hand-off views and the release
runs. The top's ECO stage and everything after it ran at commit 3178883,
which changed the ECO stage only (section 4).

1. Changes since the closing build
==================================

**Tile output buffers at their pins (commit fc07274).** The closing build's
tile FF timing model missed the view check's 2 ps tolerance on two outputs
(record *the closing make signoff*, section 10). The cause was the output
port buffers. ``buffer_ports`` puts one on every output before global
placement, and the placer left 20 of them 17 to 44 um from their pins
(``output450`` of ``event_type[12]`` stood 44.2 um away), so each drove a
long wire to its port. The timing model leaves out the resistance of the
wire to the port, and the difference grew with the load: 2.05 ps at 4 fF and
9.78 ps at 20 fF on ``event_type[12]`` at FF. Global placement now moves
each output buffer into the core row beside its pin, and detailed placement
legalizes it there. A trial legalization of the closing build's global
placement put all 87 buffers within 2.2 um of their pins, and in the routed
tile of run 69 the farthest stands 6.8 um from its pin (``event_type[19]``,
centre to pin), against 44.2 um before.

.. code-block:: text

   [INFO FLW-0345] 87 output buffers moved to their pins

**Pending row removed (commit 0d8b789).** ``tile_timing_model_check`` was
taken out of ``signoff/pending`` once the model check passed on the new
tile (section 2).

2. Tile flow and sign-off (runs 69 to 71)
=========================================

``make -j2 signoff THREADS=10`` was started at 15:44 in a fresh clone of
fc07274 with no ``build/`` folder. The tile was synthesized, routed and
written to GDS by 17:08 (run 69). Its figures by stage are given in the
following table, from the flow's stage reports. Detailed routing took 45
minutes on 10 threads and ended with no violation, and the ECO stage found
nothing to change.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                -3.1      -3.1      +10.9     45,718      0.0%
Placement, scan chains          +22.7     0.0       -2.1      45,841      0.0%
Clock tree, before repair       -30.1     -247.5    -45.8     46,347      0.1%
Clock tree, after repair        +23.1     0.0       +2.8      50,415      0.3%
Global route, before repair     -31.0     -775.0    +2.1      50,415      0.3%
Global route, after repair      +12.3     0.0       +18.9     50,544      0.6%
Detailed route, extracted       +53.0     0.0       +17.5     50,544      0.6%
=============================== ========= ========= ========= =========== =====

Synthesis gave 46,228 cells, as in the closing build. The die is 124.848 um
by 83.700 um (10,449.8 um², goal 10,600). Global routing had no overflow
(25.3% of the M2 to M6 resources used, 53.9% on M2). The routed tile has
5,811.1 um² of cells, 58.1% of the core.

.. code-block:: text

   [INFO DRT-0267] cpu time = 06:41:06, elapsed time = 00:45:25, memory = 12385.98 (MB), peak = 15062.66 (MB)
   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

The tile's sign-off run (run 70) ended in SIGNOFF PASS with 27 checks passed
and seven not applicable (frozen, macros, antenna, rebuilt, levels, faults,
record), and wrote ``runs/signoff.csv`` with ``--record``. Its timing by
mode and corner is given in the following table, as worst slack over the
register paths and, in brackets, the output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +53.0 (+144.6)        +38.7 (+83.9)         +438.6
func   TT     +314.5 (+216.1)       +25.2 (+56.8)         +455.3
func   FF     +366.2 (+256.9)       +16.2 (+40.5)         +461.4
shift  SS     +5,682.8 (+5,744.6)   +38.7 (+83.9)         +4,938.6
shift  TT     +5,769.7 (+5,816.1)   +25.2 (+56.8)         +4,955.3
shift  FF     +5,819.0 (+5,856.9)   +16.2 (+40.5)         +4,961.4
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` all end in the tracker's swing
register, behind the filtered top and base levels, from the run's setup
report. No path through ``rst_n`` is among them.

.. code-block:: text

   u_tracker.top_filter[13]  -> u_tracker.level_swing[0]    +53.0 ps
   u_tracker.top_filter[13]  -> u_tracker.level_swing[1]    +53.0 ps
   u_tracker.top_filter[13]  -> u_tracker.level_swing[2]    +53.5 ps
   u_tracker.top_filter[13]  -> u_tracker.level_swing[5]    +54.1 ps
   u_tracker.base_filter[14] -> u_tracker.level_swing[11]   +54.2 ps

Other figures of run 70 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 0.418% (2.93 mV), VSS 0.384% (2.69 mV),
                                limit 0.6%, both at
                                ``u_input.t1_sample[83]`` beside the output
                                buffers at the south edge
``electrical``                  worst slew 299.5 ps at FF on
                                ``u_above.cell_5816/C`` (limit 320), worst
                                load 17.83 fF (limit 23.04), no pin over
``clocks``                      port skew 8.3 ps at SS (limit 50), clock
                                slew 39.9 ps at TT (limit 60)
``power``                       9.088 mW on the workload at TT
``size``                        44,282 cells without buffers and ties
``goals``                       die 10,450 um² (at most 10,600), 10 samples
                                per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes (36 of 117 windows), 0 shorts,
                                0 of 50,856 signal nets open
``mutants``                     30 of 30 and 20 of 20 caught
``coverage``                    100% of lines, 99.27% of branches (the
                                saturation ``else`` branches of the two
                                silence counters are not reached)
``equiv``                       3,488 of 3,488 registers and 83 of 83 outputs
                                proved equal to the synthesized netlist
``gatesim``                     24 of 24 runs pass from three random starts
                                and from all ones
=============================== ===============================================

The tile's IR drop rose from 0.309% to 0.418% on VDD against the closing
build. Its worst point lies at the south edge beside the register port's
pins, where the output buffers now fill the first rows. The drop map was
not studied further, since the figure is within the tile's share.

``signoff run --release`` at the tile (run 71, commit 0d8b789, 4 jobs) ended
in SIGNOFF PASS with 28 checks passed.

3. Top flow (run 72)
====================

The top's flow started at 17:09 on the routed tile's views, beside the
tile's sign-off run, and reached its ECO stage at 18:05. Its figures by
stage are given in the following table, from the flow's stage reports.
Detailed routing took 37 minutes on 10 threads and ended with no violation.
Global routing had no overflow (9.3% of the M2 to M7 resources used, 17.8%
on M2).

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +33.3     0.0       +34.1     7,922       0.0%
Placement, scan chains          +35.8     0.0       +34.0     7,978       0.0%
Clock trees, before repair      -1.1      -1.1      +11.7     8,086       0.1%
Clock trees, after repair       +23.0     0.0       +18.9     8,864       0.2%
Global route, before repair     +5.0      0.0       +12.3     8,864       0.2%
Global route, after repair      +23.0     0.0       +19.3     8,913       0.2%
Detailed route, extracted       +62.3     0.0       +16.3     8,913       0.2%
=============================== ========= ========= ========= =========== =====

On the extracted wires four pins stood over the slew limit at SS. Three
were placement buffers, which the ECO stage sized up. The fourth was an
inverter of the register broadcast, which drives the same bit into all
eight tiles, and the stage sized only buffers:

.. code-block:: text

   [INFO FLW-0814] 4 pins over slew or load limits; 0 inputs wired straight to a cell:
   [WARNING FLW-0815] u_tile_register_bus.cell_35 (INVx4_ASAP7_75t_L) is over an electrical limit and is no buffer
   [INFO FLW-0816] electrical round 0: 4 drivers, 3 sized up

A timing session on the routed database and its parasitics read 333.9 ps at
``u_tile_register_bus.cell_35/Y`` (limit 320), and ``repair_design`` in the
stage changed no cell. With the cell swapped to INVx5 in the same session,
no pin of the net was over the limit. The run was stopped in the ECO's
detailed routing, since the top's sign-off would have failed ``electrical``.

4. Top ECO and sign-off (runs 73, 74 and 76)
============================================

The ECO stage now sizes up inverters as well as buffers (commit 3178883).
The clone was moved to that commit and ``make -j2 signoff THREADS=10`` was
run again in it at 18:16. The stamps kept every stage whose inputs had not
changed: the tile's ECO stage ran again, found nothing and wrote the same
database, so none of the tile's later stages ran, and the top was built
again from its ECO stage. The tile's sign-off ran again (run 73), with the
same figures as run 70. The top's ECO (run 74) sized up all four drivers,
and its incremental detailed routing took 36 minutes on 10 threads:

.. code-block:: text

   [INFO FLW-0816] electrical round 0: 4 drivers, 4 sized up
   [INFO FLW-0802] ECO changed 8 nets
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

The top's sign-off run (run 76) ended in SIGNOFF PASS with 29 checks passed
and five not applicable (frozen, antenna, rebuilt, faults, record). It took
40 minutes on 10 jobs, of which ``drc`` took 2,301 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 59 s
   PASS  drc          3 of 3 items passed, 2301 s
   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing by mode and corner is given in the following table, as worst
slack over the paths into registers and tile pins and, in brackets, the
output paths.

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +79.6 (+50.1)         +29.5 (+86.3)         +434.1
func   TT     +190.8 (+159.0)       +21.5 (+59.7)         +454.1
func   FF     +225.2 (+224.4)       +13.5 (+44.0)         +464.4
shift  SS     +601.1 (+1,418.3)     +29.5 (+86.3)         +4,934.1
shift  TT     +711.6 (+1,561.6)     +21.5 (+59.7)         +4,954.2
shift  FF     +765.3 (+1,643.4)     +13.5 (+44.0)         +4,964.4
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` are listed below, from the
run's setup report. Three run between the scan ports and the tiles' chain
ends, which the constraints give 40% of the period in both modes, and two
from the holdoff register into the holdoff counter.

.. code-block:: text

   u_tile3/scan_out[3]        -> scan_out[3]                               +50.1 ps
   u_tile7/scan_out[3]        -> scan_out[7]                               +53.2 ps
   scan_in[7]                 -> u_tile7/scan_in[0]                        +79.6 ps
   u_top_registers.holdoff[3] -> u_trigger_select.holdoff_remaining[9]     +91.7 ps
   u_top_registers.holdoff[3] -> u_trigger_select.holdoff_remaining[11]    +93.9 ps

Other figures of run 76 are given in the following table.

=============================== ===============================================
Check                           Figure
=============================== ===============================================
``ir``                          VDD 1.305% (9.14 mV), VSS 1.101% (7.71 mV),
                                limit 1.8%, with the tiles at 9.165 mW each
``electrical``                  worst slew 317.3 ps at SS on
                                ``u_top_registers.holdoff[9]/SI`` (limit
                                320), worst load 12.23 fF (limit 23.04),
                                every switching port buffered
``clocks``                      ``clk`` port skew 15.4 ps at SS (limit 50),
                                mean arrival 369.7 ps; clock slew 27.1 ps at
                                TT (limit 60)
``power``                       77.0 mW on the workload at TT
``size``                        5,879 cells without buffers and ties; 8,913
                                placed
``goals``                       die 106,306 um² (at most 107,800), latency 11
                                cycles, 10 samples per cycle
``drc``, ``lvs``, ``routing``   258 rules run with no marker outside the
                                stock classes, 0 shorts, 0 of 10,625 signal
                                nets open, no net above M7
``mutants``                     29 of 30 and 19 of 20 caught
``coverage``                    100% of lines and of branches
``equiv``, ``rtl``              956 of 956 registers, 98 of 98 outputs and
                                1,368 of 1,368 macro inputs proved equal
=============================== ===============================================

The top's worst slew at SS stands 2.7 ps under the limit, on a scan input
of the holdoff register, and is the thinnest electrical margin of the
design.

5. Release runs (runs 71, 75 and 77)
====================================

``signoff run --release`` was run at both levels in the same clone, each
with its own output folder, so that the whole runs' folders stayed intact.
Run 71 was the tile's release run at commit 0d8b789, started beside the
top's flow. Run 75 repeated it at 3178883 on the same tile database. Run 77
is the top's, started at 3178883 on 4 jobs beside the top's whole sign-off
run and the project's own checks, so that its ``drc`` took 4,862 s. It
compared the record of run 76 (``record``, 20 of 20 items) and the locked
limits.

.. code-block:: text

   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. The project's own checks (after runs 73 and 76)
==================================================

``make signoff`` then ran ``make check-final own-checks`` on the final
netlists and the two whole sign-off runs. The results are given in the
following table.

========================= =====================================================
Check                     Result
========================= =====================================================
``make check-final``      77 items, none failed: tile 54.0% at the
                          floorplan, 58.1% placed, 1.505:1, 256 pins on the
                          south edge in lane-major order, four chains of 872;
                          top tiles in R0 and MX, channels 7.97 to 8.02 um,
                          spine 23.76 um, pins, layers, chains of 869 and
                          87; SLVT 0.6% in the tile and 0.2% in the top
``make scan-shift``       SCAN_SHIFT PASS at both levels: tile 4 chains,
                          3,488 cells, 3,488 shifts; top 10 chains, 28,860
                          cells, 13,952 shifts (Verilator, 50 minutes of
                          build beside the other checks); the tile's
                          planted scan fault reported at chain 3, position
                          488, the instance that its case names
``make four-state-final`` FOUR_STATE PASS at both levels (400 and 1,000
                          cycles after reset)
``make flat-timing``      FLAT TIMING PASS: setup +37.11 ps at SS and
                          +199.16 ps at FF in ``func``, hold +29.50 ps at SS
                          and +15.52 ps at FF, both modes, no untimed
                          endpoint and no net without parasitics
``make clock-skew``       CLOCK SKEW MEASURED: tiles' boundary registers'
                          mean arrival 376.7 to 390.3 ps at SS; the top's
                          boundary registers 16.8 ps before the tiles' at SS
                          and 27.8 ps at FF
``make ir-maps``          IR MAPS PASS: VDD 2.154% (tile 0.523% + top
                          1.631%), VSS 1.857% (0.480% + 1.377%) at 1.25
                          times the workload, against 3%; whole-die worst
                          VDD 1.631% in the top at (528.74, 99.09), VSS
                          1.857% in ``u_tile6`` at (332.61, 85.32)
========================= =====================================================

Flat timing's worst setup path runs from ``scan_in[7]`` into the first flop
of ``u_tile7``'s chain (+37.1 ps at SS in ``func``), 42.5 ps under the
top's own figure on the tile's timing model for the same path. Its worst
hold path is ``scan_in[9]`` into the register bridge's address register at
FF (+15.5 ps). The worst hold path inside a tile reads +17.2 ps at FF in
``u_tile4``, against +16.2 ps in the tile's own sign-off run.

7. Hand-off views (databases of runs 69 and 74)
================================================

``make handoff handoff-cases`` was run in the same clone at 19:27, beside
the top's sign-off run. Each level's views were written one corner per
session, and each mode's constraints of both levels. Every check passed, and
the views of both levels were copied into ``build/handoff/``:

.. code-block:: text

   channel_tile FF: 255 ports, worst model minus netlist slack, judged within 2.0 ps
     clock to output, late at 4 fF       +0.47 ps  event_valid[5] rise
   channel_tile: 0 failed
   trigger_top SS: 1132 ports, worst model minus netlist slack, judged within 2.0 ps
     clock to output, late at 5 fF       +1.55 ps  scan_out[5] rise
   trigger_top: 0 failed
   PASS both view checks fail their bad cases

The tile's models now stay within 0.47 ps at the SDC's load and 1.92 ps at
20 fF at every corner, against 2.05 ps and 9.78 ps in the closing build.
The abstracts' pins matched the databases, the GDS labels and the pin plan
at both levels, and the chain listings were written (4 chains of 872 in the
tile, 10 chains at the top). Not judged, as before, is the early
clock-to-output arrival, which the models do not carry: they are optimistic
for hold by up to 16.5 ps in the tile and 251.3 ps on the top's
``reg_rdata``.

8. Before and after
===================

The following table compares the release build with the closing build
(runs 65 and 66, record *the closing make signoff*).

================== =================================== ===================================
Class              Before (runs 65 and 66)             After (runs 73 and 76)
================== =================================== ===================================
Setup, SS, func    tile +45.7 ps, top +85.2 ps, flat   tile +53.0 ps, top +50.1 ps, flat
                   +29.17 ps                           +37.11 ps
Hold, worst corner tile +16.4 ps, top +16.2 ps, flat   tile +16.2 ps, top +13.5 ps, flat
                   +12.69 ps (FF)                      +15.52 ps (FF)
Slew, capacitance  no pin over; worst slew 270.6 ps    no pin over; worst slew 299.5 ps
                   (tile), 319.4 ps (top)              (tile), 317.3 ps (top)
DRC, LVS, routing  0 markers outside the stock         0 markers outside the stock
                   classes, 0 router violations        classes, 0 router violations
IR, workload       tile VDD 0.309%, VSS 0.300%; top    tile VDD 0.418%, VSS 0.384%; top
                   VDD 1.255%, VSS 1.187%              VDD 1.305%, VSS 1.101%
IR, 1.25x, sum     VDD 1.955%, VSS 1.859%              VDD 2.154%, VSS 1.857%
Timing models      tile FF 2.05 ps off (2.0 allowed),  tile 0.47 ps, top 1.55 ps; views
                   no view copied                      of both levels copied
Function           benches and gate-level runs pass    the same; 11 false runts after a
                   at both levels                      level step stay listed
Verdict            tile PASS, top PASS                 tile PASS, top PASS
================== =================================== ===================================

The top's setup figure fell from +85.2 to +50.1 ps on the same path
(``u_tile3/scan_out[3]`` to ``scan_out[3]``), which runs from the tile's
last chain flop across the die to the top's port. The two path reports
differ in two places. The tile model's clock-to-output arc of
``scan_out[3]`` reads 375.8 ps against 361.6 ps, since the tile's output
buffer now stands at the pin and the model carries the whole wire to it,
at a load of 12.3 fF against 8.1 fF. The top's five repeaters on the way
to the port take 345.0 ps against 327.1 ps, from their new placement. The
figure is still well above the run-to-run spread.

9. Not done
===========

- No single pass of ``make signoff`` from a clean checkout of 3178883 was
  made. The pass from fc07274 was stopped in the top's ECO stage and went on
  in the same clone, by the stamps, from the ECO stages. One uninterrupted
  pass was made later from f8e0bab, whose design and flow files are those
  of 3178883 (record *one make signoff from a clean clone*).
- ``make scan-case-top`` (the top's planted scan fault, about an hour of
  Verilator build) was not run in this build's session. It was run later
  on this build's final netlists (record *one make signoff from a clean
  clone*, section 8), and passed.
- The tile's higher IR drop next to its register port was not studied on
  the map.
- The top's repeaters on the scan output path (section 8) were not
  studied beyond the path report.
