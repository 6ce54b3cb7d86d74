.. ============================================================================
.. integration.rst -- integration notes for trigger_top
.. ============================================================================

================================================================
Runt and Metastable-Level Trigger: Integration Notes
================================================================

1. Design
=========

``trigger_top`` is the runt and metastable-level trigger of an eight-channel
serial-data oscilloscope ASIC, hardened in ASAP7 for a 1.0 GHz sample clock.
It takes ten 12-bit samples per cycle from each of eight ADC channels and
sends a 64-bit trigger record to the timebase block 11 cycles after the
triggering sample. It is delivered as one hard block. Inside it, eight
instances of the hardened ``channel_tile`` stand in two rows of four around a
horizontal spine, which holds the top's own logic, its clock trunk and the
register bridge.

The block has two clocks (``clk`` at 1.0 GHz and the asynchronous register
clock ``reg_clk`` at 100 MHz), one supply pair (VDD and VSS), and two timed
modes, ``func`` and ``shift``. Its function, ports and registers are defined in
the specification (*Runt and Metastable-Level Trigger: Specification*) and the
interface definition (*Trigger Interface: Ports and Registers*). These notes
give what the chip needs to place, feed, clock, reset, access and test the
block.

The tile's whole sign-off runs ended in SIGNOFF PASS (runs 70 and 73), and so
did the top's (run 76). In the first pass of the release build the top's ECO
stage left an inverter of the register broadcast at 333.9 ps, over the slew
limit of 320 ps, because it sized only buffers (run 72). The ECO stage now
sizes inverters as well, and it mended that pin (run 74). The project's own
checks after runs 73 and 76 passed: the floorplan and scan targets (``make
check-final``), the scan shift and four-state simulations, flat timing and
the IR maps. Their figures are given in sections 3.3, 4.2 and 7, and section
9 lists what is open or was not checked. Runs are numbered as in the run
table (*Implementation runs*).

The main figures of the routed block are given in the following table.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
Die                             532.062 um by 199.800 um (run 72)
Cells of the top's own          8,913 placed, 1,052.5 um² (run 74)
Cells of each tile              50,544 placed, 5,811.1 um² (run 69)
Power on the workload           77.0 mW at TT, 73.3 mW of it in the tiles
                                (run 76)
Setup slack at SS, ``func``     +50.1 ps (``scan_out[3]``, run 76)
Hold slack, worst corner        +13.5 ps at FF (run 76)
Routing layers                  signals on M2 to M7, M8 and M9 power only
=============================== ===============================================

2. Placement and pins
=====================

2.1 Outline and orientation
---------------------------

The die is a rectangle with its core 1.08 um inside each edge. It must be
placed in orientation R0, because its top-level power straps are drawn under
a fixed bump plan (section 3.2). The chip's VDD bump array must then have a
bump at 25 um, 25 um from the block's origin, and its VSS array one at 50 um,
50 um. The block uses every layer from M1 to M9, so the chip routes nothing
over it.

The sample buses leave the south edge straight into the ADC interface, which
must be adjacent to that edge, since the top budgets only 400 ps outside the
block for them. The trigger record leaves the east edge, whose 500 ps output
budget allows the timebase to lie across the die. The register and test
ports are on the west edge.

2.2 Pins by side
----------------

Every port is on the die boundary. The pins are listed by side in the
following table, with positions from the routed top (run 74).

========= ===== ===================================== ==========================
Side      Layer Ports, in order                       Position
========= ===== ===================================== ==========================
South     M7    ``adc0_data`` to ``adc7_data``, 960   under the tile columns, x
                pins                                  8.0 to 124.4, 140.9 to
                                                      257.3, 273.7 to 390.2 and
                                                      406.6 to 523.0 um
South     M5    ``clk``, ``rst_n``                    central channel, x 265.5
                                                      and 266.5 um
West      M4    ``reg_clk``, ``reg_rst_n``,           at the spine, y 92.3
                ``reg_req``, ``reg_we``,              (``reg_clk``) to 107.5 um
                ``reg_addr``, ``reg_wdata``,          (``scan_out[9]``), 0.144 um
                ``reg_ack``, ``reg_rdata``,           apart
                ``scan_en``, ``test_mode``,
                ``scan_in``, ``scan_out``, 107 pins
East      M4    ``trig_valid``, ``trig_record``,      at the spine, y 95.3 to
                65 pins                               104.5 um, 0.144 um apart
North     --    none                                  --
========= ===== ===================================== ==========================

The sample pins follow the ADC interface's lane-major order. Each tile column
takes 24 pins per lane, 0.128 um apart (two M7 tracks), directly under that
lane's sample pins of the lower tile: first the twelve bits of the lower
tile's channel (4 to 7), then the twelve of the upper tile's (0 to 3). Lane 0
is at the west end of each column. Each sample port drives one wire of 90 to
109 um north to one ``BUFx2_ASAP7_75t_L`` in the spine, and nothing else
(run 50). The plan puts these wires on M7, but the router chooses the layer,
and a count on the routed top's DEF (run 74) found 155 of the 960 running
mainly on M3 or M5.

The top is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. The Liberty limits hold inside the block at 320 ps of
slew and 23.04 fF of load, and the chip's drivers must keep to them at the
pins.

3. Power
========

3.1 Hookup
----------

The block has one voltage domain with the nets VDD and VSS, and no power
switch, level shifter or second supply. Bumps are its only feed: it has no
supply pins on its edges, and the chip must not connect to its grid except
through the bumps of section 3.2. Inside, M9 (vertical) and M8 (horizontal)
straps under the bumps feed M7 straps in the gaps between the sample buses,
which feed the tiles' M6 power pins and the spine's M6 and M5 straps. The
timing corners run the supply from 0.63 V (SS) to 0.77 V (FF).

On the workload (all eight channels at full scale on a 2.5 Gb/s PRBS with
noise) the block takes 77.0 mW at TT, of which each tile takes 9.165 mW and
the top's own logic 3.7 mW (run 76). That is about 110 mA at 0.70 V. The top's
analysis carries each tile at its figure of run 48, and the tile's own runs 70
and 73 give 9.088 mW.

3.2 Bump plan
-------------

Each rail has its own square bump grid of 50 um pitch over the whole die,
with 16 um pads, and the VSS grid is offset by 25 um in x and in y. A bump is
placed wherever its whole pad lies on the die, which gives the counts in the
following table (``make power-sources`` on the routed top).

====== ================ ============= ====== ================================
Rail   First bump (um)  Pitch (um)    Bumps  Straps under each pad
====== ================ ============= ====== ================================
VDD    25, 25           50 by 50      40     four on M9 and four on M8,
                                             1.6 um wide, 2 um and 6 um
                                             each side of the pad centre
VSS    50, 50           50 by 50      30     the same
====== ================ ============= ====== ================================

VDD bumps stand in ten columns (x 25 to 475 um) and four rows (y 25 to
175 um), VSS bumps in ten columns (x 50 to 500 um) and three rows (y 50 to
150 um). The sign-off IR analysis feeds each rail at the points of its M9
straps under the pads (480 VDD and 360 VSS points, three on each strap, run
76), so a bump that moves or is missing invalidates the IR figures of section
3.3. The lowest M8 straps lie at y 19 um (VDD) and 44 um (VSS), so the strip
along the south edge, where the sample ports enter, is fed through the lower
layers.

3.3 IR drop
-----------

The limit is a static drop of 3% per rail at 1.25 times the workload power,
for the tile and the top together. Static drop scales with current, so the
levels share 2.4% at the workload's own power. The shares, and how they are
derived, are in the specification, section 9.5. The tile takes 0.6% from its
M6 pins to its cells, and the top 1.8% from the bumps to the tile pins.

The drops of the two levels add, because a tile's cells see the top's drop at
the tile's M6 pins plus the tile's own drop behind them. The sign-off run of
each level gives its worst drop: the tile's from ideal supplies at its M6
pins, the top's from the bump feed points with each tile drawing its
9.165 mW. ``make ir-maps`` adds the two worst drops at 1.25 times the load.
Since the two worst points need not lie at the same place, the sum is an upper
bound.

The drops of the last whole runs are given below, as a share of the 0.70 V
supply of the TT power corner.

============ ===== =============== ============ ============ ==============
Level        Rail  At the workload  Share        At 1.25x     Run
============ ===== =============== ============ ============ ==============
Tile         VDD   2.93 mV, 0.42%  0.6%         0.52%        70 and 73
Tile         VSS   2.69 mV, 0.38%  0.6%         0.48%        70 and 73
Top          VDD   9.14 mV, 1.31%  1.8%         1.63%        76
Top          VSS   7.71 mV, 1.10%  1.8%         1.38%        76
Both         VDD   --              --           2.15% of 3%  73 and 76
Both         VSS   --              --           1.86% of 3%  73 and 76
============ ===== =============== ============ ============ ==============

The top's worst VDD drop lies at the east end of the spine, among the trigger
record's output registers, at (528.7 um, 99.1 um). Its worst VSS drop lies at
the supply node of ``u_tile6``, at (332.4 um, 47.1 um) (run 76). VDD keeps
about 0.5% of the top's share and VSS 0.7%.

The whole-die maps (``runs/ir_die_VDD.svg`` and ``runs/ir_die_VSS.svg``)
are those of the later pass (``make ir-maps`` after runs 79 and 82, see
section 9); they combine the two levels point by
point. Each point of the tile's drop is placed on the die through its
instance's origin and orientation in the top's DEF, and the top's drop at
that instance's supply node is added to it. Outside the tiles the top's own
points are drawn. The maps show the worst summed drop in each square micron
at 1.25 times the workload, from 0 to the whole 3% limit, with the tile
outlines, the rail's bumps and the worst point. Their worst points are given
in the following table, for the release build (runs 73 and 76) and for the
later pass whose maps are committed (runs 79 and 82).

===== ========= ================= ======================== ===========================
Rail  Build     Worst at 1.25x    Place (um)               Sum of the levels' worsts
===== ========= ================= ======================== ===========================
VDD   release   11.42 mV, 1.631%  528.7, 99.1 (the top)    2.154%
VSS   release   13.00 mV, 1.857%  332.6, 85.3 (u_tile6)    1.857%
VDD   later     11.72 mV, 1.674%  208.6, 100.2 (the top)   2.106%
VSS   later     12.50 mV, 1.786%  331.8, 83.7 (u_tile6)    1.786%
===== ========= ================= ======================== ===========================

The top's analysis gives each tile one supply node, so a tile's cells all
see the same top drop in the maps. On VDD the maps' worst lies below the sum
of the worsts. On VSS it equals the sum, because the top's worst VSS drop is
at the supply node of ``u_tile6``. The sum stays the figure that is judged
against 3%.

4. Clocks
=========

4.1 Clock insertion
-------------------

``clk`` enters on the south edge in the central channel and drives one root
buffer in the middle of the spine. A balanced trunk takes it from there to the
eight tile clock pins, all at the same trunk distance, and a second branch
with delay buffers takes it to the top's own registers. The top's registers
are balanced at SS to the tile pins' arrival plus the tile's internal
insertion, from the routed tile's clock report (216.0 ps at SS, run 69), so
that the tiles' timing models and the top's registers agree. ``reg_clk`` has
its own small tree at the west end. Both clock ports are ideal inputs to the
block: the chip's clock tree ends at them.

The mean clock arrival at the registers, from the clock port, is given in the
following table (sign-off runs 73 and 76).

========================================= ========= ========= =========
Clock and registers                       SS (ps)   TT (ps)   FF (ps)
========================================= ========= ========= =========
``clk``, the top's registers              369.7     275.7     221.9
``reg_clk``, the top's registers          102.3     77.3      63.2
``clk`` from a tile pin, the tile's own   216.3     160.3     128.9
========================================= ========= ========= =========

The top's port budgets count from its own registers' clock, not from the clock
port: every input and output delay refers to the clock pin of the register
nearest the mean arrival. A source or sink outside the block must therefore
be clocked as late as the table gives for the top's registers, at each
corner, to see the budgets of the interface definition, section 1.1. The
ADC interface registers that launch the samples are the critical case.

4.2 Skew at the ports
---------------------

Skew at the ports is the largest distance of a port register's clock arrival
from the mean over those registers. It is given per corner in the following
table, against the sign-off limit (runs 73 and 76).

===================== ========= ========= ========= ========= ============
Clock                 Port      SS (ps)   TT (ps)   FF (ps)   Limit (ps)
                      registers
===================== ========= ========= ========= ========= ============
Top, ``clk``          66        15.4      13.1      11.7      50
Top, ``reg_clk``      84        2.7       2.8       3.0       500
Tile, ``clk``         245       8.3       7.4       6.9       50
===================== ========= ========= ========= ========= ============

``make clock-skew`` on the same runs measured the balance between the levels.
The eight tiles' boundary registers arrive at 376.7 to 390.3 ps at SS and
241.2 to 253.6 ps at FF, as means per tile. The top's own boundary registers
arrive 16.8 ps before the tiles' at SS and 27.8 ps before them at FF, since
the balance is made at SS only. Flat timing of the top with every tile (``make
flat-timing``) meets setup by 37.11 ps at SS and hold by 15.52 ps at FF in
both modes.

5. Reset
========

5.1 Reset of the ``clk`` domain
-------------------------------

Every register has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. Both clocks must therefore run while
their reset is asserted. ``rst_n`` is asynchronous at the pin and passes a
two-flop synchronizer and a distribution register, which drives the tiles'
resets. Assertion and release both take effect a fixed number of ``clk``
cycles after the pin. At present the tiles leave reset three cycles after the
first edge at which ``rst_n`` is sampled high, and samples are accepted from
that cycle on. The specification, section 6.1, gives the latency that holds.

A reset must span at least one rising edge of its clock to be seen. The
specification states no longer minimum, and the tile bench applies resets of
one cycle in traffic. A reset of ``clk`` alone clears the histograms,
levels, configuration registers of the tiles and the top, the timestamp and
the bridge's ``clk`` side. The behaviour of the ports during and after it is
given in the following table.

================================ ============================ ============================
Port                             During the reset             After the reset
================================ ============================ ============================
``adc0_data`` to ``adc7_data``   samples are not accepted,    samples are accepted from
                                 and samples in flight are    the first cycle after the
                                 discarded                    release latency
``trig_valid``, ``trig_record``  0 from the cycle in which    records resume with the
                                 the assertion reaches the    first qualifying event, and
                                 record stage                 timestamps count from 0 at
                                                              the first accepted cycle
``reg_req`` and its data         a request waits without      the request is served once
                                 ``reg_ack``                  the bridge has settled for
                                                              64 ``clk`` cycles, and
                                                              registers read their reset
                                                              values
``reg_ack``, ``reg_rdata``       0 for the waiting request    as for any access
================================ ============================ ============================

No record is made after a reset until ``CONTROL.arm`` of the top is set
(interface definition, section 3.3), so the chip must configure and arm the
block after every ``clk`` reset.

5.2 Reset of the ``reg_clk`` domain
-----------------------------------

``reg_rst_n`` passes its own two-flop synchronizer in the ``reg_clk`` domain
and resets only the bridge's ``reg_clk`` side. While it is asserted,
``reg_ack`` and ``reg_rdata`` are 0. An access in flight is abandoned, and a
write that has already reached the ``clk`` side completes there. Trigger
records and configuration are unaffected. After the release, the bridge serves
a new request once its synchronized acknowledge is low (specification,
section 6.2).

The two resets are independent and may be applied in any order. At power-up
both are held low with both clocks running, ``scan_en`` and ``test_mode`` at 0.

5.3 Test mode
-------------

With ``test_mode`` at 1, both resets bypass their synchronizers and act
directly from their pins (specification, section 6.3). ``test_mode`` must be
0 in functional operation and 1 during scan shift.

6. Register access
==================

The chip reaches every register through the register port on ``reg_clk``,
with a 16-bit address and 32-bit data. The port uses a four-phase request and
acknowledge handshake, defined in the interface definition, section 1.4. The
host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from raising
``reg_req`` until it sees ``reg_ack``, and raises no new request until
``reg_ack`` has fallen. Each access crosses to ``clk`` and back in the block,
and takes 10 ``reg_clk`` cycles, about 100 ns (specification, section 5.1).
These figures need ``clk`` to run at least five times as fast as ``reg_clk``.

The top's registers lie at 0x0000 to 0x00FF, and those of the tile of channel
k at 0x0100·(k+1) to 0x0100·(k+1) + 0xFF. Every address answers, and an
address without a register reads 0. The register tables are in the interface
definition, sections 3.2 (tile) and 3.3 (top), and the outcome where two
requests meet on one register is in its section 4. The port is timed at 4.5 ns
of input and output delay on ``reg_clk`` in mode ``func``.

7. Scan
=======

Every flip-flop is a scan flip-flop, and the block has ten chains, one per
``scan_in`` and ``scan_out`` bit. Chains 0 to 8 shift on ``clk`` and chain 9 on
``reg_clk``. The chains are given in the following table, with their lengths
in the final netlists of runs 69 and 74 as ``make check-final`` traced them
after runs 73 and 76. The chain listing is a hand-off view (``make
scan-chains``), with every cell's chain, position counted from scan-out,
instance and cell.

======= ============ ================================================ ========
Chain   Clock        Contents                                         Cells
======= ============ ================================================ ========
0 to 7  ``clk``      chain k runs through the four chains of tile k   3,488
                     in series (872 cells each)                       each
8       ``clk``      the top's own ``clk`` registers                  869
9       ``reg_clk``  the top's own ``reg_clk`` registers              87
======= ============ ================================================ ========

The 28,860 cells shift at 100 MHz on both clocks (mode ``shift``), with
``scan_en`` and ``test_mode`` held at 1 and both resets held high. Every scan
port has 40% of the shift period (4 ns) as its input or output delay. In mode
``func`` the scan ports keep 400 ps on ``clk`` and 4 ns on ``reg_clk``, and
``scan_en`` and ``test_mode`` are held at 0. No chain ends on a synchronizer's
first stage. ``scan_out`` is not defined in functional operation.

``make scan-shift`` after runs 73 and 76 shifted three patterns through every
chain of the final netlists (13,952 shifts at the top, 3,488 in the tile)
without a miscompare. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is
timed in neither mode, and no test patterns beyond the shift patterns have
been made.

8. Views and corners
====================

The hand-off is built by ``make handoff`` from the routed databases, and its
files are copied into ``build/handoff/`` only once the checks of the views
pass. The views are given in the following table.

============== ================================ ================================
View           ``channel_tile``                 ``trigger_top``
============== ================================ ================================
GDS            final layout                     final layout, the tiles merged
LEF            abstract, M1 to M6 obstructed    abstract, M1 to M8 obstructed,
                                                VDD and VSS pins on M9 at the
                                                bump sites
Liberty        SS, TT and FF, mode ``func``     SS, TT and FF, mode ``func``,
                                                the tile's models as macros
Netlist        final netlist                    final netlist
SPEF           one extraction                   one extraction
SDC            modes ``func`` and ``shift``     modes ``func`` and ``shift``
Scan chains    listing of 4 chains              listing of 10 chains
============== ================================ ================================

The timing models are written from the routed blocks with their extracted
parasitics, one corner per session, from the ``func`` constraints with a
25 ps input transition and no driving cell, so that no driver's delay is
folded into the arcs. The models fold each block's clock insertion into their
arcs. Shift timing is given by the netlist, SPEF and ``shift`` constraints
only.

Each model is compared with the netlist and SPEF it came from, at every
corner, by slack at every port under one probe (25 ps input transition, ports
at zero delay, outputs at the SDC load). The tolerance is 2 ps, a quarter of
the hold uncertainty. On the release build (``make handoff`` on the
databases of runs 69 and 74) the models of both levels stayed within it at
every port and corner, the tile's within 0.47 ps (``event_valid[5]``, clock
to output, late, at 4 fF) and the top's within 1.55 ps (``scan_out[5]`` at
SS, at 5 fF). The tile's models pass because its output buffers now stand at
their pins, so the wire to each port lies inside the characterised arc. Two
things are not judged, since the models cannot carry them: the early
clock-to-output arrival, for which a model is optimistic for hold by up to
16.5 ps on the tile and 251.3 ps on the top's ``reg_rdata`` (both at SS), and
loads well above the SDC's, since the models leave out the resistance of the
wire to each port. Each abstract's pins are compared with the database, the
GDS labels and the floorplan's pin plan, with no mismatch at either level.

The corners are given in the following table. Every corner uses the kit's
NLDM libraries, LVT with SLVT at 0.6% of the tile's cells and 0.2% of the
top's (flow reports of runs 69 and 74), and one set of extraction rules serves
every corner.

======= ========= ============= ===============================================
Corner  Supply    Temperature   Used for
======= ========= ============= ===============================================
SS      0.63 V    100 C         setup and hold, tile model
TT      0.70 V    25 C          setup and hold, power, static IR drop, clock
                                slew, tile model
FF      0.77 V    0 C           setup and hold, tile model
======= ========= ============= ===============================================

9. Open and unchecked items
===========================

The following items are not signed off or were not checked:

* The figures of these notes are those of the release build (runs 69 to
  77), which was stopped in the top's ECO stage and built again from that
  stage after commit 3178883, except where an item names a later run.
  Later uninterrupted passes of ``make signoff`` from clean clones (runs
  78 to 83, 93 to 106 and 108 to 113) gave SIGNOFF PASS at both levels
  (the second of runs 93 to 106 aside, which failed on the top's slew);
  their figures were compared with these notes only where the next items
  say. Builds before commit 83e53a1 did not repeat each other exactly,
  since synthesis numbered the nets differently in each run; from it on,
  synthesis gives one netlist for the same files, and a second build of
  the tile repeated the first (record *repeatable synthesis and make
  signoff from a clean clone*).
* The hold margin of the sample inputs at the top depends on the balance
  of the top's clock trunk between the tiles' columns, which the router's
  choice of layers changes from build to build. The worst sample hold
  slack at FF was +13.5 ps in the release build (run 76) and +1.3 ps in
  the later pass (run 82, ``adc6_data[32]`` into ``u_tile6``, with the two
  eastern columns clocked 14 to 38 ps after the western ones). The top's
  ECO stage now mends hold to 20 ps in place of 5 ps (commit 469ee95), and
  the build of runs 108 to 113 reads +19.3 ps of hold at FF at the top
  (run 112), and flat timing +28.68 ps on the sample inputs at FF in mode
  ``func`` (``adc7_data[59]`` into ``u_tile7``) and +32.26 ps in ``shift``
  (``make flat-timing`` after run 112).
  An integrator who rebuilds the top should still check it.
* The top's worst slew at SS is 300.4 ps at ``place3190/Y``, 19.6 ps under
  the limit of 320 ps (run 112; 307.0 ps in run 106, 316.7 ps in run 97).
* The timing models carry only the late clock-to-output arrival, so they are
  optimistic for hold (section 8).
* The DRC deck ran on a sample of windows: 216 of 1,080 at the top (run 76)
  and 36 of 117 in the tile (runs 70 and 73). The kit has no antenna rules, so
  antennas are not checked.
* IR drop is static only, at TT, with activity from a simulation without cell
  delays, so glitch power is left out. Dynamic drop and electromigration are
  not analysed. The top carries each tile as 9.165 mW at its pins, the tile's
  figure of run 48 against 9.088 mW in runs 70 and 73, which is an estimate.
* One set of extraction rules serves all corners, so wire capacitance is the
  same at SS and FF.
* Clock-domain crossings are searched in mode ``func`` only.
* Capture in test mode is not timed, and no test patterns are made.
* The specification gives no minimum reset length.
* After a step of the signal levels, runts are still marked until lock is
  lost. The tile bench's level step counts 11 (runs 70 and 73), and the
  reference model gives 11 with PRBS7 and 8 codes of noise, where its test
  stays in as a strict expected failure.
