.. ============================================================================
.. tile_place_worst_paths.rst -- run record, worst paths of the placed tile
.. ============================================================================

=========================================
Run record: worst paths of the placed tile
=========================================

1. Result
=========

The placed ``channel_tile`` (run 16 of the table, 44,569 cells, 1.8% SLVT)
meets setup at SS in mode ``func`` with ideal clocks, OCV and uncertainty:

.. code-block:: text

   setup_wns_ps     0.7
   setup_tns_ps     0.0
   [INFO FLW-0501] global route overflow after placement: 0

The same two groups of paths were the worst in runs 7, 10 and 14.

Repair brings the worst paths to about zero slack, so the figure hides how
far they were from the period. Both groups below are set by the RTL's
structure, and both are worth fixing before the clock tree adds its skew.

2. Reset into the hit counts
============================

Every one of the 20 worst endpoints is a hit count register of a histogram,
started by the ``rst_n`` port with its 500 ps input budget:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_above.hit_count[2][21]$_DFF_P_       (run 10)
     500.0  input external delay
     522.3  input282/Y (BUFx12f_ASAP7_75t_SL)
     579.5  _39577_/Y (AND3x4_ASAP7_75t_SL)
     ...    twelve levels of XOR, AO21 and NAND (the popcount)
     941.6  u_above.hit_count[2][21]$_DFF_P_/D
       0.4  slack (MET)

In runs 16, 20 and 22 the worst is ``rst_n`` to a hit count register at
+0.7, -2.6 and +0.4 ps.

In ``level_histogram.sv`` the reset gates every lane's hit ahead of the
ten-lane population count of each bin::

   assign lane_hit = (SIDE ? t2_side : ~t2_side) & {10{t2_valid & rst_n}};

The late port signal therefore runs through the whole adder tree of all 48
bins of both histograms. Clearing ``hit_count`` with a synchronous reset on
the register itself keeps the behaviour, since hits in flight are still
dropped, and leaves only the reset's buffer tree and one gate between the
port and D.

3. Halving decision
===================

The worst path between registers (+5.8 ps in run 16) runs from the top bits
of one histogram's bin counter to every bin counter of both histograms:

.. code-block:: text

   Startpoint: u_above.g_bin[4].count[15]$_SDFF_PP0_
   Endpoint:   u_below.g_bin[16].count[12]$_SDFF_PP0_
      64.3  count[15]/QN
     264.2  INV, AND4, AND5, NAND3 in u_above    near-full over the bins
     391.5  BUFx3, OA211 in u_tracker            halve decision
     518.4  BUFx10, BUFx3                        fanout to 768 count bits
     940.6  NAND2, OA21, NOR2, MAJ, AO21, MAJ, NAND2, NOR2, AND3, AND2,
            NAND2, NOR2, NAND2, NOR2, BUFx3, OR3 in u_below
            (halving multiplexer, bin plus hits, saturation)

The near-full detection, the tracker's decision and its broadcast share one
cycle. Registering the near-full flag of each histogram (or the halve
decision) adds one cycle of latency to halving, which is far inside the
margin of a near-full threshold, and leaves the broadcast and the update
mux alone in the cycle.

4. Not checked
==============

Paths are timed with ideal clocks and placement parasitics. Hold, the clock
tree and mode ``shift`` come with the next stage.

4. After the change
===================

Commit 859460f made both changes: ``hit_count`` takes the reset on its own
register, and ``near_full`` is registered from the counters' next values, so
that it still equals the OR of their bit 15 in every cycle. The tile's bench
passes unchanged. The placed tile (run 25) meets setup at SS by +12.9 ps,
against +0.4 ps in run 22, and neither path group is among its worst paths
any more.
