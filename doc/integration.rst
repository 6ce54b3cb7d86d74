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

These notes describe the build of commit 1cb4619 (runs 150 to 156). Both
levels were built from a fresh clone by one uninterrupted ``make signoff``,
the tile's stages in run 150 and the top's in run 152 on the tile's views of
run 150. Two commits that change no stage input were taken into the clone
while it ran. One removed the die area goal rows from ``signoff/pending``, and
the other wrote the top's bump feed points for the new die. The sign-off of
each level ends in SIGNOFF PASS (runs 151 and 153), with the die area goals
of both levels met. The tile's sign-off was run again on the same layout with
the testbench of commit a9ad7a7 (run 154), which also catches the one mutant
of the limit converter that run 151 left alive. The release runs (``signoff
run --release``) of the tile and the top passed (runs 155 and 156). The hand-off
views were built again from the routed databases of runs 150 and 152, and
their checks passed (section 8). The project's own checks on the same build
passed: the floorplan, scan and port buffer targets (``make check-final``),
the scan shift and four-state simulations, flat timing, the clock skew
between the levels and the IR maps. Their figures are given in sections 3.3,
4.2 and 7, and section 9 lists what is open or was not checked. Runs are
numbered as in the run table (*Implementation runs*).

The main figures of the routed block are given in the following table.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
Die                             532.062 um by 202.230 um (run 152)
Cells of the top's own          9,208 placed, 1,079.4 um² (run 153)
Cells of each tile              47,944 placed, 5,649.7 um² (run 151)
Power on the workload           75.3 mW at TT, 71.5 mW of it in the tiles
                                (run 153)
Setup slack at SS, ``func``     +76.4 ps (``scan_out[7]``, run 153)
Hold slack, worst corner        +18.3 ps at FF (run 153)
Routing layers                  signals on M2 to M7, M8 and M9 power only
=============================== ===============================================

2. Placement and pins
=====================

2.1 Outline and orientation
---------------------------

The die is a rectangle with its core 1.08 um inside each edge. It must be
placed in orientation R0, because its top-level power straps are drawn under
a fixed bump plan (section 3.2). The chip's VDD bump array must then have a
bump at 16.031 um, 13.615 um from the block's origin, and its VSS array one
at 41.031 um, 38.615 um. The block uses every layer from M1 to M9, so the
chip routes nothing over it.

The sample buses leave the south edge straight into the ADC interface, which
must be adjacent to that edge, since the top budgets only 400 ps outside the
block for them. The trigger record leaves the east edge, whose 500 ps output
budget allows the timebase to lie across the die. The register and test
ports are on the west edge.

2.2 Pins by side
----------------

Every port is on the die boundary. The pins are listed by side in the
following table, with their positions on the routed top of run 152. The
abstract's check of the pins (section 8.2) passed on this build.

========= ===== ===================================== ==========================
Side      Layer Ports, in order                       Position
========= ===== ===================================== ==========================
South     M7    ``adc0_data`` to ``adc7_data``, 960   under the tile columns, x
                pins                                  8.0 to 124.4, 140.9 to
                                                      257.3, 273.7 to 390.2 and
                                                      406.6 to 523.0 um
South     M5    ``clk``, ``rst_n``                    central channel, x 265.5
                                                      and 266.5 um
West      M4    ``reg_clk``, ``reg_rst_n``,           at the spine, y 94.1
                ``reg_req``, ``reg_we``,              (``reg_clk``) to 109.4 um
                ``reg_addr``, ``reg_wdata``,          (``scan_out[9]``), 0.144 um
                ``reg_ack``, ``reg_rdata``,           apart
                ``scan_en``, ``test_mode``,
                ``scan_in``, ``scan_out``, 107 pins
East      M4    ``trig_valid``, ``trig_record``,      at the spine, y 97.2 to
                65 pins                               106.4 um, 0.144 um apart
North     --    none                                  --
========= ===== ===================================== ==========================

The sample pins follow the ADC interface's lane-major order. Each tile column
takes 24 pins per lane, 0.128 um apart (two M7 tracks), directly under that
lane's sample pins of the lower tile: first the twelve bits of the lower
tile's channel (4 to 7), then the twelve of the upper tile's (0 to 3). Lane 0
is at the west end of each column. Each sample port drives one wire north to
one ``BUFx2_ASAP7_75t_L`` in the spine, and nothing else (run 50). The routed
wires are 92 to 128 um long. The plan puts these wires on M7, but the router
chooses the layer. On the routed top of run 152 (``make sample-net-layers``)
770 of the 960 run mainly on M7, and 190 mainly on M3 (88) or M5 (102).
These are all the nets of lane 0 and all but two of lane 9, the 24 pins at
each end of each column's pin group. From the port to the tile pin they take
up to 130.1 ps at SS, without derate, against up to 99.0 ps on M7
(specification, section 9.4).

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
(x 4.348 um and 527.203 um), where the register bridge and the trigger
record's registers sit. The timing corners run the supply from 0.63 V (SS)
to 0.77 V (FF).

The workload runs all eight channels at full scale on a 2.5 Gb/s PRBS with
noise. Sign-off takes the power of each level, and the static IR drop that
rests on it, over the steady traffic of its workload run, from the times
``steady_from_ns`` to ``steady_to_ns`` that the run prints. For the tile this
is from 120 cycles after its clear to the freeze (289 to 1,669 ns of its
1,945 ns run), and for the top from the arm with every tile locked to the
clear of tile 0 (1,068 to 1,678 ns of 7,361 ns). Over the window the routed
tile takes 8.934 mW at TT and drops 0.355% on its worse rail (run 151).

Over its window the block takes 75.3 mW at TT, of which each tile takes
8.934 mW and the top's own logic 3.9 mW (run 153). That is about 108 mA at
0.70 V. The top's analysis carries each tile at the power of the tile's own
sign-off run of the same build (run 151).

3.2 Bump plan
-------------

The bumps stand on a lattice of 25 um pitch, centred on the die, with as many
points on each axis as fit with whole 16 um pads. VDD takes the even points
of both axes and VSS the odd ones, so each rail has its own square grid of
50 um pitch. On the die of 532.062 um by 202.230 um the lattice has 21
columns (x 16.031 to 516.031 um) and 8 rows (y 13.615 to 188.615 um), which
give the bumps of the following table (``scripts/bumps.py table``).

====== ================ ============= ====== ================================
Rail   First bump (um)  Pitch (um)    Bumps  Straps under each pad
====== ================ ============= ====== ================================
VDD    16.031, 13.615   50 by 50      44     four on M9 and four on M8,
                                             1.6 um wide, 2 um and 6 um
                                             each side of the pad centre
VSS    41.031, 38.615   50 by 50      40     the same
====== ================ ============= ====== ================================

VDD bumps stand in 11 columns (x 16.031 to 516.031 um) and four rows
(y 13.615 to 163.615 um), VSS bumps in 10 columns (x 41.031 to 491.031 um)
and four rows (y 38.615 to 188.615 um). The sign-off IR analysis feeds each
rail at the points of its M9 straps under the pads (528 VDD and 480 VSS
points, three on each strap, in ``signoff/trigger_top.power.toml``), so a
bump that moves or is missing invalidates the IR figures of section 3.3. The
lowest M8 straps of the top's floorplan (run 152) lie at y 7.615 um (VDD)
and 32.615 um (VSS), so the strip along the south edge, where the sample
ports enter, is fed through the lower layers.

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
Tile         VDD   2.49 mV, 0.36%  0.6%         0.44%        151
Tile         VSS   2.10 mV, 0.30%  0.6%         0.38%        151
Top          VDD   5.29 mV, 0.76%  1.8%         0.95%        153
Top          VSS   6.08 mV, 0.87%  1.8%         1.09%        153
Both         VDD   --              --           1.39% of 3%  151 and 153
Both         VSS   --              --           1.46% of 3%  151 and 153
============ ===== =============== ============ ============ ==============

The top's worst VDD drop lies at the supply node of ``u_tile1``, at
(199.6 um, 155.0 um), and its worst VSS drop at that of ``u_tile4``, at
(66.7 um, 49.0 um) (run 153). VDD keeps about 1.0% of the top's share and
VSS 0.9%.

The whole-die maps (``runs/ir_die_VDD.svg`` and ``runs/ir_die_VSS.svg``,
``make ir-maps`` after runs 151 and 153) combine the two levels point by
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
VDD   9.73 mV, 1.389%             199.7, 116.1 (``u_tile1``)  1.389%
VSS   10.23 mV, 1.461%            65.5, 85.1 (``u_tile4``)    1.461%
===== =========================== =========================== ==========================

The top's analysis gives each tile one supply node, so a tile's cells all
see the same top drop in the maps. On both rails the map's worst point
equals the sum, because the top's worst drops lie at the supply nodes of
``u_tile1`` (VDD) and ``u_tile4`` (VSS).

4. Clocks
=========

4.1 Clock insertion
-------------------

``clk`` enters on the south edge in the central channel and drives one root
buffer in the middle of the spine. A balanced trunk takes it from there to the
eight tile clock pins, all at the same trunk distance, and a second branch
with delay buffers takes it to the top's own registers. The top's registers
are balanced at SS to the tile pins' arrival plus the tile's internal
insertion, from the routed tile's clock report (227.7 ps at SS, run 150), so
that the tiles' timing models and the top's registers agree. ``reg_clk`` has
its own small tree at the west end. Both clock ports are ideal inputs to the
block: the chip's clock tree ends at them.

The mean clock arrival at the registers, from the clock port, is given in the
following table. The top's rows are from sign-off run 153, and the tile's row
is from the clock reports of the tile's views (run 150).

========================================= ========= ========= =========
Clock and registers                       SS (ps)   TT (ps)   FF (ps)
========================================= ========= ========= =========
``clk``, the top's registers              369.6     275.1     222.8
``reg_clk``, the top's registers          93.1      70.1      57.2
``clk`` from a tile pin, the tile's own   227.7     171.5     139.3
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
table, against the sign-off limit in mode ``func`` (runs 151 and 153).

===================== ========= ========= ========= ========= ============
Clock                 Port      SS (ps)   TT (ps)   FF (ps)   Limit (ps)
                      registers
===================== ========= ========= ========= ========= ============
Top, ``clk``          66        19.9      19.1      18.8      50
Top, ``reg_clk``      84        3.3       3.0       2.9       500
Tile, ``clk``         247       11.7      10.9      10.7      50
===================== ========= ========= ========= ========= ============

``make clock-skew`` after run 153 measured the balance between the levels. The
eight tiles' boundary registers arrive at 374.7 to 413.7 ps at SS and 235.1 to
269.0 ps at FF, as means per tile. They rise column by column from the west
to the third column, and the fourth column arrives 2.4 ps before the third at
SS. The top's own boundary registers arrive 26.4 ps before the tiles' at SS
and 30.7 ps before them at FF, since the balance is made at SS only. Flat
timing of the top with every tile (``make flat-timing``) meets setup by
31.77 ps at SS and hold by 9.16 ps at FF in both modes. The hold is that of a
scan link inside ``u_tile2``, the tile's own worst hold path (+9.2 ps at FF
in run 151).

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
in the final netlists of runs 150 and 152 as ``make scan-shift`` traced them
after run 153. The chain listing is a hand-off view (``make
scan-chains``), with every cell's chain, position counted from scan-out,
instance and cell.

======= ============ ================================================ ========
Chain   Clock        Contents                                         Cells
======= ============ ================================================ ========
0 to 7  ``clk``      chain k runs through the four chains of tile k   3,513
                     in series (878 or 879 cells each)                each
8       ``clk``      the top's own ``clk`` registers                  869
9       ``reg_clk``  the top's own ``reg_clk`` registers              87
======= ============ ================================================ ========

The 29,060 cells shift at 100 MHz on both clocks (mode ``shift``), with
``scan_en`` and ``test_mode`` held at 1 and both resets held high. Every scan
port has 40% of the shift period (4 ns) as its input or output delay. In mode
``func`` the scan ports keep 400 ps on ``clk`` and 4 ns on ``reg_clk``, and
``scan_en`` and ``test_mode`` are held at 0. No chain ends on a synchronizer's
first stage. ``scan_out`` is not defined in functional operation.

``make scan-shift`` after run 153 shifted three patterns through every
chain of the final netlists (14,052 shifts at the top, 3,516 in the tile)
without a miscompare. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is
timed in neither mode, and no test patterns beyond the shift patterns have
been made.

8. Views and corners
====================

The hand-off is built by ``make handoff`` from the routed databases, and its
files are copied into ``build/handoff/`` only once the checks of the views
pass. It was run for this build, from runs 150 and 152, and every check of
the views passed. The views are given in the following table.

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
(models of runs 150 and 152).

========== ========== ========== ==========================================
Level      SS (ps)    TT (ps)    FF (ps)
========== ========== ========== ==========================================
Tile       18.49      12.43      8.95
Top        244.14     167.48     126.27
========== ========== ========== ==========================================

The top's largest differences are on ``reg_rdata`` (130 to 244 ps at SS).
Its latest path starts at the ``reg_clk`` reset synchronizer, which clears
the read-back, and its earliest at the read-data register beside the port,
as the timing reports of release 1.0.1 showed (run 119). ``reg_ack`` differs
by 93.9 ps at SS and the other outputs by 24.2 ps or less.

8.2 Model check
---------------

Each model pair is compared with the netlist and SPEF it came from, at every
corner, by slack at every port under one probe (25 ps input transition, ports
at zero delay). Outputs are loaded with the SDC's load (4 fF on the tile,
5 fF on the top) and with 10, 15, 17, 20 and 23.04 fF, the kit's capacitance
limit; the heaviest load on a tile output inside the top is 17 fF. The
tolerance is 2 ps, a quarter of the hold uncertainty. Setup and hold at every
input and the early clock to output at every load are judged, and the late
clock to output up to the load given below. ``make handoff`` on this build
gave the worst differences of the following table, with no port outside the
tolerance at either level or any corner.

============================== ================= =================
Arc                            ``channel_tile``  ``trigger_top``
============================== ================= =================
Setup and hold at the inputs   0.00 ps           0.00 ps
Early clock to output, every   1.01 ps           0.73 ps
load to 23.04 fF
Late clock to output, judged   1.35 ps at 17 fF  0.58 ps at 5 fF
Late clock to output, beyond   1.99 ps at        2.30 ps at
the judged load (not judged)   23.04 fF          23.04 fF
============================== ================= =================

The early models hold the tolerance over the whole legal load range, from
the pin's own capacitance to 23.04 fF. The late models leave out the
resistance of the wire from the last cell to the port, so they are judged on
the tile up to 17 fF and on the top at its SDC load of 5 fF. On this build
the tile's late models stay within the tolerance up to 23.04 fF (1.99 ps),
and the top's up to 17 fF (1.74 ps). At SS the top's reach 2.01 ps at
20 fF and 2.30 ps at 23.04 fF on ``trig_record[44]``. At heavier loads a late
model is optimistic for setup by the figures above. ``make handoff-cases``
shows the check failing a fast model with the slow clock to output, a
late-only model and an abstract with two pins swapped. Each abstract's pins
are compared with the database, the GDS labels and the floorplan's pin plan,
and this build showed no mismatch at either level.

8.3 Corners
-----------

The corners are given in the following table. Every corner uses the kit's
NLDM libraries, LVT with SLVT at 0.8% of the tile's cells and 0.3% of the
top's (``make check-final`` after run 153), and one set of extraction rules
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

* The top's sign-off reads only the tile's late models, since signoff reads
  each macro's Liberty with a plain ``read_liberty``, one file per corner.
  It therefore times the tiles' outputs at their late arrival for hold too.
  The item is listed in ``signoff/pending``. The top's flow reads the early
  models. ``make top-hold-models`` on the routed top of run 152 reads a worst
  hold at FF of +20.00 ps with the late models, at
  ``u_capture0.captured_valid[5]``, and +16.20 ps with the early ones, at
  ``u_capture4.captured_type[1]``. Flat timing, which sees the tiles'
  netlists, reads +15.82 ps at FF on that path from ``u_tile4``, the worst of
  the paths from the tiles' outputs into the top (after run 153). The late
  models alone are therefore optimistic for this hold by at least 3.8 ps.
* The late arcs leave out the resistance of the wire to each output port,
  so they hold the tolerance only up to the loads of section 8.2.
* The sample nets of lanes 0 and 9 of every tile column run mainly on M3 or
  M5 and take up to 130.1 ps from the port to the tile pin at SS (run 152),
  where the tile's input budget leaves the top 100 ps (specification,
  section 9.4). The tile's sample paths meet their budget with +207.0 ps at
  SS (run 151), and flat timing meets the sample paths with +172.6 ps of
  setup at SS and +27.9 ps of hold at FF (after run 153).
* The top's worst slew at SS is 309 ps at ``u_cross_channel_logic.cell_385/B``,
  11 ps under the limit of 320 ps (run 153).
* The hold margin of the sample inputs at the top depends on the balance of
  the top's clock trunk between the tiles' columns, which the router's
  choice of layers changes from build to build (+1.3 ps at FF in run 82,
  +18.3 ps in run 153). An integrator who rebuilds the top should check it.
* The DRC deck ran on a sample of windows: 227 of 1,134 at the top (run 153)
  and 36 of 117 in the tile (run 151). The kit has no antenna rules, so
  antennas are not checked.
* IR drop is static only, at TT, with activity from a simulation without
  cell delays, so glitch power is left out. Dynamic drop and
  electromigration are not analysed.
* One set of extraction rules serves all corners, so wire capacitance is the
  same at SS and FF.
* Clock-domain crossings are searched in mode ``func`` only.
* Capture in test mode is not timed, and no test patterns are made.
* After a step of the signal levels, runts are still marked until lock is
  lost. The tile bench's level step counts 11 (run 151), and the reference
  model gives 11 with PRBS7 and 8 codes of noise, where its test stays in as
  a strict expected failure.
