.. ============================================================================
.. release_pass.rst -- run record, early timing models and release 1.0.1
.. ============================================================================

=====================================================================
Run record: early timing models, port buffers and release 1.0.1
=====================================================================

This record covers runs 114 to 120 of the run table: the early timing
models of both levels, the input port buffers, the tile's power in the top's
IR analysis, a pass that was stopped on a slew regression of the port buffers,
and one uninterrupted pass of ``nice make -j2 signoff THREADS=10`` in a fresh
clone of 7cf111f with an empty ``build/``, with its release runs and hand-off
views. That commit is release 1.0.1.

1. Early arrivals in the timing models
======================================

The Liberty models that ``write_timing_model`` gives hold only the late
clock-to-output arrival. On the build of 815dec7 the model check printed the
early arrivals without judging them: the tile's model was optimistic for hold
by up to 17.79 ps (``event_type[29]`` at SS) and the top's by up to 242.45 ps
(``reg_rdata[3]`` at SS).

OpenSTA was tried with both forms that the tool might read. A copy of the
tile's SS model with a second ``rising_edge`` timing group on
``scan_out[0]``, 100 ps earlier, timed min and max paths from the first
group alone (379.50 and 383.02 ps in both copies): the second group of the
same kind is dropped. With the early copy read by ``read_liberty -min`` and
the late one by ``-max``, the min path took the early arc (279.50 ps) and the
max path the late one (383.02 ps). Two arcs told apart by ``when`` conditions
were both kept, but such a condition has no meaning on a clock-to-output arc,
and a tool under case analysis would drop one of them, so that form was not
used.

``flow/views.tcl`` now measures, in each corner's views session after
``write_timing_model``, the earliest arrival and its slew at every output,
at each load of the model's tables. The load is the net's total, as the
table's index is, so each port gets the index less the capacitance that the
model gives its pin. The SPEF is read again after each load (estimated
parasitics for the placed tile), and the constraints' derates are left out,
as they are in the late arcs. ``scripts/early_model.py`` then writes the
early model ``LEVEL_CORNER_early.lib``: the late model with each
clock-to-output table at the measured values, and every other arc as it was.

The first trial on the routed tile of 815dec7 differed from the netlist by a
constant 2.8 ps on ``event_type[19]`` at every load. That was the pin's own
capacitance (1.072 fF), which the model adds to the port's load; with the
load set to the index less that capacitance, the early model was within
0.69 ps of the netlist at every probed load from 4 to 92.16 fF at SS.

The top's stages read the tile's early models beside the late ones
(``read_macro_views``), so that hold repair sees the tiles' earliest outputs.
``scripts/check_timing_model.py`` loads each pair the same way and now judges
the early arrivals at every probed load. ``make handoff-cases`` adds a
late-only case, the tile's FF views with the late model copied as the early
one, which the check must fail.

2. Input port buffers by query
==============================

``scripts/check_port_buffers.py`` lists every signal input that drives
anything but one buffer. On the build of 815dec7 it found:

============================== ======================================= =====================================
Database                       ``channel_tile``                        ``trigger_top``
============================== ======================================= =====================================
``3_1_global.odb``             ``scan_en`` drives 3,563 pins           not run
``3_place.odb``                ``scan_en`` 21 pins, ``scan_in[0]`` to   ``scan_en`` 4 pins, ``scan_in[9]``
                               ``scan_in[3]`` one flop each             one flop
``6_final.odb``                ``scan_en`` 3 buffers                   ``scan_en`` 4 pins, two of them flops
============================== ======================================= =====================================

The chains are stitched after ``buffer_ports``, so a scan input that the
netlist leaves unloaded came to drive its first flop from the pin, and the
scan enable's tree, which repair builds from the pin with the case analysis
lifted, kept flops on the pin itself. ``flow/place.tcl`` now queries every
input after the chains and the first electrical repair, leaves the clocks to
their trees, and gives each input that drives anything but one buffer a
``BUFx4f_ASAP7_75t_L`` of its own. A second ``repair_design``, with the held
ports still free, mends the new nets. The check runs on both placed levels
(``make check-floorplan``, in CI) and on both final databases (``make
check-final``), and ``make port-buffers-case`` shows it failing on the
globally placed tile:

.. code-block:: text

   FAIL channel_tile input scan_en drives 3563 pins: u_tracker.window_held$_DFF_P_/SE (SDFHx1_ASAP7_75t_L), ...

3. The tile's power in the top's IR analysis
============================================

``signoff/trigger_top.toml`` typed each tile's power as 9.165 mW, the tile's
figure of run 48, while the tile's own run of the same build gave
9.139 mW. With the entry removed, sign-off takes each hardened block at its
own run's power. A trial run of the ``power`` and ``ir`` checks of the top on
the databases of 815dec7 said so:

.. code-block:: text

   note: each channel_tile counts with the 9.139 mW of its own run
   PASS  ir           2 of 2 items passed, 167 s

``make signoff-top`` starts the top's run once the tile's has ended, so both
levels' IR figures come from one build.

4. A pass stopped on the scan enable's slew (run 114)
=====================================================

The first pass of these changes (commit 20b32a5) buffered the held scan
enable ahead of the placement stage's ``repair_design``. Repair then built
the tile's scan enable tree under the new buffer with 46 buffers in place of
124, and after detailed routing the tile's ECO stage read 144 scan enable
pins over the slew limit, which it could not size away, since their drivers
were already the largest buffers:

.. code-block:: text

   [INFO FLW-0814] 144 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0816] electrical round 0: 4 drivers, 0 sized up
   u_above.g_bin[1].count[10]$_SDFF_PP0_/SE  320.00  378.60  -58.60 (VIOLATED)

The pass was stopped in the top's global placement. In commit 2322462 the
port buffers go in after the first repair, which builds the trees as before
(124 buffers in the tile, 58 at the top), and a second ``repair_design``, with
the held ports still free, mends the buffers' new nets. Placed again from the
same global placement, both levels then had the setup, hold and electrical
figures of 815dec7 with five more cells each, and no input drove more than
its buffer. A pass of that commit was stopped in the tile's clock tree stage
to take in the model check's load range (section 6), and was not used.

5. The pass of 7cf111f (runs 115 to 120)
========================================

``nice make -j2 signoff THREADS=10`` was started once at 04:44 in a fresh
clone of 7cf111f with an empty ``build/`` and ended by itself with status 0
at 06:50 (2 hours 6 minutes). No stage was run by hand inside it. The release runs (``signoff
run --release -j 4`` at each level, each into its own folder) and ``make
handoff handoff-cases THREADS=4`` ran in the same clone once the level they
read had ended.

5.1 Tile flow (run 115)
-----------------------

From the flow's stage reports (setup at SS in ``func``, hold the worse of SS
and FF):

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                -1.6      -1.6      +10.9     45,881      0.0%
Placement, scan chains          +21.7     0.0       +11.1     46,010      0.0%
Clock tree, before repair       -25.4     -111.2    -46.5     46,504      0.0%
Clock tree, after repair        +21.4     0.0       -1.1      50,815      0.1%
Global route, before repair     -29.4     -691.9    -2.9      50,815      0.1%
Global route, after repair      -2.8      -2.8      +18.4     50,991      0.6%
Detailed route, extracted       +40.0     0.0       +16.8     50,991      0.6%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.4% of the M2 to M6 resources). Detailed
routing took 17.9 minutes on 10 threads and ended with no violation, and the
ECO stage found nothing to mend:

.. code-block:: text

   [INFO FLW-0702] 0 violations after detailed routing
   [INFO FLW-0814] 0 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

The tile's placement gave each of its four scan inputs and its scan enable
an input buffer (five cells more than in run 108); the netlist is that of
run 108.

5.2 Tile sign-off (runs 116 and 117)
------------------------------------

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run 116 is make's sign-off run (recorded), and run 117 the release run
(SIGNOFF PASS, 28 checks). Worst slack by mode and corner, register paths
and, in brackets, output paths (run 116's ``report.json``):

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +40.0 (+145.4)        +39.2 (+90.6)         +441.4
func   TT     +278.8 (+217.5)       +25.9 (+62.1)         +456.9
func   FF     +333.3 (+256.8)       +16.8 (+45.1)         +463.1
shift  SS     +5,683.9              +39.2                 --
shift  TT     +5,771.1              +25.9                 --
shift  FF     +5,819.8              +16.8                 --
====== ====== ===================== ===================== ================

The five worst setup paths at SS in ``func`` (run 116's ``setup.rpt``):

.. code-block:: text

   u_tracker.mid_far_met               -> u_below.g_bin[5].count[12]      +40.0 ps
   u_below.near_full                   -> u_below.g_bin[5].count[13]      +40.3 ps
   u_registers.request_address[0]      -> u_below.read_count[15]          +42.2 ps
   u_tracker.base_filter[6]            -> u_tracker.level_swing[10]       +42.3 ps
   u_tracker.base_filter[6]            -> u_tracker.level_swing[11]       +46.3 ps

Other figures of run 116: IR drop VDD 0.407% (2.85 mV, at
``clkbuf_leaf_98_clk_regs``), VSS 0.364% (2.54 mV), limit 0.6%; worst slew
280.4 ps at SS (``u_input.cell_318/A``, limit 320); worst load 18.29 fF at
FF (limit 23.04); port skew 17.4 ps at SS (limit 50); clock slew 36.7 ps at
TT (limit 60); power 9.136 mW on the workload at TT; die 10,450 um² (goal
10,600); 0 router violations, 0 shorts, 0 of 51,317 signal nets open;
mutants 30 of 30 and 20 of 20; coverage 100% of lines and 99.27% of
branches.

5.3 Top flow (run 118)
----------------------

The top's flow ran on the routed tile's late and early views of run 115.

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +335.1    0.0       +13.2     6,128       0.0%
Global placement                +11.9     0.0       +33.8     7,914       0.0%
Placement, scan chains          +25.7     0.0       +34.4     7,963       0.1%
Clock tree, before repair       +5.0      0.0       +11.8     8,071       0.2%
Clock tree, after repair        +21.0     0.0       +19.0     8,860       0.2%
Global route, before repair     +1.2      0.0       +8.1      8,860       0.2%
Global route, after repair      +39.9     0.0       +17.4     8,912       0.3%
Detailed route, extracted       +53.6     0.0       +16.8     8,912       0.3%
After the ECO stage             +53.6     0.0       +20.0     9,010       0.3%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (at most 17.6% of a layer, M2). Detailed
routing took 13.2 minutes on 10 threads and ended with no violation. The
ECO stage sized up three drivers over the slew limit and put 98 hold
buffers where its extraction read less than its 20 ps margin; its
incremental route (12.7 minutes) ended with no violation in its first run:

.. code-block:: text

   [INFO FLW-0814] 3 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0816] electrical round 0: 3 drivers, 3 sized up
   [INFO RSZ-0046] Found 98 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 98 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Placement buffered ``scan_in[9]`` and the scan enable (``FLW-0339``).

5.4 Top sign-off (runs 119 and 120)
-----------------------------------

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 119 is make's sign-off run (recorded), and run 120 the release run
(SIGNOFF PASS, 30 checks).

====== ====== ===================== ===================== ================
Mode   Corner Setup (ps)            Hold (ps)             Pulse width (ps)
====== ====== ===================== ===================== ================
func   SS     +99.4 (+38.0)         +39.9 (+79.4)         +434.6
func   TT     +220.2 (+130.2)       +27.5 (+53.9)         +453.4
func   FF     +260.5 (+186.5)       +19.8 (+39.3)         +463.3
shift  SS     +589.8                +39.9                 --
shift  TT     +692.6                +27.5                 --
shift  FF     +750.9                +19.8                 --
====== ====== ===================== ===================== ================

The worst setup paths at SS in ``func`` are the output paths
``u_tile7`` to ``scan_out[7]`` (+38.0 ps) and ``u_tile2`` to ``scan_out[2]``
(+96.5 ps), then ``u_top_registers.holdoff[3]`` to
``u_trigger_select.holdoff_remaining[11]`` (+99.4 ps). The worst path of
the ``set_max_delay`` group from the register bridge into the tile register
bus has +589.8 ps.

The port budget slacks, from the slack lines of run 119's timing reports
(``timing/func/CORNER/sta.tsv``) in mode ``func``:

================================= ============ ============ ==================================
Interface                         Setup at SS  Hold at FF   Worst setup path at SS
================================= ============ ============ ==================================
Samples in (400 ps)               +254.5 ps    +21.1 ps     ``adc1_data[10]`` to ``u_tile1``
Trigger record out (500 ps)       +249.0 ps    +39.3 ps     ``trig_valid``
Register port in (4.5 ns)         +4,991.7 ps  +19.8 ps     ``reg_req``
Register port out (4.5 ns)        +4,949.8 ps  +88.1 ps     ``reg_rdata[25]``
================================= ============ ============ ==================================

Other figures of run 119: IR drop VDD 1.227% (8.59 mV, at
``u_trigger_record.trig_record[29]``, 528.687, 99.63, the east end), VSS
1.098% (7.68 mV, at the supply node of ``u_tile6``), limit 1.8%, with the
tiles at 9.136 mW each from run 116; worst slew 308.3 ps at SS on
``place3205/Y`` (limit 320); worst load 13.64 fF at FF (limit 23.04); port
skew of ``clk`` 14.4 ps at FF (limit 50); clock slew 26.7 ps at TT (limit
60); power 76.80 mW on the workload at TT; die 106,306 um² (goal 107,800);
0 router violations, 0 shorts, 0 of 10,722 signal nets open; mutants 29 of
30 and 19 of 20; coverage 100% of lines and branches.

5.5 Own checks
--------------

``make check-final`` and the own checks after run 119, from make's log:

.. code-block:: text

   0 failed                                   (check_floorplan.py, both final databases, 77 items)
   PASS channel_tile: no input port drives more than its buffer
   PASS trigger_top: no input port drives more than its buffer
   SCAN_SHIFT PASS channel_tile               (4 chains, 3,488 shifts)
   SCAN_SHIFT PASS trigger_top                (10 chains, 28,860 cells, 13,952 shifts)
   FOUR_STATE PASS channel_tile, 400 cycles after reset
   FOUR_STATE PASS trigger_top, 1000 clk cycles after reset
   FLAT TIMING PASS                           (setup +40.45 / +209.94 ps at SS / FF, hold +39.65 / +15.45 ps)
   CLOCK SKEW MEASURED
   IR MAPS PASS                               (sums VDD 2.042%, VSS 1.827% at 1.25x)

The tile's planted scan fault was reported at its chain, position and
instance (chain 3, position 486).

6. Hand-off views and the model check
=====================================

``make handoff handoff-cases THREADS=4`` built the views of both levels
from runs 115 and 118 and passed every check. The early models' writer
reported the largest late minus early delay of any output arc:

.. code-block:: text

   channel_tile_SS_early.lib: 87 clock-to-output arcs at the early arrival; largest late minus early delay 17.97 ps
   channel_tile_TT_early.lib: ... 12.39 ps
   channel_tile_FF_early.lib: ... 8.85 ps
   trigger_top_SS_early.lib: 108 clock-to-output arcs at the early arrival; largest late minus early delay 248.66 ps
   trigger_top_TT_early.lib: ... 171.22 ps
   trigger_top_FF_early.lib: ... 129.67 ps

The check probes the outputs at the SDC's load and at 10, 15, 17, 20 and
23.04 fF. On the tile of the stopped pass of run 114 it had also probed
46.08 and 92.16 fF, and there two early arcs of ``event_type[28]`` at FF
were 4.6 ps early: the check adds the pin's own capacitance to the port's
load, so at the table's last entry it reads past the table, at a load no
output may carry (the kit's limit is 23.04 fF). Commit 7cf111f moved the
probes to the legal range, and the pass of 2322462 was stopped so that the
release pass would run with it. Worst model minus netlist slack, judged
within 2 ps:

=============================== ======================== ========================
Arc                             ``channel_tile``         ``trigger_top``
=============================== ======================== ========================
Setup and hold at the inputs    0.00 ps                  0.00 ps
Early clock to output, 4 or     0.64 ps (SS, TT), 0.63   0.71 ps at every corner
5 fF to 23.04 fF                ps (FF)
Late clock to output, judged    1.71 ps (SS, 17 fF)      1.41 ps (SS, 5 fF)
Late, not judged                1.98 ps at 20 fF,        2.05 to 2.41 ps at
                                2.27 ps at 23.04 fF      10 fF, 5.02 ps at
                                                         23.04 fF
=============================== ======================== ========================

The three bad cases failed as they must:

.. code-block:: text

   FAIL channel_tile FF 4 fF cfg_rdata[0] late rise: model slack 620.50 ps, netlist 784.13 ps, -163.63 ps
   FAIL channel_tile FF 4 fF cfg_ack early rise: model slack 199.74 ps, netlist 191.67 ps, +8.07 ps
   FAIL  signal pin shapes equal the database's (2 differ: sample_data[0], sample_data[1])
   PASS the view checks fail their three bad cases

The late-only case gave 1,044 FAIL lines, every one on an early arrival,
the worst +8.70 ps on ``event_type[29]`` at 4 fF.

7. Hold with the early models
=============================

``make top-hold-models`` times the routed top at SS and FF in both modes,
with the tile's late models alone, as sign-off reads them, and with the
early ones beside them, as the flow reads them. Run on the databases of
815dec7 (runs 108 and 111), with early models written from its tile by
the same views script, it shows what the top's flow had not seen; on the
release build the flow's hold repair has mended it. Worst hold at FF in
mode ``func`` (``shift`` gave the same figures at both builds):

=================================== ====================== ======================
Figure                              815dec7 (runs 108-113) 7cf111f (runs 115-120)
=================================== ====================== ======================
Top's sign-off, late tile models    +19.34 ps (run 112)    +19.84 ps (run 119)
Top, late tile models               +20.07 ps              +20.03 ps
(``make top-hold-models``)
Top, early tile models              +17.76 ps, on          +20.03 ps
(``make top-hold-models``)          ``u_capture0`` from
                                    ``u_tile0``
The top's flow after its ECO stage  +20.1 ps (run 111,     +20.0 ps (run 118,
(SS and FF)                         late models)           early models)
Flat timing, both netlists          +12.73 ps              +15.45 ps
Flat timing, tile outputs into the  +17.38 ps, on the same  +24.49 ps
top (``event``)                     path as above
=================================== ====================== ======================

On the old build the early models found the flat path that the late ones
missed: +17.76 ps from ``u_tile0``'s ``event_type[2]`` into
``u_capture0.captured_type[2]``, where flat timing read +17.38 ps and the
late models more than 20 ps. At SS the early models moved the old top's worst hold from +47.40 to
+42.21 ps, and the release build reads +39.86 ps with either. Flat timing's
worst hold at FF lies inside a tile, and the tile alone reads +16.8 ps
(run 116).

8. Sample buses by layer
========================

``scripts/sample_net_layers.py`` (``make sample-net-layers``) reads each
sample net's routed wire by layer from the top's database and, in an sta
session with the SPEF at SS, the time from the port, driven by a
``BUFx4_ASAP7_75t_L``, to its spine buffer and on to the tile pin, without
derate. It fails on a missing file, a missing port, an unrouted net, an
unread wire item or an unreadable session line. The committed version was
seen to fail on the tile's database (no sample port) and on a missing and a
wrong SPEF; a version without the tile pin column failed also on a missing
odb, on the unrouted top and on a copy of the odb with a junction in one
net's wire. On run 118:

.. code-block:: text

   Main layer  Nets  Min um  Mean um  Max um  On M7
   M3            87   96.30   113.54  120.92   0.1%
   M5           104   96.62   107.14  121.02   2.0%
   M7           769   90.10   103.56  127.05  93.0%
   all          960   90.10   104.85  127.05  73.8%

   Class  Nets  Worst ps  Mean ps  Over 40  Input slew ps  Buffer ps  To tile pin ps  Worst port
   M7      769     55.78    27.87      57         148.65      45.64           95.74  adc0_data[18]
   M5      104     66.59    48.91      81         186.75      49.61          111.76  adc3_data[3]
   M3       87     73.77    56.90      78         216.33      52.91          123.37  adc3_data[4]

The lower layers carry lanes 0 and 9 of every channel (96 and 95 of their
96 nets), the 24 pins at each end of a column's pin group, and every net of
lanes 1 to 8 runs on M7. The count on the routed top of run 74 was 155, on
the build of 815dec7 192. Over M7 the delay follows the net's capacitance,
most of it coupling, more than its length. The specification (section 9.4)
now derives the top's part of the sample budget from the layers used: up to
130 ps with derate, 30 ps past the 100 ps that the tile's 500 ps budget
leaves it. The tile's budget was not changed, because its sample paths meet
it by 260.5 ps at SS (run 116); flat timing meets the sample paths by
+220.3 ps of setup at SS and +26.7 ps of hold at FF.

9. Before and after, by class
=============================

Before: the pass of 815dec7 (runs 108 to 113). After: the pass of 7cf111f
(runs 115 to 120). The RTL and the netlists are the same.

=========================== ============================= =============================
Class                       815dec7 (runs 108 to 113)     7cf111f (runs 115 to 120)
=========================== ============================= =============================
Setup, SS, ``func``         tile +43.0, top +18.9 ps      tile +40.0, top +38.0 ps
                            (register paths +74.8)        (register paths +99.4)
Setup, flat, SS             +40.68 ps                     +40.45 ps
Hold, SS / TT / FF          tile +41.1 / +25.7 / +14.0,   tile +39.2 / +25.9 / +16.8,
                            top +46.2 / +30.5 / +19.3 ps  top +39.9 / +27.5 / +19.8 ps
Hold, flat, FF              +12.73 ps                     +15.45 ps
Hold at FF, top with the    +17.76 ps                     +20.03 ps
tile's early models
Slew at SS (limit 320 ps)   tile 289.3, top 300.4 ps      tile 280.4, top 308.3 ps
Router violations, DRC      0, deck pass at both levels   0, deck pass at both levels
IR at the workload          tile 0.410 / 0.372%,          tile 0.407 / 0.364%,
(VDD / VSS)                 top 1.027 / 1.128%            top 1.227 / 1.098%
IR at 1.25 times, sum of    1.796 / 1.874%                2.042 / 1.827%
the levels' worsts
IR at 1.25 times, worst     1.321 / 1.841%                1.533 / 1.827%
point of the die map
Tile power in the top's IR  9.165 mW, typed               9.136 mW, from run 116
Function (bench, mutants,   pass; 30/30, 20/20 and        pass; 30/30, 20/20 and
coverage)                   29/30, 19/20                  29/30, 19/20
Cells routed                tile 51,002, top 9,139        tile 50,991, top 9,010
SLVT share                  tile 0.5%, top 0.2%           tile 0.6%, top 0.3%
Power at TT                 tile 9.139, top 77.06 mW      tile 9.136, top 76.80 mW
Inputs driving more than    tile 1 (``scan_en``), top 1   none at either level
one buffer, final database  (``scan_en``, two flops)
Timing models               late only                     late and early, both judged
Verdicts                    SIGNOFF PASS at both levels,  SIGNOFF PASS at both levels,
                            release runs pass             release runs pass
=========================== ============================= =============================

The top's VDD drop rose from 1.027% to 1.227%: its worst point moved from
the column clock buffers (run 112) to the east end among the trigger
record's output registers, where run 76 had it too. The top's hold repair
now sees the tiles' early outputs and added 98 hold buffers in its ECO
stage against 234 in run 111; the top's own placement differs from run 111,
since the tile's views changed with the tile's new input buffers.

10. What stays open
===================

- The top's sign-off reads only the tile's late models (``tool:`` row
  ``top_timing_tile_early_model`` in ``signoff/pending``); ``make
  top-hold-models`` and flat timing stand in.
- The late arcs leave out the wire to the port, so the tile's late model
  holds the 2 ps tolerance up to 17 fF and the top's only at its 5 fF SDC
  load.
- The sample nets of lanes 0 and 9 run on M3 and M5 and take the top up to
  130 ps of the tile's sample budget where the budget gives it 100 ps; the
  tile's budget was not changed.
- The top's worst slew is 308.3 ps of 320 ps at SS and its output path to
  ``scan_out[7]`` has +38.0 ps; neither was chased.
- ``make top-hold-models`` reads the top with the tile's models; it was not
  compared with a run of the top's sign-off that reads early models, since
  signoff cannot.
