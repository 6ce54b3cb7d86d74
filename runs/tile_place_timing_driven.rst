.. ============================================================================
.. tile_place_timing_driven.rst -- run record, global placement mode of the tile
.. ============================================================================

================================================
Run record: timing-driven global placement
================================================

1. Question
===========

Timing- and routability-driven global placement took 12.5 minutes of the
tile's 17-minute placement on 8 threads, against 1.5 minutes for plain
global placement. It decides whether ``make ci-flow`` fits its time, so both
were run on the same floorplan (43,165 cells, 54.0% starting utilization)
and taken through the same scan stitching, repair and legal placement.

2. Result
=========

The table gives the placed figures at SS in mode ``func``, with ideal clocks,
5% OCV and 30 ps setup uncertainty.

=============================== ============ ==================
Figure                          Plain        Timing-driven
=============================== ============ ==================
Global placement time           1.5 min      12.5 min
Setup WNS (ps)                  -9.0         +0.4
Setup TNS (ps)                  -51.7        0.0
Hold WNS (ps), before the tree  -9.0         -9.0
SLVT share of the cells         2.9%         1.1%
Cells after repair              43,540       43,867
=============================== ============ ==================

Both meet the placement target of -50 ps. The timing-driven placement closes
setup with a third of the SLVT swaps, which leaves more of the 28% share for
the clock tree and routing stages, and its 14 minutes still keep the CI run
near its 20-minute aim. The flow keeps ``-timing_driven -routability_driven``.

The plain run's global route after placement had no overflow on M2 to M6
(54% usage on M2, 39% on M3). The hold figure is before the clock tree and
hold repair, which belong to the next stage.
