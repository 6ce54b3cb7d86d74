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

These notes describe the build of commit a5dd1c8 (runs 137 to 149). The tile's
stages ran at commit ed0588c, whose tile inputs are the same, and the top's
ran from its floorplan at a5dd1c8 (run 148). The block is not signed off. The
sign-off of each level ends in SIGNOFF OPEN (runs 142 and 149), because each
die exceeds its die area goal, and both goals are listed in
``signoff/pending``. No release run (``signoff run --release``) was made, and
the hand-off views were not built again (section 8). The project's own checks
on the same build passed: the floorplan, scan and port buffer targets (``make
check-final``), the scan shift and four-state simulations, flat timing and the
IR maps. Their figures are given in sections 3.3, 4.2 and 7, and section 9
lists what is open or was not checked. Runs are numbered as in the run table
(*Implementation runs*).

The main figures of the routed block are given in the following table.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
Die                             547.614 um by 206.550 um (run 148)
Cells of the top's own          9,616 placed, 1,111.1 um² (run 149)
Cells of each tile              50,756 placed, 5,988.3 um² (run 142)
Power on the workload           76.2 mW at TT, 72.2 mW of it in the tiles
                                (run 149)
Setup slack at SS, ``func``     +27.7 ps (``scan_out[7]``, run 149)
Hold slack, worst corner        +19.9 ps at FF (run 149)
Routing layers                  signals on M2 to M7, M8 and M9 power only
=============================== ===============================================

2. Placement and pins
=====================

2.1 Outline and orientation
---------------------------

The die is a rectangle with its core 1.08 um inside each edge. It must be
placed in orientation R0, because its top-level power straps are drawn under
a fixed bump plan (section 3.2). The chip's VDD bump array must then have a
bump at 11.307 um, 15.775 um from the block's origin, and its VSS array one
at 36.307 um, 40.775 um. The block uses every layer from M1 to M9, so the
chip routes nothing over it.

The sample buses leave the south edge straight into the ADC interface, which
must be adjacent to that edge, since the top budgets only 400 ps outside the
block for them. The trigger record leaves the east edge, whose 500 ps output
budget allows the timebase to lie across the die. The register and test
ports are on the west edge.

2.2 Pins by side
----------------

Every port is on the die boundary. The pins are listed by side in the
following table, with their positions on the routed top of run 148. The
abstract's check of the pins (section 8.2) last ran on release 1.0.1 (run
118).

========= ===== ===================================== ==========================
Side      Layer Ports, in order                       Position
========= ===== ===================================== ==========================
South     M7    ``adc0_data`` to ``adc7_data``, 960   under the tile columns, x
                pins                                  8.2 to 128.1, 145.0 to
                                                      264.9, 281.7 to 401.6 and
                                                      418.4 to 538.4 um
South     M5    ``clk``, ``rst_n``                    central channel, x 273.3
                                                      and 274.3 um
West      M4    ``reg_clk``, ``reg_rst_n``,           at the spine, y 95.8
                ``reg_req``, ``reg_we``,              (``reg_clk``) to 111.0 um
                ``reg_addr``, ``reg_wdata``,          (``scan_out[9]``), 0.144 um
                ``reg_ack``, ``reg_rdata``,           apart
                ``scan_en``, ``test_mode``,
                ``scan_in``, ``scan_out``, 107 pins
East      M4    ``trig_valid``, ``trig_record``,      at the spine, y 98.8 to
                65 pins                               108.0 um, 0.144 um apart
North     --    none                                  --
========= ===== ===================================== ==========================

The sample pins follow the ADC interface's lane-major order. Each tile column
takes 24 pins per lane, 0.128 um apart (two M7 tracks), directly under that
lane's sample pins of the lower tile: first the twelve bits of the lower
tile's channel (4 to 7), then the twelve of the upper tile's (0 to 3). Lane 0
is at the west end of each column. Each sample port drives one wire of 90 to
109 um north to one ``BUFx2_ASAP7_75t_L`` in the spine, and nothing else
(run 50). The plan puts these wires on M7, but the router chooses the layer.
On the routed top of release 1.0.1 (run 118, ``make sample-net-layers``) 769
of the 960 run mainly on M7, and 191 mainly on M3 (87) or M5 (104). Those are
the nets of lanes 0 and 9 of every tile column, the 24 pins at each end of
each column's pin group. From the port to the tile pin they take up to
123.4 ps at SS, without derate, against up to 95.7 ps on M7 (specification,
section 9.4). The layers of the routed top of run 148 were not measured.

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
which feed the tiles' M6 power pins and the spine's M6 and M5 straps. An M7
strap pair, with an M5 pair under it, also stands at each end of the spine
(x 4.444 um and 542.659 um), where the register bridge and the trigger
record's registers sit. The timing corners run the supply from 0.63 V (SS)
to 0.77 V (FF).

The workload runs all eight channels at full scale on a 2.5 Gb/s PRBS with
noise. Sign-off takes the power of each level, and the static IR drop that
rests on it, over the steady traffic of its workload run, from the times
``steady_from_ns`` to ``steady_to_ns`` that the run prints. For the tile this
is from 120 cycles after its clear to the freeze (289 to 1,669 ns of its
1,945 ns run), and for the top from the arm with every tile locked to the
clear of tile 0 (1,068 to 1,678 ns of 7,361 ns). Over the window the routed
tile takes 9.021 mW at TT and drops 0.445% on its worse rail (runs 140 and
142), against 8.876 mW and 0.435% over the whole run (run 141).

Over its window the block takes 76.2 mW at TT, of which each tile takes
9.021 mW and the top's own logic 4.1 mW (run 149). That is about 109 mA at
0.70 V. The top's analysis carries each tile at the power of the tile's own
sign-off run of the same build (run 142).

3.2 Bump plan
-------------

The bumps stand on a lattice of 25 um pitch, centred on the die, with as many
points on each axis as fit with whole 16 um pads. VDD takes the even points
of both axes and VSS the odd ones, so each rail has its own square grid of
50 um pitch. On the die of 547.614 um by 206.550 um the lattice has 22
columns (x 11.307 to 536.307 um) and 8 rows (y 15.775 to 190.775 um), which
give the bumps of the following table (``scripts/bumps.py table``).

====== ================ ============= ====== ================================
Rail   First bump (um)  Pitch (um)    Bumps  Straps under each pad
====== ================ ============= ====== ================================
VDD    11.307, 15.775   50 by 50      44     four on M9 and four on M8,
                                             1.6 um wide, 2 um and 6 um
                                             each side of the pad centre
VSS    36.307, 40.775   50 by 50      44     the same
====== ================ ============= ====== ================================

VDD bumps stand in 11 columns (x 11.307 to 511.307 um) and four rows
(y 15.775 to 165.775 um), VSS bumps in 11 columns (x 36.307 to 536.307 um)
and four rows (y 40.775 to 190.775 um). The sign-off IR analysis feeds each
rail at the points of its M9 straps under the pads (528 VDD and 528 VSS
points, three on each strap, in ``signoff/trigger_top.power.toml``), so a
bump that moves or is missing invalidates the IR figures of section 3.3. The
lowest M8 straps of the top's floorplan (commit 48149bb) lie at y 9.775 um
(VDD) and 34.775 um (VSS), so the strip along the south edge, where the
sample ports enter, is fed through the lower layers.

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
pins, the top's from the bump feed points with each tile drawing the power
of the tile's own run. ``make ir-maps`` adds the two worst drops at 1.25
times the load. Since the two worst points need not lie at the same place,
the sum is an upper bound, and it is the figure judged against 3%.

The drops are given below, as a share of the 0.70 V supply of the TT power
corner.

============ ===== =============== ============ ============ ==============
Level        Rail  At the workload  Share        At 1.25x     Run
============ ===== =============== ============ ============ ==============
Tile         VDD   2.64 mV, 0.38%  0.6%         0.47%        142
Tile         VSS   3.11 mV, 0.44%  0.6%         0.56%        142
Top          VDD   5.33 mV, 0.76%  1.8%         0.95%        149
Top          VSS   6.10 mV, 0.87%  1.8%         1.09%        149
Both         VDD   --              --           1.42% of 3%  142 and 149
Both         VSS   --              --           1.64% of 3%  142 and 149
============ ===== =============== ============ ============ ==============

The top's worst VDD drop lies at the supply node of ``u_tile2``, at
(342.1 um, 159.3 um), and its worst VSS drop at that of ``u_tile5``, at
(205.4 um, 47.9 um) (run 149). VDD keeps about 1.0% of the top's share and
VSS 0.9%.

The whole-die maps (``runs/ir_die_VDD.svg`` and ``runs/ir_die_VSS.svg``,
``make ir-maps`` after runs 142 and 149) combine the two levels point by
point. Each point of the tile's drop is placed on the die through its
instance's origin and orientation in the top's DEF, and the top's drop at
that instance's supply node is added to it. Outside the tiles the top's own
points are drawn. The maps show the worst summed drop in each square micron
at 1.25 times the workload, from 0 to the whole 3% limit, with the tile
outlines, the rail's bumps and the worst point. Both figures of each rail are
given in the following table.

===== =========================== =========================== ==========================
Rail  Worst point of the map      Place (um)                  Sum of the levels' worsts
===== =========================== =========================== ==========================
VDD   9.96 mV, 1.423%             341.0, 118.3 (``u_tile2``)  1.423%
VSS   11.51 mV, 1.645%            204.3, 88.8 (``u_tile5``)   1.645%
===== =========================== =========================== ==========================

The top's analysis gives each tile one supply node, so a tile's cells all
see the same top drop in the maps. On both rails the map's worst point
equals the sum, because the top's worst drops lie at the supply nodes of
``u_tile2`` (VDD) and ``u_tile5`` (VSS).

4. Clocks
=========

4.1 Clock insertion
-------------------

``clk`` enters on the south edge in the central channel and drives one root
buffer in the middle of the spine. A balanced trunk takes it from there to the
eight tile clock pins, all at the same trunk distance, and a second branch
with delay buffers takes it to the top's own registers. The top's registers
are balanced at SS to the tile pins' arrival plus the tile's internal
insertion, from the routed tile's clock report (214.5 ps at SS, run 137), so
that the tiles' timing models and the top's registers agree. ``reg_clk`` has
its own small tree at the west end. Both clock ports are ideal inputs to the
block: the chip's clock tree ends at them.

The mean clock arrival at the registers, from the clock port, is given in the
following table. The top's rows are from sign-off run 149, and the tile's row
is from the clock reports of the tile's views (run 137).

========================================= ========= ========= =========
Clock and registers                       SS (ps)   TT (ps)   FF (ps)
========================================= ========= ========= =========
``clk``, the top's registers              377.4     281.0     225.9
``reg_clk``, the top's registers          92.9      70.2      57.3
``clk`` from a tile pin, the tile's own   214.5     161.5     131.1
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
table, against the sign-off limit in mode ``func`` (runs 142 and 149).

===================== ========= ========= ========= ========= ============
Clock                 Port      SS (ps)   TT (ps)   FF (ps)   Limit (ps)
                      registers
===================== ========= ========= ========= ========= ============
Top, ``clk``          67        28.6      22.7      19.6      50
Top, ``reg_clk``      84        3.6       3.3       3.2       500
Tile, ``clk``         248       11.0      10.2      9.9       50
===================== ========= ========= ========= ========= ============

``make clock-skew`` after run 149 measured the balance between the levels. The
eight tiles' boundary registers arrive at 395.3 to 412.0 ps at SS and 255.0 to
270.3 ps at FF, as means per tile, rising column by column from west to east.
The top's own boundary registers arrive 26.7 ps before the tiles' at SS and
36.9 ps before them at FF, since the balance is made at SS only. Flat timing
of the top with every tile (``make flat-timing``) meets setup by 18.23 ps at
SS and hold by 3.35 ps at FF in both modes, the hold at the output
``trig_record[24]``.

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

``rst_n`` must stay low for at least two ``clk`` periods, because its
synchronizer's first stage has no reset and a shorter pulse can resolve as
high (specification, section 6). A reset of ``clk`` alone clears the
histograms, levels, configuration registers of the tiles and the top, the
timestamp and the bridge's ``clk`` side. The behaviour of the ports during and
after it is given in the following table.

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
and resets only the bridge's ``reg_clk`` side. It must stay low for at least
two ``reg_clk`` periods, for the same reason as ``rst_n``. With ``reg_rst_n``
first sampled low at ``reg_clk`` edge a, ``reg_ack`` and ``reg_rdata`` are 0
from cycle a + 2 until an access after the reset is acknowledged. An
acknowledge already crossing can still rise in cycles a and a + 1. An access
in flight is abandoned, and a write that has already reached the ``clk`` side
completes there. Trigger records and configuration are unaffected. After the
release, the bridge serves a new request once its synchronized acknowledge is
low (specification, section 6.2).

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
and for that crossing ``clk`` must run between five and thirty times as fast
as ``reg_clk``. With ``reg_req`` raised in ``reg_clk`` cycle r, ``reg_ack``
rises in cycle r + 4 when ``clk`` runs more than nine times as fast as
``reg_clk``, as the specified clocks do, and in r + 4 or r + 5 at ratios from
five to nine, so an access takes 10 or 11 ``reg_clk`` cycles. ``reg_ack``
falls four cycles after ``reg_req`` at every ratio (specification, section
5.1).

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
in the final netlists of runs 137 and 148 as ``make scan-shift`` traced them
after run 149. The chain listing is a hand-off view (``make
scan-chains``), with every cell's chain, position counted from scan-out,
instance and cell.

======= ============ ================================================ ========
Chain   Clock        Contents                                         Cells
======= ============ ================================================ ========
0 to 7  ``clk``      chain k runs through the four chains of tile k   3,682
                     in series (920 or 921 cells each)                each
8       ``clk``      the top's own ``clk`` registers                  869
9       ``reg_clk``  the top's own ``reg_clk`` registers              87
======= ============ ================================================ ========

The 30,412 cells shift at 100 MHz on both clocks (mode ``shift``), with
``scan_en`` and ``test_mode`` held at 1 and both resets held high. Every scan
port has 40% of the shift period (4 ns) as its input or output delay. In mode
``func`` the scan ports keep 400 ps on ``clk`` and 4 ns on ``reg_clk``, and
``scan_en`` and ``test_mode`` are held at 0. No chain ends on a synchronizer's
first stage. ``scan_out`` is not defined in functional operation.

``make scan-shift`` after run 149 shifted three patterns through every
chain of the final netlists (14,728 shifts at the top, 3,684 in the tile)
without a miscompare. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is
timed in neither mode, and no test patterns beyond the shift patterns have
been made.

8. Views and corners
====================

The hand-off is built by ``make handoff`` from the routed databases, and its
files are copied into ``build/handoff/`` only once the checks of the views
pass. It was last built for release 1.0.1 (runs 115 and 118), not for the
build of a5dd1c8. The views are given in the following table.

============== ================================ ================================
View           ``channel_tile``                 ``trigger_top``
============== ================================ ================================
GDS            final layout                     final layout, the tiles merged
LEF            abstract, M1 to M6 obstructed    abstract, M1 to M8 obstructed,
                                                VDD and VSS pins on M9 at the
                                                bump sites
Liberty, late  SS, TT and FF, mode ``func``     SS, TT and FF, mode ``func``,
                                                the tile's models as macros
Liberty, early SS, TT and FF, mode ``func``     SS, TT and FF, mode ``func``
Netlist        final netlist                    final netlist
SPEF           one extraction                   one extraction
SDC            modes ``func`` and ``shift``     modes ``func`` and ``shift``
Scan chains    listing of 4 chains              listing of 10 chains
============== ================================ ================================

8.1 Timing models
-----------------

Each level has two timing models per corner. The late model
(``LEVEL_CORNER.lib``) is written by OpenSTA's ``write_timing_model`` from
the routed block with its extracted parasitics, one corner per session, from
the ``func`` constraints with a 25 ps input transition and no driving cell,
so that no driver's delay is folded into the arcs. It holds the setup and
hold arcs of every input, the clock tree arcs, and the late clock-to-output
arrival of every output. The early model (``LEVEL_CORNER_early.lib``) is the
same library with each clock-to-output arc replaced by the earliest arrival
and its slew, measured in the same session at each load of the arc's table.
Both fold the block's clock insertion into their arcs, and neither carries a
derate. Shift timing is given by the netlist, SPEF and ``shift``
constraints only.

OpenSTA keeps one clock-to-output arc of a kind for each pin of a library
cell, so the early arrival cannot stand in the late model as a second
timing group. The two models must be loaded as a pair, the late one for max
paths and the early one for min paths:

.. code-block:: tcl

   read_liberty -corner SS -max trigger_top_SS.lib
   read_liberty -corner SS -min trigger_top_SS_early.lib

or, in a session with one corner, ``read_liberty -max`` and ``read_liberty
-min`` without ``-corner``. A tool that reads only the late model times the
outputs' hold at their late arrival, which is optimistic by the late minus
early difference in the table below.

The largest difference between the late and the early clock-to-output
delay of any output arc in each model is given in the following table
(release 1.0.1, runs 115 and 118).

========== ========== ========== ==========================================
Level      SS (ps)    TT (ps)    FF (ps)
========== ========== ========== ==========================================
Tile       17.97      12.39      8.85
Top        248.66     171.22     129.67
========== ========== ========== ==========================================

The top's largest differences are on ``reg_rdata`` (244 to 249 ps at SS),
whose latest path starts at the ``reg_clk`` reset synchronizer, which clears
the read-back, and whose earliest starts at the read-data register beside
the port (timing reports of release 1.0.1, run 119). ``reg_ack`` differs by
87.6 ps and the other outputs by 22 ps or less.

8.2 Model check
---------------

Each model pair is compared with the netlist and SPEF it came from, at every
corner, by slack at every port under one probe (25 ps input transition, ports
at zero delay). Outputs are loaded with the SDC's load (4 fF on the tile,
5 fF on the top) and with 10, 15, 17, 20 and 23.04 fF, the kit's capacitance
limit; the heaviest load on a tile output inside the top is 17 fF. The
tolerance is 2 ps, a quarter of the hold uncertainty. Setup and hold at every
input and the early clock to output at every load are judged, and the late
clock to output up to the load given below. ``make handoff`` on release
1.0.1 gave the worst differences of the following table, with no port
outside the tolerance at either level or any corner.

============================== ================= =================
Arc                            ``channel_tile``  ``trigger_top``
============================== ================= =================
Setup and hold at the inputs   0.00 ps           0.00 ps
Early clock to output, every   0.64 ps           0.71 ps
load to 23.04 fF
Late clock to output, judged   1.71 ps at 17 fF  1.41 ps at 5 fF
Late clock to output, beyond   2.27 ps at        5.02 ps at
the judged load (not judged)   23.04 fF          23.04 fF
============================== ================= =================

The early models hold the tolerance over the whole legal load range, from
the pin's own capacitance to 23.04 fF. The late models leave out the
resistance of the wire from the last cell to the port, so they hold it on
the tile up to 17 fF (1.98 ps at 20 fF) and on the top at its SDC load of
5 fF (2.05 to 2.41 ps at 10 fF on ``scan_out[5]``, whose wire is long). At
heavier loads a late model is optimistic for setup by the figures above.
``make handoff-cases`` shows the check failing a fast model with the slow
clock to output, a late-only model and an abstract with two pins swapped.
Each abstract's pins are compared with the database, the GDS labels and the
floorplan's pin plan, and release 1.0.1 showed no mismatch at either level.

8.3 Corners
-----------

The corners are given in the following table. Every corner uses the kit's
NLDM libraries, LVT with SLVT at 1.0% of the tile's cells and 0.1% of the
top's (``make check-final`` after run 149), and one set of extraction rules
serves every corner.

======= ========= ============= ===============================================
Corner  Supply    Temperature   Used for
======= ========= ============= ===============================================
SS      0.63 V    100 C         setup and hold, tile models
TT      0.70 V    25 C          setup and hold, power, static IR drop, clock
                                slew, tile models
FF      0.77 V    0 C           setup and hold, tile models
======= ========= ============= ===============================================

9. Open and unchecked items
===========================

The following items are not signed off or were not checked:

* The tile's die of 128.736 um by 86.940 um (11,192 um²) exceeds the die
  area goal of 10,600 um², and the tile's sign-off is SIGNOFF OPEN on that
  goal alone (run 142). The goal is listed in ``signoff/pending``.
* The top's die of 547.614 um by 206.550 um (113,110 um²) exceeds the die
  area goal of 107,800 um², since it grows with the tile's die. The top's
  sign-off is SIGNOFF OPEN on that goal and on the tile's open sign-off (run
  149). The goal is listed in ``signoff/pending``.
* ``make handoff``, ``make top-hold-models`` and ``make sample-net-layers``
  were not run on the build of a5dd1c8, so their figures in these notes are
  those of release 1.0.1 (runs 115 to 120).
* The top's sign-off reads only the tile's late models, since signoff reads
  each macro's Liberty with a plain ``read_liberty``, one file per corner.
  It therefore times the tiles' outputs at their late arrival for hold too.
  The top's flow reads the early models, and ``make top-hold-models`` on
  the routed top of release 1.0.1 read the same worst hold at FF with either
  (+20.03 ps, after run 119). Flat timing, which sees the tiles' netlists,
  reads +40.22 ps at FF on the paths from the tiles' outputs into the top
  (after run 149).
* The late arcs leave out the resistance of the wire to each output port,
  so they hold the tolerance only up to the loads of section 8.2.
* The sample nets of lanes 0 and 9 of every tile column run mainly on M3 or
  M5 and take up to 123.4 ps from the port to the tile pin at SS (release
  1.0.1, run 118), where the tile's input budget leaves the top 100 ps
  (specification, section 9.4). The tile's sample paths meet their budget
  with +223.1 ps at SS (run 142), and flat timing meets the sample paths
  with +165.8 ps of setup at SS and +35.3 ps of hold at FF (after run 149).
* The top's worst slew at SS is 316.5 ps at ``place3241/Y``, 3.5 ps under
  the limit of 320 ps, and its output path from ``u_tile7`` to
  ``scan_out[7]`` has +27.7 ps of setup at SS (run 149).
* The hold margin of the sample inputs at the top depends on the balance of
  the top's clock trunk between the tiles' columns, which the router's
  choice of layers changes from build to build (+1.3 ps at FF in run 82,
  +20.0 ps in run 149). An integrator who rebuilds the top should check it.
* The DRC deck ran on a sample of windows: 231 of 1,155 at the top (run 149)
  and 36 of 117 in the tile (run 142). The kit has no antenna rules, so
  antennas are not checked.
* IR drop is static only, at TT, with activity from a simulation without
  cell delays, so glitch power is left out. Dynamic drop and
  electromigration are not analysed.
* One set of extraction rules serves all corners, so wire capacitance is the
  same at SS and FF.
* Clock-domain crossings are searched in mode ``func`` only.
* Capture in test mode is not timed, and no test patterns are made.
* After a step of the signal levels, runts are still marked until lock is
  lost. The tile bench's level step counts 11 (run 142), and the reference
  model gives 11 with PRBS7 and 8 codes of noise, where its test stays in as
  a strict expected failure.
