.. ============================================================================
.. hold_recovery.rst -- run record, the tile's hold repair recovered
.. ============================================================================

=============================================
Run record: the tile's hold repair recovered
=============================================

This record covers runs 121 to 136 of the run table: the measurement of
release 1.0.1's hold repair by class, the margins derived from four builds,
eight trials at the clock tree and global route stages, a pass stopped in
the tile's global placement, a pass of ``nice make -j2 signoff
THREADS=10`` in a fresh clone of 6a55552 in which the tile signed off and
the top failed on one output path, and the top's ECO stage run again in
that clone with a setup margin. No release is named from these runs: release
1.1 needs one uninterrupted pass of the final commit. The RTL, benches,
models and constraints are those of release 1.0.1.

1. Where release 1.0.1's hold repair went
==========================================

``make hold-classes`` and ``make power-groups`` were run on the databases
and the sign-off runs of the release 1.0.1 build (runs 115 to 120, fresh
clone of 7cf111f), with ``HOLD_MARGIN=20``, that build's margin. The cell
classes follow the names that each OpenROAD step gives the cells it adds
(``scripts/cell_classes.tcl``); resizes and threshold swaps count the
floorplan's cells whose cell changed.

1.1 Cells by class and stage
----------------------------

``channel_tile``:

================================== =========== ======= ======== ====== ================ =======
Class                              2_floorplan 3_place 4_1_tree 4_cts  5_1_global_route 6_final
================================== =========== ======= ======== ====== ================ =======
synthesised                        46,469      44,533  44,784   44,784 44,784           44,784
hold buffer                        0           0       0        4,311  4,479            4,479
clock tree                         0           0       243      243    243              243
repair buffer                      0           1,478   1,478    1,478  1,486            1,486
port buffer                        0           243     243      243    243              243
tap and edge                       1,212       1,212   1,212    1,212  1,212            1,212
fill                               0           0       0        0      0                61,452
resized (of the floorplan's cells) 0           6       6        8      23               23
threshold swapped                  0           9       9        55     259              259
logic cells (no tap, edge or fill) 46,469      46,254  46,748   51,059 51,235           51,235
================================== =========== ======= ======== ====== ================ =======

The tile's hold repair added 4,479 cells in all, every one a BUFx2 (one
swapped to SLVT later): 4,311 at the clock tree stage and 168 at global
route. That is the count that this release is to halve (at most 2,239).

``trigger_top`` (its 79 cells of class *other* are the trunk and the
balance buffers that its own clock script names):

================================== =========== ======= ======== ===== ================ =======
Class                              2_floorplan 3_place 4_1_tree 4_cts 5_1_global_route 6_final
================================== =========== ======= ======== ===== ================ =======
synthesised                        6,130       5,881   5,881    5,881 5,881            5,881
hold buffer                        0           0       0        789   826              924
clock tree                         0           0       38       38    38               38
repair buffer                      0           953     953      953   968              968
port buffer                        0           1,128   1,128    1,128 1,128            1,128
other                              8           9       79       79    79               79
resized (of the floorplan's cells) 0           256     256      256   257              257
logic cells (no tap, edge or fill) 6,138       7,971   8,079    8,868 8,920            9,018
================================== =========== ======= ======== ===== ================ =======

1.2 The tile's hold endpoints before repair
-------------------------------------------

``scripts/hold_classes.tcl`` reads ``4_1_tree.odb`` as the clock tree
stage's repair does (SS and FF, placement parasitics, scan enable free) and
lists every endpoint under the 20 ps margin, with the clock branch (leaf
buffer and first clock gate above it) of launch and capture. Skew is the
mean of capture minus launch clock arrival (FF, early).

================================== ========= ======== ========== ========== ========= ================================================
Class                              Endpoints Negative Worst (ps) Total (ps) Skew (ps) Units (most endpoints)
================================== ========= ======== ========== ========== ========= ================================================
input sample_data                  120       120      -46.8      -3,671     --        u_input 120
input cfg_wdata                    24        24       -46.4      -969       --        u_registers 24
input cfg_addr                     9         8        -31.3      -221       --        u_registers 9
shift: chain head from scan_in     4         4        -39.5      -128       --        u_input 2, u_qualifier 1, u_classifier 1
scan enable (SE pins)              47        19       -26.8      -110       --        u_input 29, u_registers 16, u_qualifier 2
input cfg_we                       1         1        -15.6      -16        --        u_registers 1
input cfg_req                      1         1        -3.2       -3         --        u_registers 1
input rst_n                        4         2        -4.2       +15        --        u_qualifier 1, u_classifier 1, u_tracker 1
functional: other leaf, same gate  34        0        +10.2      +575       +3.2      u_tracker 20, u_registers 10, u_input 1
functional: other leaf, other gate 136       17       -5.2       +1,350     +12.0     u_tracker 61, u_below 33, u_above 20
shift: link across gate branches   760       240      -42.8      +2,615     +0.7      u_registers 269, u_below 166, u_tracker 163
shift: link inside one gate branch 1,811     4        -5.0       +28,143    +0.1      u_classifier 430, u_tracker 334, u_registers 262
all                                2,951     440      -46.8      +27,582
================================== ========= ======== ========== ========== ========= ================================================

No clock gate enable and no output port was under the margin.

And the buffers that repair put on each class, followed from each hold
buffer to the pins it delays (``scripts/hold_buffers.tcl``):

======================================================== ===== ================ =======
Delays (class of endpoint)                               4_cts 5_1_global_route 6_final
======================================================== ===== ================ =======
shift: link inside one gate branch                       1,869 1,881            1,881
shift: link across gate branches                         1,468 1,585            1,585
input sample_data (before its port buffer)               359   361              361
input sample_data                                        245   245              245
functional, through logic to an endpoint over the margin 110   146              146
input cfg_wdata (before its port buffer)                 72    72               72
input cfg_wdata                                          69    69               69
functional: other leaf, other gate                       46    47               47
input cfg_addr, before and after its port buffer         39    39               39
input scan_in (before its port buffer)                   12    12               12
shift: chain head from scan_in                           7     7                7
input cfg_we, cfg_req, rst_n                             10    10               10
scan enable (SE pins)                                    4     4                4
functional: other leaf, same gate                        1     1                1
all                                                      4,311 4,479            4,479
======================================================== ===== ================ =======

So 3,337 of the 4,311 (77%) delay scan chain links, 806 (19%) the inputs
and 157 (4%) functional paths.

1.3 The worst path of each class
--------------------------------

From ``endpoints_4_1_tree.paths.rpt`` (clock paths expanded):

- Sample input, ``sample_data[59]`` to ``u_input.t1_sample[59]`` (-46.8 ps
  at SS). The input delay counts from the clock pin of the register nearest
  the mean arrival, reached at 221.8 ps on the early derate; the capture
  register's leaf (``clkbuf_leaf_99_clk_regs``, 53.5 ps for its own stage)
  brings the clock at 273.9 ps on the late derate; the data path is the
  port buffer's 20.0 ps; hold time 7.6 ps and uncertainty 8 ps. About half
  of the 52 ps between the clocks is the ±5% derate on the whole tree,
  which no common path removes for an input.
- Chain link across gate branches, ``u_registers.u_shadow_unit_interval.value[10]``
  to ``u_registers.cell_913/SI`` (-42.8 ps at SS). Launch behind the
  register's clock gate at 195.3 ps, capture on a free leaf at 276.2 ps:
  the tree builder hangs the gates on the ``clk`` trunk (with four delay
  buffers ahead of them) and the free registers on the ``clk_regs`` trunk,
  which meet only at the clock pin, and the gated branch arrives early.
  The data path is the flop's own QN (56.1 ps).
- Chain link inside one gate branch, ``u_registers.acknowledge_pending`` to
  ``u_registers.request_data[21]/SI`` (-5.1 ps at FF): neighbouring leaves
  ``clkbuf_leaf_96`` (130.7 ps) and ``clkbuf_leaf_97`` (162.1 ps, a 16.7 fF
  load); most links of this class share a leaf and sit at +10 to +20 ps.
- Functional across gates, ``u_registers.u_active.value[77]`` to
  ``u_tracker.low_offset[9]`` (-5.2 ps at FF): gated launch 117.6 ps, free
  capture 154.8 ps, 46 ps of logic.

The causes, by count of buffers: the 20 ps margin on chain links that
needed none at a smaller one (the 1,811 links inside a branch averaged
+15.5 ps), the derate on the unshared trunks between gated and free
branches (chain links across branches), and the inputs' derate against a
reference register, where each input needs about 35 ps at SS and BUFx2
gives 19 ps.

2. The margin against sign-off's extraction
===========================================

``make hold-correlation`` reads a build's global-route database, whose
netlist is the routed one when the ECO stage changed nothing, and times
every hold endpoint under 60 ps three times with the flow's constraints and
the scan enable free: with placement parasitics (as the clock tree stage
repairs), after a fresh global route with its parasitics (as the global
route stage repairs), and with sign-off's own SPEF of the same build, each
corner read alone. On the release build the extracted worst, +16.75 ps at
FF, equals sign-off's +16.8 ps (run 116). The flow's own extraction
(``5_2_route.spef``) gave every one of the 4,708 endpoints the same slack
as sign-off's SPEF.

Four committed builds whose tile ECO stage changed nothing were read: 7cf111f
(runs 115 and 116), 815dec7 (runs 108 and 109), a2bc42e and 6a5d30d (the
passes of the record *uninterrupted make signoff from clean clones*).
Extracted FF hold less the estimate, by the estimate's slack:

======= ============ ============= ========= ========= ========== =======
Build   Estimate     Estimate (ps) Endpoints Mean (ps) Worst (ps) 1% (ps)
======= ============ ============= ========= ========= ========== =======
7cf111f placement    under 25      1,381     +0.18     -3.91      -3.34
7cf111f placement    25 to 40      3,373     +0.28     -8.19      -3.33
7cf111f global route under 25      1,176     -0.36     -5.96      -4.21
7cf111f global route 25 to 40      3,480     -0.78     -7.67      -4.51
815dec7 placement    under 25      1,382     +0.03     -5.90      -4.29
815dec7 placement    25 to 40      3,426     +0.19     -6.58      -3.99
815dec7 global route under 25      1,181     -0.47     -8.18      -5.47
815dec7 global route 25 to 40      3,490     -0.86     -8.28      -5.12
a2bc42e placement    under 25      1,492     +0.08     -5.57      -3.07
a2bc42e placement    25 to 40      3,281     +0.16     -6.40      -3.63
a2bc42e global route under 25      1,261     -0.45     -5.77      -3.04
a2bc42e global route 25 to 40      3,363     -0.84     -7.63      -4.42
6a5d30d placement    under 25      1,443     +0.03     -6.20      -3.48
6a5d30d placement    25 to 40      3,319     +0.23     -6.90      -3.72
6a5d30d global route under 25      1,291     -0.43     -6.14      -3.50
6a5d30d global route 25 to 40      3,325     -0.75     -8.53      -4.54
======= ============ ============= ========= ========= ========== =======

The endpoints that repair leaves near its margin are those the estimate
reads under 25 ps. There the placement estimate lost at most 6.20 ps
(6a5d30d) and the global-route estimate at most 8.18 ps (815dec7); the
global-route estimate reads on average 0.4 to 0.9 ps more slack than the
placement estimate and than extraction. Neither estimate is clearly nearer
to sign-off, so both stages keep their repair. Each stage's margin is the
5 ps that sign-off is to keep plus that stage's worst loss, rounded up to
half a ps: 11.5 ps at the clock tree stage and 13.5 ps at global route,
both for the tile alone (``flow/channel_tile/setup.tcl``). The top keeps
20 ps at both stages: its ECO stage changed cells in every one of these
builds, so no build gives the top's routed netlist an estimate of its own.
The ECO stage's 5 ps on the extraction stays as the last guard. The 25 to
40 ps band lost up to 8.53 ps; its endpoints end well above the margin.

The check that both netlists match (``hold_report.py --same-netlist``)
passed on the release tile's global-route and final databases (51,235 logic
cells), and failed as it must on its clock tree and final databases:

.. code-block:: text

   FAIL netlists differ: 176 cells added, 0 removed, 244 changed (first: ['hold8635', 'hold8636', 'hold8637'])

3. Trials at the clock tree and global route stages (runs 121 to 128)
=====================================================================

Each trial ran the stage scripts in a scratch folder on 4 threads, from the
release build's tile placement (``3_place.odb``, or ``3_1_global.odb``
where the chains change), with the flow of 7cf111f and the change named.
Hold cells are those named ``hold*``.

==== ================================================ ============ ========= ========= ===========
Run  Change against release 1.0.1's flow              Hold cells   Setup     Hold      Cells
                                                      (stage)      (ps)      (ps)      (stage)
==== ================================================ ============ ========= ========= ===========
121  none (the release flow again, 4 threads)         4,311 (CTS)  +21.4     -1.1      50,815
122  hold margin 11 ps at the clock tree stage        1,779 (CTS)  +22.0     +8.9      48,283
123  122 with ``-balance_levels`` in the tree         1,779 (CTS)  +22.0     +8.9      48,283
124  122 with each early gated branch delayed by      1,787 (CTS)  +23.1     +8.9      48,329
     buffers at its gate's clock input (38 buffers)
125  122 with HB2xp67 to HB4xp67 freed                926 (CTS)    +20.2     +7.9      47,430
     the same, global route at 13 ps                  1,181 (GR)   +11.1     +11.0     47,696
126  124 and 125 together                             1,028 (CTS)  +21.7     +8.9      47,570
127  125 with the chains keeping each gate's flops    566 (CTS)    +23.1     +9.9      47,069
     together (from global placement)
128  127, global route at 13 ps, detailed route,      750 (GR)     +12.2     +11.1     47,259
     extraction, ECO and finish                                    (GR)      (GR)
==== ================================================ ============ ========= ========= ===========

What each showed:

- Run 121 gave the release build's clock tree stage exactly (50,815 cells)
  on 4 threads, so the trials compare with it.
- The margin alone (run 122) removed 2,532 of the stage's buffers: the
  chain links inside a branch, which read +10 to +20 ps, no longer needed
  one.
- ``-balance_levels`` changed nothing (run 123).
- Delaying the gated branches (run 124, ``balance_gated_branches``, not
  kept) brought the gated registers' mean arrival at FF from 146.6 ps to
  154.5 ps against the free registers' 156.2 ps, and the setup before
  repair from -25.4 ps to -10.5 ps; but the chain links across branches
  went from 499 to 592 endpoints under the margin (worst -42.8 ps to
  -18.4 ps), each still needing a cell, and the count did not fall. The
  links across branches lose hold to the derate on the two trunks below
  the clock pin more than to the mean skew.
- The delay cells (run 125) took 922 HB4xp67 and 4 BUFx2 where run 122 took
  1,779 BUFx2, for less area (5,609.4 um² against 5,644.7 um² at the
  stage).
- With both (run 126) the count rose to 1,028.
- Chains that keep each clock gate's flops together (run 127) cut the
  links across branches, and the stage's count to 566.
- Run 128 routed that tile: 0 router violations, setup +45.2 ps and hold
  +9.8 ps on the flow's extraction with the scan enable free. Its ECO stage
  first counted 159 inputs as unbuffered, since it took only BUF* cells as
  port buffers, and rerouted 622 nets for their new buffers; it was
  stopped, the test was given the delay cells (``is_port_buffer``), and the
  stage then found nothing to mend. ``signoff run --only power`` on its
  final database gave 8.773 mW (hold buffers 0.085 mW against 0.462 mW).

The first pass of commit 3d4e161 (run 129) stopped in the tile's global
placement: with the delay cells freed for every stage, ``buffer_ports`` had
put HB3xp67 at the ``cfg_ack`` output.

.. code-block:: text

   [ERROR FLW-0343] output cfg_ack is driven by output404 (HB3xp67_ASAP7_75t_L), not a buffer

Commit 6a55552 frees them for hold repair alone (``repair_hold``).

4. The pass of 6a55552 (runs 130 to 134)
========================================

``nice make -j2 signoff THREADS=10`` was started at 08:39 in a fresh clone of
6a55552 with an empty ``build/``. The tile's flow, sign-off and release run
passed; the top's sign-off failed on one output path, and make stopped there
with status 2 at 09:55, before ``check-final`` and the own checks.

4.1 Tile flow (run 130)
-----------------------

From the flow's stage reports (setup at SS in ``func``, hold the worse of SS
and FF, the clock tree stage with placement parasitics and the global route
stage with its own):

=============================== ========= ========= ========= =========== =====
Stage                           WNS (ps)  TNS (ps)  Hold (ps) Cells       SLVT
=============================== ========= ========= ========= =========== =====
Floorplan, scan netlist         +47.8     0.0       -8.5      46,221      0.0%
Global placement                -1.6      -1.6      +10.9     45,881      0.0%
Placement, scan chains          +19.0     0.0       +11.1     46,010      0.1%
Clock tree, before repair       -25.3     -150.4    -46.8     46,509      0.2%
Clock tree, after repair        +24.1     0.0       +10.4     47,111      0.3%
Global route, before repair     -23.4     -481.2    +7.6      47,111      0.3%
Global route, after repair      +15.2     0.0       +11.0     47,310      0.6%
Detailed route, extracted       +46.3     0.0       +10.3     47,310      0.6%
=============================== ========= ========= ========= =========== =====

Global routing had no overflow (25.2% of the M2 to M6 resources), detailed
routing took 20.2 minutes on 10 threads and ended with no violation, and
the ECO stage found nothing to mend:

.. code-block:: text

   [INFO FLW-0814] 0 pins over slew or load limits; 0 inputs wired straight to a cell:
   [INFO FLW-0801] no timing violation on the routed database; nothing to change

The hold repair's cells by stage and by what they delay (``make
hold-classes`` queries on the pass's databases):

======================================================== ===== ================
Delays (class of endpoint)                               4_cts 5_1_global_route
======================================================== ===== ================
shift: link inside one gate branch                       183   183
input sample_data, before and after its port buffer      171   198
functional, through logic to an endpoint over the margin 69    220
shift: link across gate branches                         105   109
input cfg_wdata, before and after its port buffer        47    47
input cfg_addr, scan_in, rst_n, cfg_req, cfg_we          16    24
functional: other leaf, other gate                       6     6
scan enable (SE pins)                                    4     4
all                                                      601   791
cell HB4xp67_ASAP7_75t_L                                 595   785
cell BUFx2_ASAP7_75t_L                                   6     6
======================================================== ===== ================

Before repair at the clock tree stage, 546 endpoints were under the 11.5 ps
margin (2,951 under 20 ps in release 1.0.1): the chain links across gate
branches fell from 760 to 101 and those inside a branch from 1,811 to 183.
The inputs are as before (120 sample endpoints at -47.0 ps at worst).

4.2 Tile sign-off (runs 131 and 132)
------------------------------------

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run 131 is make's sign-off run (recorded) and run 132 the release run
(SIGNOFF PASS, 28 checks). Worst slack by mode and corner (run 131's
``report.json``):

====== ====== ===================== =====================
Mode   Corner Setup (ps)            Hold (ps)
====== ====== ===================== =====================
func   SS     +46.3 (+162.4)        +29.4 (+92.4)
func   TT     +282.6 (+227.9)       +18.0 (+62.6)
func   FF     +328.1 (+263.2)       +10.3 (+45.1)
shift  SS     +5,601.9              +29.4
shift  TT     +5,718.4              +18.0
shift  FF     +5,781.5              +10.3
====== ====== ===================== =====================

Register paths, and in brackets output paths.

The worst hold path at FF is
``u_registers.u_shadow_hysteresis.value[3]`` to ``u_registers.cell_904/D``
(+10.3 ps), the worst setup path at SS ``u_tracker.mid_far_met`` to
``u_below.g_bin[3].count[14]`` (+46.3 ps). Other figures: IR drop VDD
0.364% and VSS 0.387% (both at ``clkbuf_leaf_98_clk_regs``, limit 0.6%);
worst slew 285.3 ps at SS (``u_input.cell_318/A``, limit 320); port skew
18.0 ps at SS; clock slew 40.6 ps at TT; power 8.789 mW at TT on the
workload; cell area 5,609.2 um²; 0 router violations; mutants 30 of 30 and
20 of 20; coverage 100% of lines and 99.27% of branches.

4.3 Top flow and sign-off (runs 133 and 134)
--------------------------------------------

The top's flow is that of release 1.0.1 (the chain grouping changes nothing
there, as the top has no clock gate) on the new tile's views. Its setup
repair at global route reached +21.4 ps on ``scan_out[7]``, but the stage
ended at -3.7 ps on that path after its hold buffers and the incremental
route (one repeater of the chain had been removed and the others were left
LVT, where release 1.0.1's were SLVT). The ECO stage read +7.7 ps and, with
a setup margin of 0, only put in its 183 hold buffers. Sign-off failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 24 s
   SIGNOFF FAIL trigger_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Data arrival at ``scan_out[7]`` is 972.5 ps in both, but the output budget
counts from another register: the flow (SS and FF loaded) took
``u_capture0.captured_level[4]`` at 1,410.1 ps, sign-off (one corner at a
time) ``u_top_registers.level_qualify[5]`` at 1,400.1 ps, so sign-off read
-2.4 ps where the flow read +7.6 ps. In release 1.0.1 the same path read
+53.6 ps in the flow and +38.0 ps in sign-off.

Other figures of run 134: hold +46.5 / +29.2 / +18.8 ps at SS / TT / FF in
both modes; power 74.07 mW at TT, with each tile at the 8.789 mW of run 131
and the top's own logic at 3.763 mW; IR drop VDD 1.713% (12 mV, at
``u_trigger_record.trig_record[26]``, the east end) and VSS 1.376% (at a hold
buffer beside it), limit 1.8%; worst slew 311.7 ps at SS on ``place3106/Y``
(limit 320).

Commit 2090b0d gives the top's ECO stage a setup margin of 20 ps, the flow's
own, so that such a path is mended on the routed wires.

5. The top's ECO stage again (runs 135 and 136)
===============================================

In the same clone, updated to 2090b0d, ``make final-top`` ran the top's ECO
stage again from its routed database (the tile's ECO database was held as
it was with ``-o``, since its stage's only change is the new margin's
default of 0). The stage mended the path by flavour alone and put in the
same 183 hold buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 183 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The flow then read +27.4 ps of setup and +19.2 ps of hold (run 135). The
top's sign-off run on it (run 136, recorded in the clone) passed:

.. code-block:: text

   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====== ====== ===================== ===========
Mode   Corner Setup (ps)            Hold (ps)
====== ====== ===================== ===========
func   SS     +124.2 (+17.4)        +46.5
func   TT     +240.0 (+118.0)       +29.2
func   FF     +277.9 (+180.0)       +18.8
shift  SS     +562.0                +46.5
shift  TT     +676.4                +29.2
shift  FF     +743.1                +18.8
====== ====== ===================== ===========

Register paths, and in brackets output paths, whose worst is ``u_tile7``
to ``scan_out[7]`` at every corner. Other figures of run 136: power 74.07 mW
at TT with the tiles at 8.789 mW each; IR drop VDD 1.713% and VSS 1.376%
(limit 1.8%), at the east end as in run 134; worst slew 311.7 ps at SS on
``place3106/Y`` (limit 320); 9,171 cells, 1,072.4 um². ``make
power-sources-check`` passed on it. These runs are not a release: the
clone was not built by one uninterrupted pass of one commit.

``make check-final own-checks`` then ran in the clone (with the tile's ECO
database held by ``-o`` again) and passed, status 0:

.. code-block:: text

   0 failed                                   (check_floorplan.py, both final databases)
   PASS channel_tile: no input port drives more than its buffer
   PASS trigger_top: no input port drives more than its buffer
   SCAN_SHIFT PASS channel_tile
   SCAN_SHIFT PASS trigger_top
   SCAN_CASE PASS tile: instance u_below.g_bin[2].count[12]$_SDFF_PP0_ as the case places it (listing, listing)
   FOUR_STATE PASS channel_tile, 400 cycles after reset
   FOUR_STATE PASS trigger_top, 1000 clk cycles after reset
   FLAT TIMING PASS                           (setup +35.34 / +200.73 ps at SS / FF, hold +30.48 / +9.31 ps)
   CLOCK SKEW MEASURED
   IR MAPS PASS                               (sums VDD 2.596%, VSS 2.204% at 1.25x)

The planted scan fault now sits at chain 3, position 446 (486 before the
chains were regrouped). The combined die map's worst point at 1.25 times
the workload is VDD 2.141% in the top at its east end and VSS 1.805% in
``u_tile6``, against 3%. Flat hold at FF fell from +15.45 ps to +9.31 ps.
The paths through the tile pins read at least +20.43 ps (``u_tile0``'s
``event_level[6]`` into ``u_capture0``) and the top's own at least +18.8 ps
in sign-off, so the worst lies inside a tile, which reads +10.3 ps alone.

6. Before and after
===================

Release 1.0.1 (runs 115 to 120) against the pass of 6a55552 (tile, runs 130
to 132) with the top's ECO stage of 2090b0d (runs 135 and 136):

=================================== ================== ==================
Figure                              Release 1.0.1      This build
=================================== ================== ==================
Tile hold cells, all stages         4,479 (BUFx2)      791 (785 HB4xp67)
Tile hold cells, clock tree stage   4,311              601
Tile hold cells, global route       168                190
Tile routed cells                   50,991             47,310
Tile cell area (sign-off)           5,853.8 um²        5,609.2 um²
Tile placed utilization (flow)      58.4%              56.0%
Tile power, all                     9.136 mW           8.789 mW
  clock network                     1.998 mW           1.996 mW
  registers                         3.389 mW           3.398 mW
  combinational and other buffers   3.287 mW           3.305 mW
  hold cells                        0.462 mW           0.089 mW
Tile register setup SS / TT / FF    +40.0 / +278.8 /   +46.3 / +282.6 /
                                    +333.3 ps          +328.1 ps
Tile hold SS / TT / FF (both)       +39.2 / +25.9 /    +29.4 / +18.0 /
                                    +16.8 ps           +10.3 ps
Tile IR drop VDD / VSS              0.407% / 0.364%    0.364% / 0.387%
Tile worst slew (limit 320 ps)      280.4 ps           285.3 ps
Top own cells                       9,010              9,171
Top hold cells                      924                1,045
Top power (tiles included)          76.80 mW           74.07 mW
Top own power                       3.714 mW           3.763 mW
Top setup at SS, output / register  +38.0 / +99.4 ps   +17.4 / +124.2 ps
Top hold SS / TT / FF (both)        +39.9 / +27.5 /    +46.5 / +29.2 /
                                    +19.8 ps           +18.8 ps
Top IR drop VDD / VSS               1.227% / 1.098%    1.713% / 1.376%
Top worst slew (limit 320 ps)       308.3 ps           311.7 ps
Flat setup at SS / hold at FF       +40.45 / +15.45 ps +35.34 / +9.31 ps
IR map sums VDD / VSS at 1.25x      2.042% / 1.827%    2.596% / 2.204%
=================================== ================== ==================

The tile's hold cells fell to 17.7% of release 1.0.1's, and its power by
0.347 mW (3.8%), 0.373 mW of it in the hold cells. The whole die's power
fell by 2.73 mW.

7. Not done and noticed
=======================

- Release 1.1 is not named: the final commit has not had one uninterrupted
  ``make signoff`` from a clean clone, the top has no release run, and
  ``make handoff handoff-cases``, the IR maps, the pictures,
  ``runs/signoff.csv`` and the documents' figures are still release
  1.0.1's.
- The top's VDD drop rose from 1.227% to 1.713% of its 1.8% share at the
  east end beside the trigger record's registers, where the top's own
  power barely changed. The map was not studied; it is the thinnest margin
  of this build.
- The top's margins were not derived: its ECO stage changed cells in every
  build, so ``make hold-correlation`` has no routed netlist of its own
  estimate there. Of its 924 hold buffers in release 1.0.1, 740 were on
  chain links inside one branch, as the tile's were, and the top's ECO put
  in 183 this time against 98.
- The flow times the output budgets from a reference register chosen with
  SS and FF loaded, sign-off from one chosen a corner at a time (10 ps
  apart on the top here). The ECO margin covers it; the choice itself is
  unchanged.
- The inputs still take one or two delay cells each (about 270 of the
  791): their hold counts from a reference register on the early derate
  against a capture register on the late one, with no common path.
- ``scripts/hold_classes.tcl`` and ``scripts/hold_correlation.tcl`` repeat
  the stages' six lines of timing set-up, so that they time as the stages
  do (``duplicates``).
