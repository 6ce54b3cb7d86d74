.. ============================================================================
.. reset_limits_pass.rst -- run record, two RTL faults and the power window
.. ============================================================================

==============================================================
Run record: two RTL faults, the power window and a new layout
==============================================================

1. The faults
=============

Two faults of release 1.0.1's RTL were mended (design review, section 5, F1
and F2), each with a bench case that failed on the old RTL and passes on the
new. The cases were run with Verilator on the bench's own files, built by
hand outside ``signoff``, on commit 2a23bbf's RTL and on the mended RTL, and
then by ``signoff``'s bench check in the sign-off runs of both levels (runs
140, 142, 145, 147 and 149).

**F1, a record from before a one-cycle reset.** With ``rst_n`` sampled low at
edge a alone, the synchronizer's output cleared S4 at edge a + 2 and the
distribution register cleared S3 at edge a + 3, so S4 loaded at edge a + 3 the
record that S3 took at edge a + 2. Run ``rst`` of the top's bench now applies
a one-cycle reset with a record in every cycle. On the old RTL:

.. code-block:: text

   ERROR cycle 2232: unexpected record channel 0 lane 4 type 3 timestamp 1410
   ERROR cycle 2260: 1 records after a one-cycle clk reset with CONTROL.arm cleared
   ERROR cycle 2378: TRIGGER_COUNT after a one-cycle reset at 0005 reads 00000001, expected 00000000
   BENCH FAIL

S4 is now held clear while either reset is low. S1 had the same pattern
against the tiles' event registers, which take the tiles' unit reset a cycle
after their ``rst_n``: it loaded the events still leaving the tiles in the
first reset cycle, and only ``CONTROL.arm``, cleared by then, kept them from
a record. S1 now takes the register bus's reset, one cycle longer. No bench
case shows the S1 change at the ports, since S3 drops those events either
way. The other stages were read for the same pattern: inside the tile every
unit clears at the same edge and the T1 valid bit a cycle earlier, the
register bus already took the longer reset, and the bridge's ``clk`` side
waits 64 cycles after a reset.

**F2, applies one to three cycles apart.** The converter took the four
limits one per cycle on one multiplier, and a new apply restarted its steps.
Run ``qualify`` of the tile's bench now applies a 10 UI width minimum in
cycle m and a 3 UI minimum in cycle m + d, for d of 1 to 4, on a line with a
runt of six samples in lane 8 of every cycle. On the old RTL the runts of
input cycle m + 2 (d = 1), m + 2 and m + 3 (d = 2) and m + 2 to m + 4 (d = 3)
were reported:

.. code-block:: text

   ERROR cycle 1542: sample 10088 (cycle 1008 lane 8): expected none, seen runt_high
   ERROR cycle 1542: sample 11668 (cycle 1166 lane 8): expected none, seen runt_high
   ERROR cycle 1542: sample 11678 (cycle 1167 lane 8): expected none, seen runt_high

with the bench's own model reporting the same six cycles. The applied values
now pass a three-stage delay line, and the four limits are converted side by
side from its last stage, so every apply's limits come into use at cycle
m + 7.

The mend costs area. The converter grew from 1,590 cells and 176.5 um² to
4,687 cells and 524.1 um² at synthesis, and the tile from 5,151.7 to
5,521.2 um² (46,228 to 49,652 cells). At the requirements' 54% starting
utilization the tile's die became 128.736 by 86.940 um, 11,192 um² against
the limit's goal of 10,600 um², which was set at 54% of the netlist frozen
before this change. The top's die grew with it to 547.614 by 206.280 um,
112,962 um² against 107,800. Both goals are listed in ``signoff/pending``.
The throughput that the fault calls for is four conversions every two cycles
(a write of ``UNIT_INTERVAL`` and an apply, repeated), so a converter with a
single multiplier cannot serve it. One with two datapaths would take about
270 um² by the same figures, which still exceeds the tile's goal. Such a
converter was not written.

2. The power window
===================

Neither level's sign-off configuration set a power window, so power, and the
static IR drop from it, was the average over the whole workload run. Both
workload runs now print ``steady_from_ns`` and ``steady_to_ns``, and
``[power]`` takes its window from them. The tile's window runs from 120
cycles after its clear to the freeze (289 to 1,669 ns of 1,945), the top's
from the arm with every tile locked to the clear of tile 0. On the routed tile
of run 137 the window raised the power and the drop as the following table
gives.

=========================== ================== ==================
Figure (tile, run 137)      Whole run (141)    Window (140)
=========================== ================== ==================
Power at TT                 8.876 mW           9.021 mW
Clock network               1.989 mW           1.977 mW
Registers                   3.366 mW           3.394 mW
Combinational               3.520 mW           3.651 mW
IR drop, worse rail         0.435% (3.05 mV)   0.445% (3.11 mV)
=========================== ================== ==================

The window raised the tile's power by 1.6%, less than the 4% that the bit
changes of the RTL had suggested. The top's whole-run power was not taken
on this build.

3. The pass of ed0588c
======================

``nice make -j2 signoff THREADS=10`` ran in a fresh clone of ed0588c with an
empty ``build/``. The tile's flow ran through and its sign-off (run 140)
failed on the die area goal alone:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 11192 (at most 10600)
   SIGNOFF FAIL channel_tile (not signed off): 26 passed; failed: goals

The goals were listed as pending (commit ea73eb4, pulled into the clone) and
``make signoff`` was started again in the same clone. The stage stamps kept
every database, so the pass continued from the tile's sign-off (run 142).

**Hold repair at global route.** The tile's global route stage ended at
-76.3 ps of setup, after +20.7 ps from its setup repair: its hold repair put
an HB4xp67 (103 ps at SS) on the output of ``u_tracker.base_filter[6]``
ahead of a gate that also feeds the tracker's ``level_swing`` paths, for the
hold of ``offset_base[2]``. Detailed routing left -47.3 ps, and the ECO
stage's flavour swaps mended it (99 cells to SLVT, +17.0 ps). On the same
clock tree database in a scratch folder, hold repair with
``-setup_margin 20`` kept setup at +13.8 ps with the same 258 hold cells (run
138), and a setup repair after the default hold repair mended it with nine
flavour swaps (run 139). Neither is in the flow yet.

4. The top
==========

**Global route at the tiles' pins (run 143).** With the tile 86.940 um high,
the lower tiles' pin edge lay 0.06 um above a boundary of the global
router's 0.57 um cells, so their pins' cells lay wholly inside the tiles'
obstruction, and the upper row's likewise:

.. code-block:: text

   Total          5349617        508614            9.51%             8 / 15 / 225
   [ERROR GRT-0116] Global routing finished with congestion.

All 156 congested cells lay at the four centre pin groups on both edges of
the spine. Release 1.0.1's geometry had left 0 um of room and routed. The
floorplan now lifts the tiles by whole rows until each pin row's cell
reaches into the spine (5b11116): one row, 0.09 um of room, and the global
route of run 144 ended with no overflow.

**Bump feed points.** The die grew to 547.614 by 206.550 um, which holds
one more column of VDD bumps (x 525 um), and the check of the committed
feed points against the routed top's straps stopped make. The points were
written again (adf1e2c).

**VSS drop at the east end (runs 145 and 147).** The top's sign-off failed
its IR check at the trigger record's registers, which sit at the spine's
east end beside the record ports:

.. code-block:: text

   fail drop/VSS: 1.8707 % (at most 1.8), 13.1 mV at u_trigger_record.trig_record[24]$_SDFF_PN0_ (544.509, 102.06)

The last VSS column stood 47.6 um from the east edge, with three VSS rows
against four VDD rows, so the bump lattice was centred on the die (48149bb,
b7f2091): 22 columns and 8 rows at 25 um, 44 bumps of each rail. Run 147
read 1.8637%, almost the same. Its VSS map rose from 1.7 mV at x 525 um to
13 mV between x 540 and 546 um in the spine: the strap pairs at the core's
edges stop short of the spine, clear of the ports, and the last pair between
the sample buses stands at x 531 um, so the registers there reached the
grid over their M2 rails alone. A pair of M5 and M7 straps now stands at
each end of the spine (a5dd1c8), at x 542.659 and 4.444 um. Run 147 was
stopped after its IR check.

Run 149 on the layout of a5dd1c8 passed the IR check with a wide margin:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 289 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN trigger_top (not signed off): 27 passed; open: levels, goals

The worst points are now at the tiles' supply pins: VDD 5.33 mV (0.762%) at
``u_tile2`` and VSS 6.10 mV (0.871%) at ``u_tile5``.

5. Figures
==========

The following table compares release 1.0.1 (runs 115 to 120) with the build
of a5dd1c8 (runs 137 to 149). Power and IR drop of release 1.0.1 are over its
whole workload runs, those of a5dd1c8 over the steady traffic.

=============================== ======================= =======================
Figure                          Release 1.0.1           a5dd1c8
=============================== ======================= =======================
Tile cells at synthesis         46,228                  49,652
Tile die (um2)                  10,450                  11,192
Tile hold cells                 4,479                   260
Tile setup at SS                +40.0 ps                +17.0 ps
Tile hold at FF                 +16.8 ps                +7.6 ps
Tile power                      9.136 mW                9.021 mW
Tile IR drop, worse rail        0.41%                   0.445%
Top die (um2)                   106,306                 113,110
Top own routed cells            9,010                   9,616
Top setup at SS                 +38.0 ps                +27.7 ps
Top hold at FF                  +19.8 ps                +19.9 ps
Top power with the tiles        76.80 mW                76.23 mW
Top IR drop VDD / VSS           1.227% / 1.098%         0.762% / 0.871%
IR map sums at 1.25x, VDD / VSS 2.042% / 1.827%         1.423% / 1.645%
Flat timing setup / hold        +40.45 / +15.45 ps      +18.23 / +3.35 ps
Worst slew at the top           308.3 ps                316.5 ps
Verdicts                        SIGNOFF PASS, release   SIGNOFF OPEN (die area
                                runs pass               goals), no release run
=============================== ======================= =======================

``make check-final`` (0 failed), ``make four-state-final``, ``make
flat-timing``, ``make clock-skew``, ``make ir-maps`` and ``make scan-shift``
(14,728 shifts at the top, the tile's planted fault found at chain 2,
position 381) passed on this build.

6. Not done and noticed
=======================

- The design is not signed off: both levels are open on their die area
  goals, so no release run was made, and ``make handoff handoff-cases``,
  ``make top-hold-models`` and ``make sample-net-layers`` were not run.
- The build is not one uninterrupted pass: it stopped five times and was
  continued in its clone after each fix.
- Flat timing's hold at FF (+3.35 ps in mode ``shift``) lies at the output
  ``trig_record[24]``, where the top's sign-off reads +34.4 ps. Flat timing
  refers the port budgets to a tile flop's clock arrival; the difference
  was not traced.
- The tile's global route hold repair is left as it was (section 3).
- The top's power over its whole workload run was not taken, so the
  window's effect at the top is not measured.
- A converter within the tile's area goal was not written (section 1).
