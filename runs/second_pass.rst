.. ============================================================================
.. second_pass.rst -- run record, the second pass of both levels
.. ============================================================================

==========================================
Run record: the second pass of both levels
==========================================

This record covers runs 41 to 46 of the run table: the changes that the
first whole sign-off runs (runs 37, 39 and 40) called for, the scratch runs
that decided them, and the rebuild of both levels by ``make`` with them.
The RTL is unchanged (frozen at 859460f).

1. Changes and the runs that decided them
=========================================

1.1 Flops and the comparison with the RTL
-----------------------------------------

Sign-off's check ``rtl`` failed at both levels in runs 39 and 40 (every
output different in random runs). Scratch runs of ``signoff run --only
rtl`` on synthesized netlists (run 41, table in the record *flop inversion
in the tile's synthesis*, section 4) traced it to the flops holding the
complement of their registers. Synthesis now puts an inverter after QN and
maps arrays per element; the tile's synthesized netlist then proves 87
outputs and 3,479 registers equal to the RTL in 91 s, and the top's (with
the tiles as macros) passes all six items in 31 s.

1.2 Sample buses over the tiles
-------------------------------

In run 39 the top's sample input buffers stood at their ports on the south
edge, and the global router took each buffer's net round the tiles through
the channels on M2 to M5: 36 buffers drove more than 320 ps of slew (worst
365 ps) and the edge lies below the lowest M8 straps (the top's worst IR
drop). Two causes were found in scratch sessions on the placed top (run 42,
old tile views):

- The global router blocks every routing layer over a block, M7 too,
  although the tile's abstract obstructs only M1 to M6. With the tiles as
  blocks the router's M7 capacity was 597,080; with the tile's M6
  obstruction, its supply pins or its threshold-layer obstructions removed
  it stayed 597,080; with the tiles taken out, or declared as core cells,
  it was 2,582,426. The top's stages now call the global router with the
  tile declared a core cell, and declare it a block again right after
  (``flow/trigger_top/setup.tcl``). The detailed router reads the
  obstructions as they are.
- ``flow/trigger_top/port_buffers.tcl`` moves each sample buffer into the
  spine beside its tile's pin after global placement (960 buffers, at y
  89.1 to 108.3 um after legal placement), and the port nets are set
  dont_touch.

On the same scratch database, the global route then ran a sample bus on M7
straight north over the lower tile (``adc3_data[52]``: M7 from the port to
the spine), and no sample net was left over the slew limit after repair.
The remaining slew entries of the flow's report are the ``test_mode`` and
reset bypass nets, which are constant in both modes.

1.3 The top's register clock tree
---------------------------------

In run 39, 33 clock pins of the top saw more than 60 ps of slew at TT
(worst 122.7 ps). The clock tree stage's database showed why: the tree
builder's clusters of the top's registers spread along the spine, and one
leaf net with a repeater reached registers 148 um apart. Scratch trees on
the placed top (run 42):

================================== ================================
Clustering of the 868 registers    Widest leaf net with registers
================================== ================================
tree builder, 20 sinks, 40 um      148.2 um
tree builder, automatic            185.5 um
tree builder, 10 sinks, 20 um      202.2 um
own clusters, 16 sinks, 24 um      52.2 um (a ``reg_clk`` net)
================================== ================================

The top now clusters its registers by place (west to east, at most 16 sinks
and 24 um a cluster, each behind a BUFx6f) and builds the tree to the
cluster buffers (59 clusters). Hold before repair at the clock tree stage
went from -55.5 ps to -12.2 ps.

1.4 Tile scan chains
--------------------

The top's ``scan_out[7]`` missed its 400 ps budget by 5.7 ps in run 39,
with 446 ps inside the tile from its clock pin to ``scan_out[3]``: chain 3
ended at the tile's north edge. Tile chains now run up one half of their
strip and back down the other, and end at the south edge; a scratch
placement put the four chain ends 1.4 to 2.4 um from the edge.

1.5 Power grid
--------------

pdngen centres a strap on its offset, and the grid script gave it the
strap's edge, so the top's M8 and M9 straps stood 0.8 um west (and south) of
the bump plan. The offsets are now the planned centres (M9 at 21.0, 29.0,
71.0 um for VDD and 46.0, 54.0 um for VSS, read back from the scratch
floorplan). The M7 pairs between the core's ends and the first and last
buses are gone. An extra M8 strap of each rail near the south and north
edges was tried and dropped: pdngen kept one of the four, for reasons not
found.

1.6 Hold margin
---------------

With 10 ps of hold margin the tile read +8.5 ps at global route (run 28),
+2.1 ps after detailed routing (run 30) and -0.8 ps in sign-off (runs 36 to
40). The margin is 20 ps now.

2. The tile by make (runs 43 to 47)
===================================

``make final-tile views-tile THREADS=12`` rebuilt the tile from synthesis.
The floorplan grew with the new synthesis: die 123.984 um by 83.160 um, core
121.824 um by 81.000 um (1.504:1) at 54.0% of the scan netlist's 5,326.2 um2.

================================ ========= ========= ========= ===========
Stage                            WNS (ps)  TNS (ps)  Hold (ps) Cells
================================ ========= ========= ========= ===========
Global placement                 +33.6     0.0       +10.9     44,653
Placement, scan chains           +30.2     0.0       -4.5      44,769
Clock tree, before repair        -47.3     -260.2    -48.2     45,238
Clock tree, after repair         +4.8      0.0       +17.8     49,132
Global route, before repair      -45.8     -1,350.7  +15.9     49,132
Global route, after repair       -6.7      -34.8     +18.0     49,200
Detailed route, extracted        -18.2     -51.2     +17.9     49,200
ECO, 43 flavour swaps            +11.7     0.0       +17.9     49,200
================================ ========= ========= ========= ===========

Hold repair at 20 ps of margin added about 3,900 cells at the clock tree
stage (57.4% of the core after it, against 53.5% at placement). Detailed
routing took 42 minutes on 12 threads and ended with no violation.

The routed tile missed setup by 18.2 ps on the reset's paths to seven clock
gate enables (the gates open during reset, and the reset input's budget is
500 ps) and by 2.2 ps on one register path. Four ECO stages were tried on
the routed database:

- Run 44 (first try): ``read_guides`` of the global route's guides ahead of
  the incremental global route, to give the detailed router every net's
  guide. ``repair_timing`` then stopped with RSZ-0074 (a net's tree could
  not be built from the global routes). The change was reverted.
- Run 44: ``repair_timing`` mended setup with twelve changes (five larger
  cells, seven flavour swaps), and the incremental detailed routing of the
  15 changed nets ended its first pass with 350 violations (metal spacing
  and shorts on M1 and M2 most of them). It was stopped.
- Run 45: the resized cells, which kept their lock, were freed before legal
  placement (ten moved, 0.9 um in all); the first pass again held 220
  violations at 70%. It was stopped. The cause of the non-convergence is not
  found.
- Run 46: each LVT cell on a failing path swapped for its SLVT twin (same
  footprint and pins): 43 cells in one round, setup +11.7 ps. The swaps ran
  inside the incremental global route, which took the wires of their 88
  nets: sign-off's ``lvs`` found 88 opens. The run was stopped.
- Run 47: the same swaps before the incremental global route. Every signal
  net keeps its wire; no net is routed again.

3. The top by make (runs 49 and 50)
===================================

``make final-top THREADS=10`` rebuilt the top on the views of the tile of
run 47. The die follows the larger tile: 528.606 um by 198.720 um, spine
23.76 um (y 87.48 to 111.24 um), channels 7.97 to 8.02 um. The 960 sample buffers
were moved into the spine, and the clock tree stage made 58 register
clusters and four delay buffers (register arrival 433.1 ps against 426.3 ps
targeted, at the tile's insertion of 211.2 ps at SS).

================================ ========= ========= ========= ===========
Stage                            WNS (ps)  TNS (ps)  Hold (ps) Cells
================================ ========= ========= ========= ===========
Global placement                 +15.9     0.0       +34.1     7,909
Placement, scan chains           +18.3     0.0       +30.2     7,962
Clock trees, before repair       -11.9     -13.7     +7.7      8,069
Clock trees, after repair        +6.7      0.0       +18.6     8,864
Global route, before repair      -23.2     -39.2     +8.7      8,864
Global route, after repair       +12.2     0.0       +19.8     8,940
Detailed route, extracted        +21.8     0.0       +15.0     8,940
================================ ========= ========= ========= ===========

Cells are the top's own. Detailed routing took 43 minutes on 10 threads
(2,276 violations after the first pass, none after the seventh). The ECO
stage found nothing to mend. The flow's slew report after routing lists
only the ``test_mode`` net and the reset bypass gates behind it (up to
523 ps), an unbuffered port held constant in both modes; ``buffer_ports``
leaves ports under case analysis alone. The layout picture
``trigger_top_route.png`` shows the sample buses running north on M7 over
the lower row.

4. Sign-off runs and the project's own checks (runs 48 and 51)
==============================================================

The tile's whole run with ``--record`` (run 48) ended in SIGNOFF PASS with
27 checks passed (record *whole sign-off runs of the tile*, section 6). The
top's whole run with ``--record`` (run 51, 8 jobs, 67 minutes, 40 of them
in ``drc``) ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst cell_4/A2 0.5231 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row trigger_top:drc: remove the row
   PASS  levels, slack, clocks, ir, rtl, lvs, routing and 20 more
   SIGNOFF FAIL trigger_top (not signed off): 27 passed; failed: drc, electrical

The DRC deck found no marker outside the stock classes on 212 of the 1,060
windows, so the pending row from run 39 had to go; the six slew misses are
the ``test_mode`` net's, which had no row. Both rows are now as the run
found them (``trigger_top:electrical`` open, ``trigger_top:drc`` gone); no
whole run of the top has been made since.

================================ ==============================================
Figure (run 51, sign-off's)      Value
================================ ==============================================
Die and core                     528.606 x 198.720 um, core 526.446 x 196.560 um
Own cells                        8,940 placed, 1,051.4 um2; 6,124 synthesized
Setup slack, func                +4.4 ps SS (scan_out[7]), +105.0 ps TT,
                                 +167.6 ps FF
Setup slack, shift               +571.9 ps SS
Hold slack, both modes           +42.5 ps SS, +25.2 ps TT, +14.9 ps FF
Clock latency, skew, port skew   373.3 ps, 49.1 ps, 29.0 ps (SS)
Clock slew at the pins (TT)      26.7 ps
IR drop at the workload          VDD 10.4 mV (1.49%), VSS 12.6 mV (1.79%),
                                 limit 1.8%, with the tiles at 9.165 mW each
Power on the workload            77.0 mW, 73.3 mW of it in the tiles
DRC                              0 markers outside the stock classes
================================ ==============================================

The project's own checks on the final netlists and the two whole runs:

========================= =====================================================
Check                     Result
========================= =====================================================
``make scan-shift``       PASS: tile 4 chains, 3,359 cells; top 10 chains,
                          27,827 cells (13,436 shifts)
``make four-state-final`` PASS at both levels
``make flat-timing``      PASS: setup +5.76 ps at SS, hold +14.94 ps at FF,
                          both modes
``make clock-skew``       tiles' boundary registers' mean arrival 367.8 to
                          379.6 ps at SS (11.8 ps, against 47.3 ps in run
                          39), 232.9 to 242.6 ps at FF; the top's boundary
                          registers 0.4 ps before the tiles' at SS, 13.4 ps
                          at FF
``make ir-maps``          PASS: VDD 2.34%, VSS 2.69% at 1.25 times the
                          workload, tile and top together, against 3%
``make check-final``      77 items, none failed: tile 54.0% at the
                          floorplan, 57.5% placed, 1.504:1, pins, chains;
                          top tiles, channels, pins, layers, chains; SLVT
                          0.2% at both levels
========================= =====================================================
