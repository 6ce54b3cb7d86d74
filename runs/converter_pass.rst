.. ============================================================================
.. converter_pass.rst -- run record, the limit converter within the die goals
.. ============================================================================

=========================================================
Run record: the limit converter within the die area goals
=========================================================

1. Cause
========

The converter of the build of a5dd1c8 converted every apply's four limits
side by side on four datapaths, each with two registered partial products,
after a three-stage delay line of the applied values. It took 4,687 cells and
524.1 um² at synthesis (547.8 um² with its limit register and clock gates),
and the tile's die grew to 11,192 um² against the goal of 10,600 (runs 137
to 149). About 445 um² of it was the arithmetic, because synthesis maps
each ``+`` and each row of a ``*`` to a Kogge-Stone adder (``synth
-extra-map lcu_kogge_stone.v``).

Two facts of the interface make a smaller converter possible:

- Two applies with different values are at least two cycles apart, since the
  register port takes one request a cycle and the values change only by a
  write. Four conversions in two cycles therefore need two datapaths.
- The applied values (the tile registers' active set) hold until the end of
  the next apply's cycle, s + 2 at the earliest for an apply in cycle s.

2. The new converter
====================

The values are taken at edge s + 2 (44 bits), the width limits are converted
in cycle s + 4 and the run limits in cycle s + 5 on two datapaths (minimum and
maximum) from one operand register, and all four limits are written at edge
s + 5, as before. When applies come in consecutive cycles the older's run
limits take the datapaths, and the younger's width limits, the same values,
are already staged. Each datapath sums eight partial products of 2Nq, the
term q and the rounding constant in a carry-save tree of five levels and one
rippled final add, which has most of the cycle.

The module was synthesised alone with the flow's script while it was
written:

=========================================== ========== ======================
Variant                                     Area (um²) Worst path at SS, no
                                                       wires
=========================================== ========== ======================
Four datapaths, delay line (a5dd1c8)        547.8      --
Two datapaths, ``*`` and ``+``              358.1      --
Two datapaths, carry-save tree, prefix add  306.2      --
Two datapaths, carry-save tree, ripple add  228.6      807 ps (operand mux on
                                                       the path)
The same with an operand register (1cb4619) 206.8      715 ps
=========================================== ========== ======================

A differential simulation of the new module against the converter of
a5dd1c8, built by hand with Verilator outside the project's benches, ran
3.05 million cycles: every q with every N in steps of four, random applies
and writes under the one-request rule, and 100 resets in flight. It found no
difference, and with the minimum's rounding constant altered it found 10,178.
The tile's bench passed every run.

3. The pass of 1cb4619
======================

``make signoff THREADS=8`` ran in a fresh clone of 1cb4619 with an empty
``build/``. Two commits that change no stage's input were pulled into the
clone while it ran: the die area goals' removal from ``signoff/pending``
(4839cb5) and the top's bump feed points for its new die (c430aef), written
from the top's floorplan database before its sign-off.

**Tile (runs 150 and 151).** Synthesis gave 46,619 cells and 5,185.4 um²
(the converter 1,611 cells and 187.9 um² of its own), and the floorplan
124.848 by 84.240 um at 54.0%, 10,517 um². Global route read -32.3 ps of
setup before its repairs and +10.3 ps after them, detailed routing routed
clean, and the ECO stage changed nothing (+30.9 ps). Hold repair took 843
cells, 647 at the clock tree stage and 196 at global route. Of them 245
delay input ports, 305 scan links and 293 functional paths (``make
hold-classes``). That is about as many as in the build of 6a55552 (791) and
more than in that of a5dd1c8 (260, of which 2 at the clock tree stage). The
sign-off passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 610 s
           note: survivor 29 (all): rtl/ui_limit_converter.sv:168: u_registers.u_limits.g_limit[1].fifth_level[41] stuck at 0 ...
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The surviving mutant sits in bit 18 of the maximum's sum, which changes a
converted maximum by 512 samples; the bench converted only small limits.

**Top (runs 152 and 153).** The top's floorplan, on run 150's views, gave a
die of 532.062 by 202.230 um, 107,599 um² against the goal of 107,800. Its
bump lattice holds 84 bumps, and the feed points were written again from the
floorplan database (c430aef), and make's check of them against the routed
top's straps passed. Global route read -13.2 ps before its repairs and
+34.5 ps after them with no overflow, and the ECO stage added 252 hold
buffers and rerouted 611 nets with no violation (+80.6 ps of setup and
+16.2 ps of hold in the flow). The sign-off passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trigger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst drops are VDD 5.29 mV (0.756%) at ``u_tile1`` and VSS 6.08 mV
(0.868%) at ``u_tile4``. The same two mutants as in run 149 survive
(``trig_record[37]`` stuck at 0, and ``bus_write_enable`` loaded in every
cycle). The first is timestamp bit 37, which a bench reaches only after
2^37 cycles. The second changes nothing at the ports, since a tile reads
the broadcast only with its own request, which is registered at the same
edge.

4. The bench case for large limits
==================================

Run ``qualify`` of the tile's bench now applies four sets of limits at 13.8
to 16 samples per UI, whose converted bounds lie between 1,005 and 4,087
samples and set and clear every bit across the set. Runts are driven whose
width, or whose preceding run, lies at each bound, one sample either side
and 512 samples either side, with the expectations from the bench's own
conversion of the specification's formulas. The run grew from 1,542 to
15,503 cycles. The surviving mutant of run 151, planted by hand in a scratch
copy of the converter, passed the old bench and fails the new one:

.. code-block:: text

   ERROR cycle 4538: input cycle 4531 lane 6 (code 500): expected runt_high level 0 (width 2060, preceding run 4095, in-band 0), seen none level 0
   BENCH FAIL

Run 154 is the tile's sign-off again on the same layout with this bench
(a9ad7a7), written to the record. It passed with every drawn mutant caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 631 s
   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its other figures equal run 151's, since the layout is the same. Branch
coverage stays at 99.25% (266 of 268), with the same two ``else`` branches
of the level tracker unreached.

5. The project's checks and the hand-off
========================================

``make signoff`` went on to the project's own checks on the same build, all
of which passed:

- ``make check-final``: 0 failed. SLVT on 0.8% of the tile's cells and 0.3%
  of the top's, channels of 7.97 to 8.02 um, the tile's 3,513 flops in
  chains of 878 and 879.
- ``make scan-shift``: every chain of both final netlists shifted without a
  miscompare (3,516 shifts in the tile, 14,052 at the top), and the tile's
  planted fault was reported at chain 2, position 419.
- ``make four-state-final``: no control output unknown after reset in
  either final netlist.
- ``make flat-timing``: +31.77 ps of setup at SS and +9.16 ps of hold at
  FF, in both modes. The worst hold lies inside a tile, where the tile's
  own sign-off reads the same +9.16 ps, and the worst hold through the tile
  pins is +15.8 ps on the events of ``u_tile4`` at FF.
- ``make clock-skew``: the top's boundary registers are clocked 26.4 ps
  before the tiles' at SS and 30.7 ps before them at FF.
- ``make ir-maps``: at 1.25 times the workload, the sums of the two levels'
  worst drops are VDD 1.389% and VSS 1.461% against 3%.

``make top-hold-models`` read +20.00 ps of hold at FF on the routed top
with the tile's late models and +16.20 ps with its early models, and ``make
sample-net-layers`` found 88 sample nets mainly on M3 and 102 on M5, up to
130.1 ps from the port to the tile pin at SS. ``make handoff
handoff-cases`` built the hand-off views, whose checks passed at both
levels and failed on their three bad cases, as they must. The late arcs
leave out the wire to the port, up to 1.99 ps at 23.04 fF on the tile and
2.30 ps on the top's ``trig_record[44]``, loads the check does not judge.

6. The release runs
===================

Run 155 is the tile's release run (``signoff run --release -j 4``) and run
156 the top's (``-j 6``), each into a folder of its own, on the same build
after run 154. The top's check of levels read the tile's run 151, of the
same GDS and RTL. Both passed, with every figure within the record's bounds:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS channel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trigger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7. Figures
==========

The following table compares the build of a5dd1c8 (runs 137 to 149) with
that of 1cb4619 (runs 150 to 156).

=============================== ======================= =======================
Figure                          a5dd1c8                 1cb4619
=============================== ======================= =======================
Converter at synthesis          4,687 cells, 524.1 um²  1,611 cells, 187.9 um²
Tile cells at synthesis         49,652                  46,619
Tile die (um2, goal 10,600)     11,192                  10,517
Tile hold cells                 260                     843
Tile setup at SS                +17.0 ps                +30.9 ps
Tile hold at FF                 +7.6 ps                 +9.2 ps
Tile power                      9.021 mW                8.934 mW
Tile IR drop, worse rail        0.445%                  0.355%
Top die (um2, goal 107,800)     113,110                 107,599
Top own routed cells            9,616                   9,208
Top setup at SS                 +27.7 ps                +76.4 ps
Top hold at FF                  +19.9 ps                +18.3 ps
Top power with the tiles        76.23 mW                75.33 mW
Top IR drop VDD / VSS           0.762% / 0.871%         0.756% / 0.868%
IR map sums at 1.25x, VDD / VSS 1.423% / 1.645%         1.389% / 1.461%
Flat timing setup / hold        +18.23 / +3.35 ps       +31.77 / +9.16 ps
Worst slew at the top           316.5 ps                309 ps
Mutants, tile / top             30 of 30 / 29 of 30     30 of 30 / 29 of 30
Verdicts                        SIGNOFF OPEN (die area  SIGNOFF PASS, release
                                goals), no release run  runs pass
=============================== ======================= =======================

8. Not done and noticed
=======================

- The differential simulation of the converter was built by hand in a
  scratch folder against the previous RTL and is not part of the project's
  tests. The tile's bench and sign-off test the converter.
- The tile's hold repair took 843 cells against 260 in the build of
  a5dd1c8. Before the clock tree stage's repair, 589 endpoints lay under its
  margin (295 of them negative), and it took 647 cells, where that of
  a5dd1c8 took 2. The cause of the difference was not traced.
- The tile's global route stage still reads -32.3 ps of setup after its hold
  repair, which its setup repair mends (+10.3 ps). Hold repair with a setup
  margin is not in the flow.
- The top's sign-off reads only the tile's late models (the ``tool:`` row),
  tried again with signoff 1.6d: its script for the top at FF reads
  ``channel_tile_FF.lib`` alone. ``make top-hold-models`` and flat timing
  stand in (+16.20 and +15.8 ps at the tiles' outputs).
- Two of the top's mutants survive with no test, for the reasons of
  section 3.
- A first release run of the tile with ``--record`` was refused before it
  ran (``SIGNOFF ERROR: CI and releases compare figures with the record;
  write it in a run of your own``), so run 154 wrote the record.
- The spread of the tiles' clock arrivals at the top grew from 16.8 to
  39.1 ps at SS (``make clock-skew``), with the tiles' port paths still met.
