.. ============================================================================
.. top_ir_margin.rst -- run record, static IR margin of the top's grid
.. ============================================================================

=========================================
Run record: static IR margin of the top
=========================================

1. Where the drop lies
======================

The top's whole sign-off run (run 51) passed its IR check with almost no
margin on VSS against the top's share of 1.8%:

.. code-block:: text

   drop/VDD  1.4906 % (at most 1.8), 10.4 mV at clk_regs_cluster57_buffer (525.366, 97.47)
   drop/VSS  1.7946 % (at most 1.8), 12.6 mV at u_tile4 (66.282, 46.536)

The run's voltage file puts the worst VSS nodes at the tiles' supply pins, the
lower row first. The following table gives each tile's VSS pin node from it.

========== ========= ============== ==============
Row        Column    Tile           VSS drop (mV)
========== ========= ============== ==============
lower      1         ``u_tile4``    12.56
lower      2         ``u_tile5``    10.28
lower      3         ``u_tile6``    12.41
lower      4         ``u_tile7``    11.86
upper      1         ``u_tile0``    10.00
upper      2         ``u_tile1``    7.83
upper      3         ``u_tile2``    9.99
upper      4         ``u_tile3``    9.43
========== ========= ============== ==============

The solver feeds a tile's current into one node at the middle of the tile's
VSS pin shapes (x 66.282 um for ``u_tile4``), and the run's current file shows
each of the tile's 15 M6 pin stripes split there. Of the 13.2 mA of
``u_tile4``, 4.0 mA leave on the two stripes beside the VSS M8 straps at 46
and 54 um and climb the nearest M7 straps to M8 and M9. The south edge under
the tile follows it at 11.0 mV (``FILLER_3_1190`` at y 2.16 um). The west core
edge is not a limit, at 7.0 mV at most within 10 um of it.

2. Cause
========

``analyze_power_grid`` was run again on the same database, set up as in run 51
(its layer resistances, feed points and instance powers). With only
``u_tile4`` powered its node dropped 12.33 mV, and with only ``u_tile0`` 9.84
mV, so each tile's drop comes from its own current's path to the bumps. That
path was weighed by cutting one layer's resistance to 1% at a time. The
following table gives the drop that remained at ``u_tile4``.

========================= ============= ============
Layer at 1%               Drop (mV)     Change (mV)
========================= ============= ============
none                      12.56         --
M6                        4.28          -8.28
M7                        7.40          -5.16
M8                        8.57          -3.99
M9                        10.31         -2.25
M1 to M5 and V1 to V5     11.70         -0.86
V6                        11.77         -0.79
V7                        12.37         -0.19
V8                        12.37         -0.19
========================= ============= ============

The drop is spread along a narrow path from the tile's middle to its bumps:
the tile's M6 pins, M7 pairs about 11 um apart, and two 1.6 um straps a pad on
M8 and on M9. The middles of the tiles lie 9 to 15 um from the nearest VSS bump
column (``u_tile4`` at 66.3 um, straps at 46 and 54 um). M6 belongs to the
tile and M7 is shared with the sample buses, but M8 and M9 carry power only.

The lower row is worse mostly because of bump reach. pdngen ends every M9
strap at the last M8 strap of its rail, which for VSS is 45.2 um. That lies
inside the pads of the VSS bumps at y 50 um (42 to 58 um), so those bumps fed
the grid at 50 and 57 um but not at 43 um, two of their three points a strap.
The VDD bumps at 25 and 175 um lost one point a strap in the same way. With M9
carried across the whole pads and the feed points written again, the lower
tiles came within 1.2 mV of the upper ones (VSS 11.08 mV at ``u_tile6``,
1.58%).

More M7 pairs in every gap between the sample buses, together with a VSS M8
strap along the south edge, also lowered the VSS drop (9.07 mV with the old
feed points, against 12.32 mV for the M8 strap alone). They were not taken,
because they would fill the M7 tracks over the lower row between the lane
groups, where the router ran 513 of the sample buses' 1,606 M7 segments in
run 51.

3. Fix
======

``flow/trigger_top/pdn.tcl`` now lays each strap of the bump plan as two 1.6
um straps 4 um apart, so every pad has four straps on M8 and four on M9, at 2
and 6 um from its centre. They stay at 1.6 um because the kit's rules allow at
most 2.0 um on M8 and M9, and they stand 2.4 um apart where the rules ask for
1.0 um. M9 now runs to the die edge, so every pad lies wholly over its straps.
Each bump then has 12 feed points, 480 on VDD and 360 on VSS where there were
200 and 160.

Below M8 only the north ends of the VSS M7 straps change, which stop at 196.62
um instead of 196.80 um because the VSS M8 strap at 196 um is gone. The vias
from M7 to M8 double (VDD 328 to 656, VSS 285 to 529), all inside the existing
M7 straps, and the via cut pitches are unchanged.

4. Results
==========

No routed top was built with the new grid. Two methods measured it:

- Rebuilt grid. The routed database of run 51 had its VDD and VSS special
  wires removed and its grid built again by pdngen from the script, with every
  cell, tile and signal wire left in place. ``make power-sources`` wrote the
  feed points from it, and ``signoff run signoff/trigger_top.toml --only ir``
  judged it in an output folder of its own. With the old script the rebuilt
  grid equals the routed one shape for shape and gives run 51's figures, and
  the same sign-off command on run 51's database repeated 1.4906% and
  1.7946%.
- Floorplan. The floorplan stage (``flow/floorplan.tcl``, called as the
  Makefile calls it, on the routed tile's views) built the grid, and
  ``analyze_power_grid`` ran on it set up as in run 51, with each tile at
  9.165 mW and the feed points written from this grid by
  ``scripts/bump_sources.py`` (on the old grid exactly the committed ones).
  The top's own cells are not placed at this stage, so their 3.7 mW is left
  out. With the old script it gave 12.49 mV on VSS at ``u_tile4``, 0.07 mV
  under run 51, but on VDD it misses run 51's worst node, a cell in the
  spine. Its grid on M5 to M9 equals the routed one.

The following table compares the two grids at the workload power (77.0 mW).

=============== ================= =========== =============== =============== =====================================
Grid            Method            Feed points VDD             VSS             Worst VSS node
=============== ================= =========== =============== =============== =====================================
Two straps      run 51            200 / 160   1.49% (10.4 mV) 1.79% (12.6 mV) ``u_tile4``
Two straps      rebuilt grid      200 / 160   1.49% (10.4 mV) 1.79% (12.6 mV) ``u_tile4``
Two straps      floorplan, tiles  200 / 160   1.09% (7.7 mV)  1.78% (12.5 mV) ``u_tile4``
Four straps     rebuilt grid      480 / 360   1.29% (9.0 mV)  1.22% (8.5 mV)  ``u_trigger_record.trig_record[25]``
Four straps     floorplan, tiles  480 / 360   0.64% (4.5 mV)  1.12% (7.8 mV)  ``u_tile6``
=============== ================= =========== =============== =============== =====================================

On the rebuilt grid the worst tile node falls from 12.56 to 7.86 mV
(``u_tile6``), and the margin to the top's share grows from 0.01 to 0.58
points on VSS and from 0.31 to 0.51 points on VDD. ``scripts/ir_maps.py`` on
the tile's run 48 and the new rebuilt-grid run gives, at 1.25 times the power,
2.087% on VDD and 1.968% on VSS of the 3% limit, against 2.343% and 2.686%
after run 51. Carrying M9 across the pads alone lowered the worst VSS drop by
1.48 mV (two straps a pad, feed points written again), and four straps a pad
alone by 4.03 mV. With both, the worst node moves into the spine, and the
longer M9 lowers only the tiles (``u_tile6`` from 8.02 to 7.86 mV).

Both rails are now worst at the spine's east end, at
``clk_regs_cluster57_buffer`` (VDD) and the trigger record's flops (VSS). With
M1 to M4 and their vias cut to 1%, every cell there drops less than 1.5 mV on
VDD and 0.7 mV on VSS. What remains there lies in the spine's rails and the
via stack up to its M5 pairs, which stand only under the M7 pairs. More M5 in
the spine would take tracks from its routing, and it was not tried.

5. Not run and risks
====================

- No routed top, DRC deck, LVS or whole sign-off run has seen the new grid.
  The signal layers M2 to M7 meet the same supply shapes as in run 51, apart
  from the shorter VSS M7 ends, so routing is not expected to change.
- The committed feed points lie on the old straps, which no longer exist.
  With them ``analyze_power_grid`` stops (PSM-0069, the points touch no
  strap), so ``signoff/trigger_top.power.toml`` must be written again with
  ``make power-sources`` after the next routed top. ``make signoff-top``
  stops at ``power-sources-check`` until then.
- The floorplan stage also ran on the placed tile's views, as CI builds it,
  and every supply shape was connected. Placement and the later stages were
  not run.
- The solver feeds a tile through one node at its middle, so a tile's figure
  depends on how far its middle lies from a bump column. The tile's real
  current is spread over its area.
- The specification's strap sizes and margins (section 9.5) still describe
  two straps a pad and run 51.
