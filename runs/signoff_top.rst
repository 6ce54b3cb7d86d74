.. ============================================================================
.. signoff_top.rst -- run record, whole sign-off runs of the top
.. ============================================================================

==========================================
Run record: whole sign-off runs of the top
==========================================

1. Verdict
==========

The first whole ``signoff run`` of ``trigger_top`` (run 38) stopped in every
check that reads the final netlist:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:8882: ERROR: Cannot add
         cell `\clk_column0' because a signal with the same name was already
         created

The clock trunk's buffers and their nets shared names, which the flow's
database allows and Verilog does not. The buffers now end in ``_buffer``, and
the routed top of this run was renamed in place by a short script (nine
instances) and streamed again, since a new route was not possible in the
time. The second run (run 39) and two runs of single checks with their own
output folders (power, IR, slack and the timing constraint checks, after the
fixes below) give the verdict below. Open checks:

.. code-block:: text

   OPEN  slack       output_setup/func/SS: -0.005664 ns, u_tile7/scan_out[3]
                     to scan_out[7]; 1 of 108 endpoints miss
   OPEN  electrical  slew/func/SS: 36 pins over; worst input192/Y 0.3653 ns
                     (at most 0.32); capacitance: 2 pins over, worst
                     u_cross_channel_logic.cell_842/Y 25.5 fF (at most 23.04)
   OPEN  clocks      slew/func/TT: 122.68 ps (at most 60),
                     u_capture2.captured_level[0]$_DFF_P_/CLK; 33 of 955 pins
   OPEN  ir          drop/VDD: 3.084 % (at most 1.8), 21.6 mV at input685
                     drop/VSS: 3.7283 % (at most 1.8), 26.1 mV at input796
   OPEN  drc         rule/V7.AUX.1: 8 of 'V7 must be inside M7 and M8' at
                     (524.77, 94.39) and near it; rule/V7.M7.EN.1: 1 at
                     (1.36, 94.40)
   OPEN  rtl         98 of 98 outputs differ from the RTL
   OPEN  levels      the tile's whole run is not PASS
   OPEN  record      no row in runs/signoff.csv

Every other check passes, among them structure, crossings, equiv, gatesim,
routing, LVS, grid, power, bench, coverage and mutants (29 of 30, 19 of 20).

2. Fixes between the runs
=========================

- The bump feed points of the first configuration lay on no wire. pdngen
  centres each M9 strap on its offset, which the power grid script gives as
  the strap's edge, so every strap lies 0.8 um west of its planned centre
  (4.8 and 3.2 um from the pad centre, both still under the pad), and the
  M9 straps end at the outermost M8 strap of their rail. The feed points are
  now taken from the routed straps under each pad (360 points, every bump
  fed). The grid script itself is unchanged, so that the run stays
  reproducible; centring the straps is planned with the next grid change.
- sign-off took the tiles' power as 0 while the tile's own run was still in
  progress, so the top configuration states it (8.886 mW a tile, from the
  tile's run). The top's power on the workload is then 78.6 mW.
- In shift every scan flop loads SI, so the reset inputs' hold checks to the
  D pins of the synchronizers' first stages and of the reset distribution
  register are void there. Their false path in ``shift.sdc`` cleared hold
  misses of up to 72.3 ps at SS in shift.

3. Open checks
==============

The IR drop is worst along the south edge, where the flow placed the 960
sample input buffers at their ports instead of in the spine as the plan has
them. The lowest M8 straps lie at 20.2 um (VDD) and 45.2 um (VSS), so those
buffers are fed through the lower layers. The same buffers drive wires of 90
to 190 um to the tile pins, which gives the 36 slew misses. Both call for a
placement of the port buffers in the spine and for M8 straps near the die's
edges.

The clock slew at TT is on 33 clock pins, the worst among the S1 capture
registers of channel 2. Its cause was not examined yet.

The scan output of chain 7 crosses the die from the east tile of the lower
row to the west edge, 5.7 ps over its 400 ps budget in ``func``.

The ``rtl`` check fails as at the tile, and for the same likely causes.

The nine DRC markers outside the stock classes lie on grid vias between M7
and M8 at the two ends of the spine, at the die's east and west edges. The
deck ran on 212 of the die's windows.

4. Figures
==========

The figures come from run 39 and its single-check runs.

================================ ==============================================
Figure                           Value
================================ ==============================================
Die                              526.878 x 197.640 um, spine 23.76 um
Own cells and wire               8,636 cells routed, 319,500 um of wire
Setup slack, func                -5.7 ps at SS (scan_out[7]), +109.1 ps at TT
Hold slack, func                 +27.3 ps at SS, +16.3 ps at TT, +2.9 ps at FF
Hold slack, shift                +27.3 ps at SS, +14.2 ps at TT, +1.7 ps at FF
Power on the workload            78.6 mW with the eight tiles
IR drop                          VDD 3.08%, VSS 3.73% (21.6 and 26.1 mV)
================================ ==============================================

5. The project's own checks
===========================

These ran on the final netlists of both levels after the whole runs:

- ``make flat-timing`` (sign-off's final netlists and SPEF of both levels,
  every tile instance, both modes, SS and FF): FLAT TIMING PASS. Setup WNS
  +5.8 ps at SS and hold WNS +1.1 ps at FF in ``func``, +645.5 ps and +1.1 ps
  in ``shift``, with no untimed endpoint and every loaded net annotated.
  Through the tile pins at SS, the worst event path has +567.4 ps of setup
  and +27.1 ps of hold, and the worst read-back path +201.4 ps and
  +106.1 ps; at FF the worst event hold is +1.1 ps (``u_tile4``). Flat, the
  port budgets count from the mean arrival over the tiles' registers too,
  which is why ``scan_out[7]`` meets its budget here and misses it by 5.7 ps
  in sign-off's run of the top.
- ``tests/scan_shift/run.py top`` on the top's final netlist with the tile's
  in its eight macros: SCAN_SHIFT PASS, 10 chains, 27,827 cells, three
  patterns, 13,436 shifts (Verilator, 36 minutes to build, 10 to run).
- The four-state reset simulation on both final netlists passes.
- ``check_floorplan.py`` on both final databases: 77 items, none failed
  (utilization, aspect, pin sides and order, straps, channels of 7.97 to
  8.02 um, spine, capture fences, scan chains, SLVT 0.1% and 0.3%).
- ``make ir-maps``: FAIL, tile plus top at 1.25 times the workload reach
  4.12% (VDD) and 4.98% (VSS) against 3%.
- ``make clock-skew`` (mean clock arrival, midway between early and late, at
  the port registers of both levels): inside the tile 212.2 ps at SS and
  128.5 ps at FF for the event registers, with 10.1 ps of spread. At the
  top, the tiles' boundary registers arrive at 378.0 ps at SS, and the top's
  own boundary registers at 366.3 ps, 11.7 ps earlier (10.6 ps at FF). The
  tiles themselves are not balanced with each other: their boundary
  registers arrive at 351.5 ps (``u_tile0``, ``u_tile4``), 366.7 ps, 398.7 ps
  and 395.1 ps (``u_tile3``, ``u_tile7``), a spread of 47.3 ps at SS and
  40.8 ps at FF, though their clock pins stand at equal trunk distance. Its
  cause was not examined.

6. Run 51
=========

The top rebuilt by ``make`` in the second pass (runs 49 and 50) had a whole
run with ``--record`` on the routed tile of run 47 (SIGNOFF PASS in run 48).
It passed 27 checks, ``levels``, ``slack``, ``clocks``, ``ir`` and ``rtl``
among them, and ended in SIGNOFF FAIL on ``electrical`` (the unbuffered
``test_mode`` net: 523 ps of slew against 320 ps at six gates) and on a
pending row for ``drc`` that nothing failed under any more. Its figures are
in the record *the second pass of both levels*, section 4.
