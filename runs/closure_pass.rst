.. ============================================================================
.. closure_pass.rst -- run record, the closure pass
.. ============================================================================

=============================
Run record: the closure pass
=============================

This record covers runs 52 to 54 of the run table. The second pass (runs 41
to 51) left the tile signed off and the top failing ``electrical``, with
five review findings on the level tracker open and an ECO stage that could
route only flavour swaps. In this pass the tracker was restated and
rebuilt, the flow gained a setup margin and a buffered test mode, the top's
grid was widened and the ECO stage was mended. No whole sign-off run was
made in this pass, so the last whole runs are still runs 48 and 51.

1. Changes
==========

The changes are given in the following table with the commit that made them
and the record or table that holds their evidence.

============================================ ========== ==========================================
Change                                       Commit     Evidence
============================================ ========== ==========================================
Level tracker as a lock state machine        dc3528d,   design review, sections 3 and 4, and the
                                             52e4817    model tests
Tile RTL of the tracker, unit resets         2a607bb    section 3 below (run 53)
                                             to 73ae1d4
Setup repaired 20 ps beyond zero             7de4ac5    sections 3 and 4 (runs 53 and 54)
Inputs under case analysis buffered          ba5d2e6,   section 4 (run 54)
                                             428d2d3
ECO routing without the tree's rule          c1ef8c9    record *ECO routing on the routed tile*
Four M8 and M9 straps under every bump pad   667719b    record *static IR margin of the top*
Project's checks after both sign-off runs    19c8829    section 2 (run 52)
============================================ ========== ==========================================

2. ``make signoff`` from a clean clone (run 52)
===============================================

``make -j2 signoff THREADS=6`` was started in a clean clone of commit
19c8829 (the frozen RTL with the flow of the second pass and the buffered
test mode). The first start, at ba5d2e6, ran the project's own checks at
once, before any netlist existed, because ``-j2`` gave them no order:

.. code-block:: text

   SCAN_SHIFT FAIL: netlist .../build/channel_tile/6_final.v not found
   make: *** [mk/scan.mk:17: scan-shift-tile] Error 1

``make signoff`` now starts ``check-final`` and the own checks in a second
``make`` once both sign-off runs have ended. The second start synthesized
both levels and took the tile through detailed routing, with other jobs
sharing the machine. The tile's figures by stage are given in the following
table, from the flow's stage reports.

=============================== ========= ========= ========= ===========
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells
=============================== ========= ========= ========= ===========
Global placement                +19.8     0.0       +10.9     44,693
Placement, scan chains          +21.9     0.0       -1.6      44,810
Clock tree, after repair        +6.4      0.0       +18.1     49,216
Global route, after repair      -10.7     -48.8     +19.0     49,270
Detailed route, extracted       -32.5     -121.5    +17.5     49,270
=============================== ========= ========= ========= ===========

Detailed routing took 111 minutes on 6 threads and ended with no
violation. The ECO stage then swapped 27 cells to SLVT, left one endpoint
failing, and let ``repair_timing`` change two nets. The incremental
detailed routing held 177 violations after most of its first pass, the
non-convergence of runs 44 and 45 again, and the run was stopped there. Its
cause and fix are in the record *ECO routing on the routed tile*: every
clock net that keeps its wires was checked at the clock tree's doubled
spacing on stubs drawn at the default rule (184 markers with no change at
all). With the fix, a resized cell and an added buffer each routed to no
violation in two passes and passed sign-off's ``routing`` and ``lvs``.

No level reached sign-off in run 52, so ``make signoff`` from a clean
checkout is still not shown end to end.

3. Tile on the new tracker (run 53)
===================================

The tile was rebuilt by ``make final-tile views-tile THREADS=8`` in the main
build folder, on the RTL of commit 21bda08 (the tracker rules of dc3528d,
without the revision of 52e4817) and the flow with the setup margin. The
synthesized netlist has 46,416 cells and 5,195.7 um2 (45,534 and 5,081.3
before), and the floorplan sizes the die at 125.280 x 84.240 um, 10,553.6
um2, against the outline goal of 10,600 um2. The figures by stage are given
in the following table.

=============================== ========= ========= ========= ===========
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells
=============================== ========= ========= ========= ===========
Global placement                +6.7      0.0       +10.9     45,949
Placement, scan chains          +29.1     0.0       -1.6      46,071
Clock tree, after repair        +22.2     0.0       -0.4      50,588
Global route, before repair     -53.6     -669.4    -1.3      50,588
Global route, after repair      +12.4     0.0       +18.8     50,788
Detailed route, extracted       +27.1     0.0       +16.1     50,788
=============================== ========= ========= ========= ===========

Setup at global route is +12.4 ps where run 52 read -10.7 ps on the old
tracker without the margin, and the reset's paths to the clock gate
enables are gone from the worst paths: ``rst_n`` now loads eight unit reset
registers. The five worst setup paths at global route are all inside the
tracker's new swing and margin logic, and one in the histogram update:

.. code-block:: text

   +12.4  u_tracker.top_filter[12]   -> u_tracker.level_swing[9]
   +12.6  u_tracker.top_filter[3]    -> u_tracker.level_swing[2]
   +13.5  u_tracker.top_filter[3]    -> u_tracker.level_swing[7]
   +16.2  u_tracker.base_filter[10]  -> u_tracker.level_swing[10]
   +17.9  u_below.near_full          -> u_below.g_bin[22].count[11]

Detailed routing on 8 threads, with other jobs sharing the machine, took
104 minutes and ended with no violation (8,982 after its first pass, 968
after its second). On the extracted wires setup is +27.1 ps and hold
+16.1 ps, so the ECO stage found nothing to mend and swapped no cell (43
swaps in the second pass). The five worst setup endpoints after extraction
are the tracker's margin test and the histogram's update:

.. code-block:: text

   +27.1  u_tracker.top_valid  -> u_tracker.margin_met
   +43.4  u_below.near_full    -> u_below.g_bin[22].count[11]
   +46.4  u_below.near_full    -> u_below.g_bin[21].count[11]
   +49.1  u_below.near_full    -> u_below.g_bin[22].count[12]
   +49.7  u_below.near_full    -> u_below.g_bin[21].count[12]

Fill, GDS and views were still running when this record was written, and
sign-off has not judged this tile.

4. Top on the second pass's tile views (run 54)
===============================================

The top's stages were run directly, as the Makefile runs them, in a scratch
clone of commit 3ec57e8 on the routed tile's views of run 47, to try the
top's new flow before the tile is routed again: the setup margin, the buffer
on ``test_mode`` and the grid of four straps under every bump pad. Every
stage ran to GDS. Detailed routing ended with no violation, and the ECO
stage found nothing to mend. The figures by stage are given in the following
table.

=============================== ========= ========= ========= ===========
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells
=============================== ========= ========= ========= ===========
Global placement                +13.1     0.0       +33.7     7,906
Placement, scan chains          +22.8     0.0       +34.2     7,952
Clock trees, after repair       +26.7     0.0       +19.4     8,849
Global route, after repair      +27.4     0.0       +18.4     8,888
Detailed route, extracted       +72.8     0.0       +12.0     8,888
=============================== ========= ========= ========= ===========

Sign-off's ``slack`` check (``--only electrical,slack``) passed all 30
items, with +65.9 ps of setup in ``func`` at SS (+4.4 ps in run 51) and
+13.6 ps of hold. The five worst setup paths of ``clk`` at SS all cross the
die between the east tiles' scan pins and the scan ports on the west edge:

.. code-block:: text

   +65.9  u_tile7   -> scan_out[7]
   +92.2  scan_in[7] -> u_tile7
   +102.1 u_tile6   -> scan_out[6]
   +104.5 u_tile2   -> scan_out[2]
   +106.7 scan_in[3] -> u_tile3

``electrical`` still failed, at 549 ps of slew on the reset bypass gates at
SS in both modes (523 ps in run 51):

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst u_reset_synchronizer.cell_1/A 0.549 ns (at most 0.32)

The buffer that global placement put on ``test_mode`` stood at the port on
the west edge and drove about 350 um of wire to the bypass gates in the
spine, and repair left that net alone too, since the case analysis makes it
constant. ``flow/place.tcl`` now lifts the case analysis of ``test_mode``
around ``repair_design``, as it already did for ``scan_en``. On run 54's
global placement, the placement stage with that change added a BUFx16f
repeater and gave 127 ps of slew at the bypass gates on placement
parasitics (commit 428d2d3). No routed top has been made with it.

Sign-off's ``ir`` could not run on run 54: its workload needs the RTL, the
benches and the tile's netlist of one commit, and run 54 paired the new
benches with the tile netlist of run 47. The top's IR figures with the new
grid are those of the record *static IR margin of the top* (VDD 1.29%, VSS 1.22%
on run 51's routed top with only the grid rebuilt).

5. Not run or not checked
=========================

- No whole sign-off run was made of either level in this pass. The tile of
  run 53 carries the tracker rules of dc3528d, not the revision of 52e4817,
  which was being put into the RTL when this record was written.
- The top was not routed with the test mode's repair or on the new tile.
  Since the tile grows to 125.280 x 84.240 um, the top's die and its bump
  feed points will change, and ``signoff/trigger_top.power.toml`` must be
  written again by ``make power-sources`` from the next routed top before
  ``make signoff-top`` can pass its ``power-sources-check``.
- The planted scan fault and the chain listing were not run on run 53's
  netlist.
