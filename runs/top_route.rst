.. ============================================================================
.. top_route.rst -- run record, the top from placement to GDS
.. ============================================================================

=========================================
Run record: the top from placement to GDS
=========================================

1. Result
=========

Runs 31 to 35 of the run table took ``trigger_top`` through placement, clock
trees, routing and GDS on 6 and 8 threads, with the eight tiles as macros
from the routed tile's views. The routed top meets setup at SS, and its ECO
stage mended the hold misses that the extracted wires showed.

================================ ========= ========= ========= ===========
Stage                            WNS (ps)  TNS (ps)  Hold (ps) Cells
================================ ========= ========= ========= ===========
Placement                        +3.0      0.0       +8.7      7,661
Clock trees, before repair       -22.5     -43.2     -55.5     7,770
Clock trees, after repair        +3.1      0.0       +8.5      8,283
Global route, before repair      -46.7     -53.6     -32.4     8,283
Global route, after repair       -34.6     -34.6     -3.6      8,636
Detailed route, extracted        +30.5     0.0       -2.2      8,636
================================ ========= ========= ========= ===========

Cells are the top's own. The routed die is 526.88 um by 197.64 um, with a
spine of 23.76 um and channels of 7.99 um between the tiles.

2. Clock trunk and balance
==========================

``clk`` drives one BUFx12f root in the middle of the spine, which feeds a
buffer between each pair of tile columns and one buffer at each column. Each
column buffer drives the facing clock pins of its upper and lower tile, so
the eight pins are at the same trunk distance. The top's own registers hang
on a second net from the root, behind a chain of delay buffers that the flow
sizes until their mean arrival matches the tile pins' mean arrival plus the
tile's insertion delay at SS (212.1 ps, from the routed tile's clock report):

.. code-block:: text

   [INFO FLW-0323] register arrival 344.5 ps, target 427.1 ps, 0 delay buffers
   [INFO FLW-0323] register arrival 376.8 ps, target 426.3 ps, 1 delay buffers
   [INFO FLW-0323] register arrival 402.5 ps, target 426.3 ps, 2 delay buffers
   [INFO FLW-0323] register arrival 428.0 ps, target 426.3 ps, 3 delay buffers

A trial on the placed tile's views (run 31) showed why the routed views are
needed: their clock pin carries the whole unbuffered clock net (1,129 fF), so
the tile pins arrived at about 1,640 ps and the loop stopped at its limit of
40 delay buffers.

The balance at FF and the spread at the tiles' boundary registers are
measured by the flat clock arrival script, not by the flow.

3. Worst path before detailed routing
=====================================

At global route the one failing endpoint was a scan output in mode ``func``,
whose 400 ps budget (40% of the period) holds for scan ports in both modes:

.. code-block:: text

   Startpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[7] (output port clocked by clk)
     230.9  clock network delay (propagated)
     682.4  u_tile7/scan_out[3] (channel_tile)
    1074.4  scan_out[7] (out), after five buffers across the die
   -34.6    slack (VIOLATED)

Chain 7 ends in the east tile of the lower row, and the scan ports are on
the west edge, so its last wire crosses the die. The extracted wires gave it
enough back: the routed top's worst setup slack is +30.5 ps.

4. What was not done by make
============================

The extraction, ECO, fill and GDS stages of this run were started by hand
with the stage scripts, because the Makefile gained the extraction stage
while the run was routing, and because the tile's ECO then changed its
views. The top was therefore closed on the tile's views from before the
tile's ECO, which differ from the final ones in one hold buffer on one
sample input. Its sign-off run reads the final views. A run of ``make``
from a clean checkout rebuilds the top on the final views.
