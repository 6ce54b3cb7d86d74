.. ============================================================================
.. runs.rst -- table of the implementation runs
.. ============================================================================

====================
Implementation runs
====================

1. Runs
=======

Every run is at full size on the RTL of its day, on 6 to 8 threads. Setup
is at SS (0.63 V, 100 C) in mode ``func``, with 5% OCV derates early and late
on cells and nets, and 30 ps setup and 8 ps hold uncertainty. Up to placement
the clocks are ideal and hold is at SS before the clock tree and hold repair.
From the clock tree on, clocks are propagated and hold is the worse of SS
and FF, on estimated wires at the clock tree, on global-route parasitics at
global route, and on OpenRCX's extraction after detailed routing. Overflow is
the global router's total on the level's signal layers. DRC counts the
violations of ``check_placement`` up to the clock tree and the detailed
router's violations after routing. Area is the standard cell area, and cells
leave out taps, end caps and fill. The top's area and cells are its own,
without the eight tiles.

The table lists every run that decided something, failed ones too. Runs 6
and 9 ran the stage scripts directly in a scratch folder (run 6 with plain
global placement), and run 54 did the same for the top; all others ran
through ``make``. Runs 52 to 54 are described in the record *the closure
pass*, runs 55 to 68, which ran on 10 threads, in the record *the
closing make signoff*, runs 69 to 77, also on 10 threads, in the record
*the release build*, runs 78 to 83, on 10 threads, in the record *one
make signoff from a clean clone*, runs 84 to 92, on 10 threads, in the
record *make signoff after the tile input margin*, runs 93 to 106, on
10 threads, in the record *uninterrupted make signoff from clean clones*,
runs 107 to 113, on 10 threads, in the record *repeatable synthesis
and make signoff from a clean clone*, runs 114 to 120, on 10 threads,
in the record *early timing models, port buffers and release 1.0.1*, and
runs 121 to 136 in the record *the tile's hold repair recovered*; runs 121
to 128 ran the stage scripts on 4 or 8 threads in scratch folders, and
runs 129 to 136 ran through ``make`` on 10 threads. Runs 150 to 156, on 8
threads, are described in the record *the limit converter within the die
area goals*. Runs 157 to 163 are described in the record *bench cases for
the margins' hysteresis and the sortings*; runs 157 and 158 (``make
bench``) judged the benches of cf364d6 alone, with no layout, and runs 159
to 163 rebuilt both levels from a clean clone of 0557323 on 8 threads.
Run 40 wrote the tile's figures to ``runs/signoff.csv`` with ``signoff run --record``, which the check
``record`` compares later runs with. Runs 24 to 40 are of the
frozen RTL (commit 859460f) and are described in the records *the tile from
placement to GDS*, *the top from placement to GDS* and *whole sign-off runs
of the tile* and *of the top*. The sign-off runs' figures are sign-off's own,
on its extraction, with hold the worst over SS, TT and FF in both modes, and
DRC the markers outside the kit's stock classes. Cells in the tile's sign-off
rows include taps.

==== ============ ============================== ======== ======== ======= ======== === ======= ======
Run  Level        Stage reached                  WNS      TNS      Hold    Overflow DRC Area    Cells
                                                 (ps)     (ps)     (ps)                 (um2)
==== ============ ============================== ======== ======== ======= ======== === ======= ======
1    channel_tile synthesis, ``dfflibmap``       --       --       --      --       --  5,630.9 50,312
2    channel_tile synthesis, ``flop_map.v``      --       --       --      --       --  5,552.9 48,416
3    channel_tile global placement; stopped in   --       --       --      --       --  --      --
                  scan stitching (name lookup)
4    channel_tile global placement; stopped in   --       --       --      --       --  --      --
                  the supply check
5    channel_tile global placement; stopped in   --       --       --      --       --  --      --
                  the grid check
6    channel_tile placement, plain global        -9.0     -51.7    -9.0    0        0   5,223.9 43,540
                  placement
7    channel_tile placement, timing-driven       +0.4     0.0      -9.0    0        0   5,209.2 43,867
8    trigger_top  global placement; stopped in   --       --       --      --       --  --      --
                  the unconstrained endpoint
                  check
9    trigger_top  placement                      +103.9   0.0      +1.8    0        0   946.4   7,518
10   channel_tile placement, cells named by unit +0.4     0.0      -9.0    0        0   5,195.9 43,723
11   trigger_top  placement                      +113.8   0.0      +2.8    0        0   946.0   7,494
12   trigger_top  global placement; diverged     --       --       --      --       --  --      --
                  with inclusive capture regions
13   trigger_top  placement, capture fences      +125.2   0.0      +11.4   0        0   964.0   7,664
14   channel_tile placement, spine buffer as     -0.1     -0.1     -9.8    0        0   --      44,447
                  the inputs' driver
15   trigger_top  placement                      +120.9   0.0      +8.6    0        0   --      7,668
16   channel_tile placement                      +0.7     0.0      -9.7    0        0   5,333.6 44,569
17   trigger_top  placement                      +114.9   0.0      +8.2    0        0   961.0   7,664
18   channel_tile placement, ``.ci/run`` from a  -0.3     -0.3     -9.5    0        0   5,338.8 44,631
                  clean clone of be2f335
19   trigger_top  placement, ``.ci/run`` from a  +112.0   0.0      +3.0    0        0   945.9   7,501
                  clean clone of be2f335
20   channel_tile placement, chains kept off     -2.6     -2.9     -10.2   0        0   5,337.8 44,615
                  first synchronizer stages
21   trigger_top  placement, chains kept off     +117.4   0.0      +9.4    0        0   962.0   7,670
                  first synchronizer stages
22   channel_tile placement                      +0.4     0.0      -10.0   0        0   5,315.4 44,327
23   trigger_top  placement                      +145.4   0.0      +7.9    0        0   961.2   7,669
24   channel_tile placement, RTL of 859460f      +3.5     0.0      -7.3    0        0   5,239.3 43,477
25   channel_tile placement, synthesis repeated  +12.9    0.0      -9.8    0        0   5,237.3 43,461
26   channel_tile clock tree; stopped with       --       --       --      --       --  --      --
                  CTS-0118 (two corners loaded)
27   channel_tile clock tree and repair          +1.9     0.0      +8.7    --       0   5,420.7 45,010
28   channel_tile global route and repair        -2.3     -4.0     +8.5    0        --  5,424.3 45,050
29   channel_tile detailed route; stopped with   --       --       --      --       --  --      --
                  DRT-0509
30   channel_tile detailed route, extracted      +10.7    0.0      +2.1    0        0   5,424.3 45,050
31   trigger_top  clock tree on the placed       -743.2   -16992.0 -712.1  --       --  985.3   7,821
                  tile's views (trial)
32   trigger_top  placement, routed tile views   +3.0     0.0      +8.7    0        0   959.1   7,661
33   trigger_top  clock tree and repair          +3.1     0.0      +8.5    --       0   1,016.0 8,283
34   trigger_top  global route and repair        -34.6    -34.6    -3.6    0        --  1,043.1 8,636
35   trigger_top  detailed route, extracted      +30.5    0.0      -2.2    0        0   1,043.1 8,636
36   channel_tile whole sign-off run; patches    +14.2    0.0      -0.8    --       --  5,434.9 45,293
                  dropped by the ECO stage
37   channel_tile whole sign-off run             +14.2    0.0      -0.8    --       0   5,434.9 45,293
38   trigger_top  whole sign-off run; stopped,   --       --       --      --       --  --      --
                  netlist unreadable
39   trigger_top  whole sign-off run             -5.7     -5.7     +1.7    --       --  --      --
40   channel_tile whole sign-off run, recorded   +14.2    0.0      -0.8    --       0   5,434.9 45,293
41   channel_tile synthesis, inverter after QN;  --       --       --      --       --  5,081.3 45,534
                  ``rtl`` proved on its netlist
42   trigger_top  scratch, placement to global   -41.1    --       +12.9   0        --  --      9,035
                  route on run 35's tile views
43   channel_tile placement                      +30.2    0.0      -4.5    0        0   5,275.1 44,769
44   channel_tile clock tree to detailed route,  -18.2    -51.2    +17.9   0        0   5,670.9 49,200
                  extracted; ECO by
                  repair_timing stopped, 350
                  violations after one pass
45   channel_tile ECO with resized cells freed;  --       --       --      --       220 --      --
                  stopped in its first pass
46   channel_tile ECO by flavour swaps in the    +11.7    0.0      +17.9   --       --  5,670.9 49,200
                  incremental route; 88 nets
                  lost their wires
47   channel_tile ECO by flavour swaps (43       +11.7    0.0      +17.9   --       0   5,670.9 49,200
                  cells), fill, GDS, views
48   channel_tile whole sign-off run, recorded:  +12.8    0.0      +17.9   --       0   5,681.5 --
                  SIGNOFF PASS
49   trigger_top  placement                      +18.3    0.0      +30.2   0        0   965.9   7,962
50   trigger_top  clock trees to detailed route, +21.8    0.0      +15.0   0        0   1,051.4 8,940
                  extracted; ECO with nothing
                  to mend; fill, GDS
51   trigger_top  whole sign-off run, recorded:  +4.4     0.0      +14.9   --       0   1,051.4 8,940
                  SIGNOFF FAIL (electrical,
                  and a stale drc row)
52   channel_tile make signoff from a clean      -32.5    -121.5   +17.5   --       0   5,676.3 49,270
                  clone of 19c8829: detailed
                  route; ECO stopped, 177
                  violations in its first pass
53   channel_tile new tracker (21bda08), setup   +27.1    0.0      +16.1   --       0   5,852.8 50,788
                  margin: detailed route,
                  extracted; ECO with nothing
                  to mend
54   trigger_top  scratch, run 47's tile views:  +72.8    0.0      +12.0   --       0   1,050.4 8,888
                  to GDS; electrical failed
                  (test_mode, 549 ps)
55   channel_tile make signoff from a clean      +38.1    0.0      +16.2   0        0   5,845.3 50,980
                  clone of 85ecb88: detailed
                  route, extracted; ECO with
                  nothing to mend
56   channel_tile whole sign-off run; gatesim    +38.1    0.0      +16.2   --       0   --      --
                  failed (bench judged cfg_ack
                  from cycle 1)
57   channel_tile whole sign-off run, bench of   +38.1    0.0      +16.2   --       0   --      --
                  a8f6fef: SIGNOFF PASS
58   trigger_top  detailed route; stopped by     --       --       --      --       --  --      --
                  the machine's replacement
59   channel_tile make signoff from a clean      +45.7    0.0      +16.4   0        0   5,849.0 51,043
                  clone of a8f6fef, replaced
                  machine: detailed route,
                  extracted; ECO with nothing
                  to mend
60   channel_tile whole sign-off run, recorded:  +45.7    0.0      +16.4   --       0   5,859.7 --
                  SIGNOFF PASS
61   channel_tile ``signoff run --release``:     +45.7    0.0      +16.4   --       0   5,859.7 --
                  SIGNOFF PASS
62   trigger_top  placement to detailed route,   +86.1    0.0      +6.9    0        0   1,056.7 8,953
                  extracted; ECO with nothing
                  to mend (it looked at slack
                  alone)
63   trigger_top  whole sign-off run: SIGNOFF    +85.2    0.0      +5.7    --       0   1,056.7 --
                  FAIL (electrical: two slews
                  over 320 ps, scan_in[9]
                  unbuffered)
64   trigger_top  ECO of cf81aa6: scan_in[9]     +86.1    0.0      +16.2   --       0   1,057.0 8,956
                  buffered, two drivers sized
                  up, two hold buffers; fill,
                  GDS
65   channel_tile whole sign-off run, recorded:  +45.7    0.0      +16.4   --       0   5,859.7 --
                  SIGNOFF PASS (as run 60)
66   trigger_top  whole sign-off run, recorded:  +85.2    0.0      +16.2   --       0   1,057.0 --
                  SIGNOFF PASS
67   channel_tile ``signoff run --release`` on   +45.7    0.0      +16.4   --       0   5,859.7 --
                  cf81aa6: SIGNOFF PASS
68   trigger_top  ``signoff run --release``:     +85.2    0.0      +16.2   --       0   1,057.0 --
                  SIGNOFF PASS
69   channel_tile make signoff from a clean      +53.0    0.0      +17.5   0        0   5,811.1 50,544
                  clone of fc07274 (output
                  buffers at their pins):
                  detailed route, extracted;
                  ECO with nothing to mend
70   channel_tile whole sign-off run, recorded:  +53.0    0.0      +16.2   --       0   5,821.8 --
                  SIGNOFF PASS
71   channel_tile ``signoff run --release`` on   +53.0    0.0      +16.2   --       0   5,821.8 --
                  0d8b789: SIGNOFF PASS
72   trigger_top  placement to detailed route,   +62.3    0.0      +16.3   0        0   1,052.4 8,913
                  extracted; ECO stopped (an
                  INVx4 at 333.9 ps left over
                  the slew limit)
73   channel_tile whole sign-off run on          +53.0    0.0      +16.2   --       0   5,821.8 --
                  3178883, recorded: SIGNOFF
                  PASS (as run 70)
74   trigger_top  ECO of 3178883: four drivers   +62.3    0.0      +16.3   --       0   1,052.5 8,913
                  sized up; fill, GDS
75   channel_tile ``signoff run --release`` on   +53.0    0.0      +16.2   --       0   5,821.8 --
                  3178883: SIGNOFF PASS
76   trigger_top  whole sign-off run, recorded:  +50.1    0.0      +13.5   --       0   1,052.5 --
                  SIGNOFF PASS
77   trigger_top  ``signoff run --release`` on   +50.1    0.0      +13.5   --       0   1,052.5 --
                  3178883: SIGNOFF PASS
78   channel_tile make signoff from a clean      +43.7    0.0      +17.2   0        0   5,840.6 50,936
                  clone of f8e0bab, one pass:
                  detailed route, extracted;
                  ECO with nothing to mend
79   channel_tile whole sign-off run, recorded:  +43.7    0.0      +17.2   --       0   5,851.3 --
                  SIGNOFF PASS
80   trigger_top  placement to detailed route,   +42.1    0.0      +7.9    0        0   1,049.7 8,888
                  extracted; ECO: four drivers
                  sized up, ``scan_in[9]``
                  buffered, two hold buffers;
                  fill, GDS
81   channel_tile ``signoff run --release`` on   +43.7    0.0      +17.2   --       0   5,851.3 --
                  f8e0bab: SIGNOFF PASS
82   trigger_top  whole sign-off run, recorded:  +43.5    0.0      +1.3    --       0   1,050.0 8,891
                  SIGNOFF PASS
83   trigger_top  ``signoff run --release`` on   +43.5    0.0      +1.3    --       0   1,050.0 --
                  f8e0bab: SIGNOFF PASS
84   channel_tile make signoff from a clean      +42.8    0.0      +13.5   0        0   5,843.8 50,984
                  clone of 469ee95 (tile input
                  margin at the top): detailed
                  route, extracted; ECO with
                  nothing to mend
85   channel_tile whole sign-off run, recorded:  +42.8    0.0      +13.5   --       0   5,854.5 --
                  SIGNOFF PASS
86   channel_tile ``signoff run --release`` on   +42.8    0.0      +13.5   --       0   5,854.5 --
                  469ee95: SIGNOFF PASS
87   trigger_top  placement to detailed route,   +51.4    0.0      +14.9   0        0   1,053.4 8,910
                  extracted; ECO stopped
                  (``DRT-1231``, no access
                  point on an unchanged
                  flop's scan enable pin)
88   channel_tile whole sign-off run on          +42.8    0.0      +13.5   --       0   5,854.5 --
                  the first ECO change (same
                  database):
                  SIGNOFF PASS
89   trigger_top  first ECO change, routed again --       --       --      --       59  --      --
                  in the same session: stopped
                  with 59 violations
90   channel_tile whole sign-off run on          +42.8    0.0      +13.5   --       0   5,854.5 --
                  43eec4a (same database):
                  SIGNOFF PASS
91   trigger_top  ECO of 43eec4a, second run:    --       --       --      --       0   --      8,956
                  46 hold buffers, routed to
                  no violation; fill, GDS
92   trigger_top  whole sign-off run, recorded:  +39.6    0.0      +18.5   --       0   --      --
                  SIGNOFF PASS
93   channel_tile make signoff from a clean      +22.8    0.0      +16.8   0        0   5,833.3 50,823
                  clone of 6a5d30d, without a
                  stop: detailed route,
                  extracted; ECO with nothing
                  to mend
94   channel_tile whole sign-off run, recorded:  +22.8    0.0      +12.9   --       0   5,843.9 --
                  SIGNOFF PASS
95   channel_tile ``signoff run --release`` on   +22.8    0.0      +12.9   --       0   5,843.9 --
                  6a5d30d: SIGNOFF PASS
96   trigger_top  placement to detailed route,   +35.0    0.0      +12.8   0        0   1,057.9 8,981
                  extracted; ECO: 3 drivers
                  sized up, 64 hold buffers,
                  routed to no violation in
                  its first run
97   trigger_top  whole sign-off run, recorded:  +16.7    0.0      +17.6   --       0   1,057.9 --
                  SIGNOFF PASS (IR VDD 1.727%
                  of 1.8%, slew 316.7 of 320 ps)
98   trigger_top  ``signoff run --release`` on   +16.7    0.0      +17.6   --       0   1,057.9 --
                  6a5d30d: SIGNOFF PASS
99   channel_tile make signoff from a clean      +44.0    0.0      +17.1   0        0   5,839.5 50,766
                  clone of a2bc42e: detailed
                  route, extracted; ECO with
                  nothing to mend
100  channel_tile whole sign-off run, recorded:  +44.0    0.0      +17.1   --       0   5,839.5 --
                  SIGNOFF PASS
101  trigger_top  placement to detailed route    +10.8    0.0      +13.6   0        0   --      --
                  (extracted); ECO against a
                  300 ps slew limit: 34 drivers
                  sized, 20 buffers, 58 hold
                  buffers, routed clean
102  trigger_top  whole sign-off run: SIGNOFF    +33.9    0.0      +13.8   --       0   --      --
                  FAIL (electrical: wire4734/A
                  323.9 ps at SS); make stopped
103  channel_tile make signoff from a clean      +11.9    0.0      +16.6   0        0   5,845.7 51,017
                  clone of df959d3, without a
                  stop: detailed route,
                  extracted; ECO: one driver
                  sized up twice
104  channel_tile whole sign-off run, recorded:  +11.9    0.0      +16.6   --       0   5,856.5 --
                  SIGNOFF PASS
105  trigger_top  placement to detailed route,   +44.6    0.0      +14.0   0        0   1,058.3 8,972
                  extracted; ECO: 1 buffer,
                  scan_in[9] buffered, 40 hold
                  buffers, routed clean in its
                  first run
106  trigger_top  whole sign-off run, recorded:  +30.8    0.0      +19.7   --       0   1,058.3 --
                  SIGNOFF PASS
107  channel_tile make signoff from a clean      +15.7    0.0      +17.5   0        --  --      51,825
                  clone of 1225056 (a sort after
                  each splitnets): 47,677 cells
                  synthesized, die 10,731 um2
                  over its goal; global route,
                  stopped in detailed routing
108  channel_tile make signoff from a clean      +43.0    0.0      +14.0   0        0   5,843.3 51,002
                  clone of 815dec7: detailed
                  route, extracted; ECO with
                  nothing to mend
109  channel_tile whole sign-off run, recorded:  +43.0    0.0      +14.0   --       0   5,854.0 --
                  SIGNOFF PASS
110  channel_tile ``signoff run --release`` on   +43.0    0.0      +14.0   --       0   5,854.0 --
                  815dec7: SIGNOFF PASS
111  trigger_top  placement to detailed route,   +34.9    0.0      +16.7   0        0   1,053.8 9,139
                  extracted; ECO: 1 driver
                  sized up, 234 hold buffers,
                  routed clean in its first run
112  trigger_top  whole sign-off run, recorded:  +18.9    0.0      +19.3   --       0   1,070.8 --
                  SIGNOFF PASS
113  trigger_top  ``signoff run --release`` on   +18.9    0.0      +19.3   --       0   1,070.8 --
                  815dec7: SIGNOFF PASS
114  channel_tile make signoff from a clean      +46.5    0.0      +16.5   0        0   5,813.0 50,921
                  clone of 20b32a5: the scan
                  enable buffered ahead of
                  repair, 144 scan enable pins
                  over the slew limit after
                  routing; stopped in the top's
                  global placement
115  channel_tile make signoff from a clean      +40.0    0.0      +16.8   0        0   5,843.1 50,991
                  clone of 7cf111f: detailed
                  route, extracted; ECO with
                  nothing to mend
116  channel_tile whole sign-off run, recorded:  +40.0    0.0      +16.8   --       0   5,853.8 --
                  SIGNOFF PASS
117  channel_tile ``signoff run --release`` on   +40.0    0.0      +16.8   --       0   5,853.8 --
                  7cf111f: SIGNOFF PASS
118  trigger_top  placement to detailed route,   +53.6    0.0      +20.0   0        0   1,058.8 9,010
                  extracted, on the tile's late
                  and early views; ECO: 3
                  drivers sized up, 98 hold
                  buffers, routed clean in its
                  first run
119  trigger_top  whole sign-off run, recorded:  +38.0    0.0      +19.8   --       0   1,058.8 --
                  SIGNOFF PASS
120  trigger_top  ``signoff run --release`` on   +38.0    0.0      +19.8   --       0   1,058.8 --
                  7cf111f: SIGNOFF PASS
121  channel_tile clock tree stage, release      +21.4    0.0      -1.1    --       --  5,829.3 50,815
                  1.0.1 flow again on 4
                  threads (scratch)
122  channel_tile clock tree stage, hold margin  +22.0    0.0      +8.9    --       --  5,644.7 48,283
                  11 ps: 1,779 hold buffers
                  (scratch)
123  channel_tile as 122, ``-balance_levels``:   +22.0    0.0      +8.9    --       --  5,644.7 48,283
                  the same tree (scratch)
124  channel_tile as 122 with gated branches     +23.1    0.0      +8.9    --       --  5,649.2 48,329
                  delayed at their gates: 1,787
                  hold buffers (scratch)
125  channel_tile as 122 with delay cells: 926   +11.1    0.0      +11.0   0        --  5,636.9 47,696
                  hold cells; 1,181 after global
                  route at 13 ps (scratch)
126  channel_tile 124 and 125 together: 1,028    +21.7    0.0      +8.9    --       --  5,623.7 47,570
                  hold cells (scratch)
127  channel_tile as 125 with chains grouped by  +23.1    0.0      +9.9    --       --  5,542.7 47,069
                  clock gate: 566 hold cells
                  (scratch)
128  channel_tile 127 to detailed route,         +45.2    0.0      +9.8    0        0   --      47,259
                  extracted: 750 hold cells;
                  ECO stopped on 159 inputs
                  taken as unbuffered, then
                  nothing to mend (scratch)
129  channel_tile make signoff from a clean      --       --       --      --       --  --      --
                  clone of 3d4e161: stopped in
                  global placement, HB3xp67 at
                  ``cfg_ack``
130  channel_tile make signoff from a clean      +46.3    0.0      +10.3   0        0   5,598.5 47,310
                  clone of 6a55552: detailed
                  route, extracted; ECO with
                  nothing to mend; 791 hold
                  cells
131  channel_tile whole sign-off run, recorded:  +46.3    0.0      +10.3   --       0   5,609.2 --
                  SIGNOFF PASS
132  channel_tile ``signoff run --release`` on   +46.3    0.0      +10.3   --       0   5,609.2 --
                  6a55552: SIGNOFF PASS
133  trigger_top  placement to detailed route,   +7.6     0.0      +19.2   0        0   1,072.4 9,171
                  extracted, on run 130's views;
                  ECO: 183 hold buffers, setup
                  left at +7.7 ps (margin 0)
134  trigger_top  whole sign-off run, recorded:  -2.4     -2.4     +18.8   --       0   1,072.4 --
                  SIGNOFF FAIL, slack
                  (``scan_out[7]``)
135  trigger_top  ECO stage again with 2090b0d   +27.4    0.0      +19.2   --       0   1,072.4 9,171
                  in the same clone: 2 cells to
                  SLVT, 183 hold buffers, routed
                  clean
136  trigger_top  whole sign-off run, recorded   +17.4    0.0      +18.8   --       0   1,072.4 --
                  in the clone: SIGNOFF PASS
137  channel_tile make signoff from a clean      +17.0    0.0      +9.0    0        0   5,977.6 50,511
                  clone of ed0588c: global route
                  -76.3 ps after its hold
                  repair, detailed route -47.3;
                  ECO: 99 cells to SLVT; 260
                  hold cells
138  channel_tile global route stage on run      +13.8    0.0      +11.2   --       --  5,977.6 50,511
                  137's clock tree database,
                  hold repair with a 20 ps
                  setup margin (scratch)
139  channel_tile global route stage as in run   +20.6    0.0      +11.2   --       --  5,977.9 50,515
                  137, with a setup repair
                  after the hold repair
                  (scratch)
140  channel_tile whole sign-off run, recorded:  +17.0    0.0      +7.6    --       0   5,988.3 --
                  SIGNOFF FAIL, goals (die
                  11,192 um²)
141  channel_tile power and IR drop over the     --       --       --      --       --  --      --
                  whole workload run (no
                  window): 8.876 mW, 0.435%
142  channel_tile whole sign-off run with the    +17.0    0.0      +7.6    --       0   5,988.3 --
                  die area goal pending:
                  SIGNOFF OPEN
143  trigger_top  placement to global route on   --       --       --      225      --  --      --
                  run 137's views (ed0588c):
                  GRT-0116 at the centre pin
                  groups
144  trigger_top  floorplan to detailed route,   +36.7    0.0      +19.8   0        0   1,076.3 9,156
                  extracted, with the tiles
                  lifted one row (5b11116);
                  ECO: 58 cells, 181 nets
145  trigger_top  whole sign-off run, recorded:  +20.8    0.0      +17.8   --       0   1,076.3 --
                  SIGNOFF FAIL, ir (VSS
                  1.871%); goals and levels
                  open
146  trigger_top  floorplan to detailed route,   +36.8    0.0      +19.8   0        0   1,076.0 9,153
                  extracted, with the centred
                  bump lattice (b7f2091)
147  trigger_top  whole sign-off run: FAIL, ir   --       --       --      --       --  --      --
                  (VSS 1.864%); stopped after
                  its IR check
148  trigger_top  floorplan to detailed route,   +39.5    0.0      +20.1   0        0   1,111.1 9,616
                  extracted, with strap pairs
                  at the spine's ends (a5dd1c8)
149  trigger_top  whole sign-off run, recorded:  +27.7    0.0      +19.9   --       0   1,111.1 --
                  SIGNOFF OPEN (goals, levels);
                  IR VDD 0.762%, VSS 0.871%
150  channel_tile make signoff from a clean      +30.9    0.0      +9.2    0        0   5,639.0 47,698
                  clone of 1cb4619: die 10,517
                  um², global route -32.3 ps
                  before its setup repair,
                  +10.3 after; 843 hold cells;
                  ECO changed nothing
151  channel_tile whole sign-off run, recorded:  +30.9    0.0      +9.2    --       0   5,649.7 --
                  SIGNOFF PASS; one converter
                  mutant survives
152  trigger_top  floorplan to detailed route,   +80.6    0.0      +16.2   0        0   1,079.4 9,208
                  extracted, on run 150's
                  views: die 107,599 um²; ECO
                  252 hold buffers
153  trigger_top  whole sign-off run, recorded:  +76.4    0.0      +18.3   --       0   1,079.4 --
                  SIGNOFF PASS; IR VDD 0.756%,
                  VSS 0.868%
154  channel_tile whole sign-off run with the    +30.9    0.0      +9.2    --       0   5,649.7 --
                  bench of a9ad7a7, recorded:
                  SIGNOFF PASS; mutants 30 of
                  30, 20 of 20
155  channel_tile release run: SIGNOFF PASS,     +30.9    0.0      +9.2    --       0   5,649.7 --
                  record 29 of 29
156  trigger_top  release run: SIGNOFF PASS,     +76.4    0.0      +18.3   --       0   1,079.4 --
                  record 22 of 22
157  channel_tile ``signoff run --only``         --       --       --      --       --  --      --
                  lock, design, bench, mutants
                  and coverage with the bench of
                  cf364d6: mutants 30 of 30, 20
                  of 20; lines 100%, branches
                  99.25%
158  trigger_top  the same with the bench of     --       --       --      --       --  --      --
                  cf364d6 (eleven runs):
                  mutants 29 of 30, 19 of 20;
                  lines and branches 100%
159  channel_tile floorplan to GDS and views,    +30.9    0.0      +9.2    0        0   5,639.0 47,698
                  from a clean clone of 0557323;
                  647 hold cells at the clock
                  tree stage, as in run 150
160  channel_tile whole sign-off run, recorded:  +30.9    0.0      +9.2    --       0   5,649.7 --
                  SIGNOFF PASS; figures equal to
                  run 151
161  channel_tile ``--only`` bench, gatesim,     --       --       --      --       --  --      --
                  mutants and coverage on
                  49bb865: all passed
162  trigger_top  floorplan to GDS on run 159's  +80.6    0.0      +16.2   0        0   1,079.4 9,208
                  views; ECO 252 hold buffers,
                  as in run 152
163  trigger_top  whole sign-off run, recorded:  +76.4    0.0      +18.3   --       0   1,079.4 --
                  SIGNOFF PASS; figures equal to
                  run 153
==== ============ ============================== ======== ======== ======= ======== === ======= ======

Runs 1 and 2 are of the first RTL (``BINS`` = 32). Runs 3 to 13 are of the
second (``BINS`` = 24, 43,191 cells at synthesis), runs 14 and 15 of the
third, and runs 16 to 23 of the fourth, which is the current one. Runs 18
and 19 were made by ``.ci/run`` on 4 threads from a clean clone, with the flow
of be2f335, which had no capture fences yet. Runs 20 and 21 differ from 16
and 17 in the flow's scan stitching, and runs 22 and 23 only in a listing
that the synthesis no longer writes. The tile's synthesis kept its cells but
numbered its nets differently, so its placement was made again, and the
3 ps between runs 16, 20 and 22 is the spread of repeated placement. The
figures of runs 22 and 23 are given in section 2.

2. Current build
================

The current build is that of runs 150 to 156, made by ``make signoff`` from a
clean clone of 1cb4619 (record *the limit converter within the die area
goals*). Figures are sign-off's (runs 151 and 153) unless marked as the
flow's. Earlier tables are in the history of this file.

=============================== ======================= =======================
Figure                          ``channel_tile``        ``trigger_top``
=============================== ======================= =======================
Cells at synthesis              46,619                  6,101
Die (um)                        124.848 x 84.240        532.062 x 202.230
Die area (um2, goal)            10,517 (10,600)         107,599 (107,800)
Starting utilization            54.0%                   --
Routed cells (own, flow)        47,698                  9,208
Cell area (um2)                 5,649.7                 1,079.4
SLVT share (check-final)        0.8%                    0.3%
Setup WNS at SS, func           +30.9 ps                +76.4 ps (output),
                                                        +105.0 ps (registers)
Hold WNS, worst corner          +9.2 ps (FF)            +18.3 ps (FF)
IR drop at the workload         VDD 0.355%, VSS 0.301%  VDD 0.756%, VSS 0.868%
Power on the workload           8.934 mW                75.33 mW with the tiles
Verdict                         SIGNOFF PASS            SIGNOFF PASS
=============================== ======================= =======================

3. Records
==========

The runs that decided something have their own records:

- ``tile_synth_flop_inversion.rst``: flops mapped with the inversion on D
  (runs 1 and 2).
- ``tile_global_checks.rst``: supply and grid checks after global placement
  (runs 4 and 5).
- ``tile_place_timing_driven.rst``: timing-driven global placement kept
  (runs 6 and 7).
- ``top_reset_endpoints.rst``: reset synchronizer endpoints bounded by
  ``set_max_delay`` alone (runs 8 and 9).
- ``top_capture_regions.rst``: S1 capture registers fenced beside their tiles
  (runs 11 to 13).
- ``tile_place_worst_paths.rst``: the tile's worst paths and the RTL changes
  they call for (runs 10, 16, 20 and 22).
- ``ci_clean_clone.rst``: the CI script from a clean clone (runs 18 and 19).
- ``tile_route.rst`` and ``top_route.rst``: the tile and the top from
  placement to GDS (runs 24 to 35).
- ``signoff_tile.rst`` and ``signoff_top.rst``: whole sign-off runs of the
  tile and of the top (runs 36 to 40).
- ``second_pass.rst``: the second pass of both levels (runs 41 to 51).
- ``closure_pass.rst``: the closure pass (runs 52 to 54).
- ``eco_routing.rst``: ECO routing on the routed tile.
- ``top_ir_margin.rst``: static IR margin of the top.
- ``closing_run.rst``: the closing make signoff and the release runs (runs
  55 to 68).
- ``release_run.rst``: the release build, its sign-off and release runs and
  the hand-off views (runs 69 to 77).
- ``single_pass.rst``: one uninterrupted make signoff from a clean clone of
  f8e0bab, its release runs and hand-off views (runs 78 to 83).
- ``scan_margin_pass.rst``: make signoff from a clean clone of 469ee95,
  with the tile input margin at the top, continued in the same clone with
  two changes of the ECO stage, the second of which is 43eec4a, after the
  top's ECO stage stopped (runs 84 to 92).
- ``uninterrupted_pass.rst``: three make signoff passes from clean
  clones, of 6a5d30d (with its release runs and hand-off views), of
  a2bc42e (stopped on the top's sign-off) and of df959d3 (runs 93 to
  106).
- ``repeatable_pass.rst``: why builds of the same files differed, the
  synthesis script's sort, and make signoff from a clean clone of
  815dec7 with its release runs, hand-off views and a second build of both
  levels (runs 107 to 113).
- ``release_pass.rst``: early timing models, input port buffers by query,
  the tile's power in the top's IR analysis, a pass stopped on the scan
  enable's slew, and make signoff from a clean clone of 7cf111f, release
  1.0.1, with its release runs and hand-off views (runs 114 to 120).
- ``hold_recovery.rst``: the tile's hold repair by class, the hold margins
  derived from four builds, trials at the clock tree and global route
  stages, and make signoff from a clean clone of 6a55552, continued in the
  same clone with the top's ECO setup margin (runs 121 to 136).
- ``reset_limits_pass.rst``: two RTL faults and their bench cases, power
  over the workload's steady traffic, and make signoff from a clean clone of
  ed0588c continued to a5dd1c8 in the same clone, through the die area
  goals, the top's global route at the tiles' pins and its VSS drop at the
  spine's east end (runs 137 to 149).
- ``converter_pass.rst``: the limit converter on two shared carry-save
  datapaths, make signoff from a clean clone of 1cb4619, the bench case for
  large limits, and the release runs (runs 150 to 156).
- ``bench_cases_pass.rst``: bench cases for the margins' hysteresis and
  the limit of two sortings in a row, every tile bench run at each
  ``BINS``, and both levels rebuilt and signed off with them (runs 157 to
  163).

4. Floorplan check
==================

``make check-floorplan`` passes on runs 22 and 23 (75 items, none failed). It
was shown to fail on a scratch copy of the placed tile in which
``event_valid[3]`` had been moved to the north edge:

.. code-block:: text

   FAIL  all 256 pins on the south edge (found ['north', 'south'])
   1 failed

and the command's status was 1.

5. Pictures
===========

``channel_tile_place.png`` and ``trigger_top_place.png`` show the placed
levels with each unit's cells in its own colour and the M6 straps. In the
tile the two histograms fill the northern half and the lane units the
southern half, but by unit (tracker and registers to the west, input stage
at the centre, classifier and qualifier to the east) rather than lane by
lane. In the top the register bridge sits at the west end, the record at the
east end, and each tile's capture fence in the spine under its column.

The pictures now in ``runs/`` (placed and routed levels, and the IR maps)
were made from the build of a5dd1c8, runs 137 to 149, by ``make pictures``
and ``make ir-maps``; the description above was written from earlier
placements and was not checked against them again.
