.. ============================================================================
.. top_capture_regions.rst -- run record, S1 capture placement at the top
.. ============================================================================

==============================================
Run record: S1 capture registers beside tiles
==============================================

1. Cause
========

Stage S1 captures each tile's events in the spine beside that tile, and the
tile's output budget of 600 ps assumes a short wire to those registers. In
the first placement of ``trigger_top`` the placer pulled each capture unit
toward the cross-channel logic at the spine's centre. The median x of the
capture cells, against their tiles' columns, was:

=============== ============ ==============
Unit            Tile column  Median x (um)
=============== ============ ==============
``u_capture0``  4 to 126     136.7
``u_capture3``  394 to 516   279.9
``u_capture4``  4 to 126     218.2
``u_capture7``  394 to 516   352.9
=============== ============ ==============

Timing was met (WNS +113.8 ps), but the tile-to-S1 wires reached 200 um and
the tile's budget no longer described the top.

2. Fixes tried
==============

An inclusive region for each capture unit, spanning the spine under its
tile's column, made global placement diverge after 2,620 iterations:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 755.38 (+64.99%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A fence (an exclusive region) of 16 um at the middle of each column, in the
half of the spine next to the tile's pins, placed without trouble. Each
fence holds 100 cells, so the rest of the spine stays free for the other
units.

3. Result
=========

The table compares the placed top before and after the fences, at SS in mode
``func`` with ideal clocks.

=========================== ============ ============
Figure                      No fence     Fences
=========================== ============ ============
Setup WNS (ps)              +113.8       +125.2
Setup TNS (ps)              0.0          0.0
Hold WNS (ps)               +2.8         +11.4
Cells of the top            7,494        7,664
Global route overflow       0            0
``u_capture0`` median x     136.7        68.6
``u_capture7`` median x     352.9        451.1
=========================== ============ ============

The worst paths are now the scan inputs in mode ``func`` (``scan_in[7]`` on
the west edge to ``u_tile7`` at the east end, +125.2 ps) and the reset
distribution from ``reset_distribution_n`` to the tiles' ``rst_n`` pins
(+133.1 ps). ``check_floorplan.py`` holds every capture cell to its column.
