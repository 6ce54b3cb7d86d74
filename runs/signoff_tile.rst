.. ============================================================================
.. signoff_tile.rst -- run record, whole sign-off runs of the tile
.. ============================================================================

===========================================
Run record: whole sign-off runs of the tile
===========================================

1. Verdict
==========

Two whole ``signoff run`` of ``channel_tile`` were made on the routed tile of
the frozen RTL (runs 36 and 37 of the run table). The second ended in
SIGNOFF FAIL, with every failed check but three failing only because its
``signoff/pending`` row from before routing had to go. With the pending list
now in the repository, it leaves three checks open:

.. code-block:: text

   OPEN  slack   fail hold/func/FF: -0.000792 ns (at least 0), sample_data[6]
                 to u_input.t1_sample[6]$_DFF_P_/D; 1 of 6792 endpoints miss
   OPEN  rtl     fail outputs: 83 of 83 outputs differ from the RTL
                 fail registers: 2967 of 3078 registers' next states differ
   OPEN  record  runs/signoff.csv has no row for channel_tile

2. Figures
==========

The table gives the figures of run 37, which run 40 repeated.

================================ ==============================================
Figure                           Value
================================ ==============================================
Die and core                     123.552 x 82.620 um, core 121.392 x 80.460 um
Utilization                      56.0% (cells and taps over the core)
Placed cells                     45,293 (taps included), 5,434.9 um2
Setup slack at SS                +14.2 ps (func), +5,514 ps (shift)
Hold slack                       +10.4 ps at SS, +4.9 ps at TT, -0.8 ps at FF
Clock latency, skew, port skew   212.1 ps, 55.3 ps, 30.8 ps
Clock slew at the pins (TT)      35.5 ps
Wire                             185,273 um, no router violation
Power on the workload            8.886 mW
IR drop, worst rail              0.26% (1.8 mV), against 0.6%
DRC                              no marker outside the stock classes
                                 (15,980 markers in 13 stock classes)
Mutants                          30 of 30 and 19 of 20
Coverage                         100% of lines and branches
================================ ==============================================

3. What changed between the two runs
====================================

Run 36 found the routed database without the router's patches: the ECO
stage had extracted parasitics in the session that wrote its database, and
``extract_parasitics`` drops the patches. The routing check then read 15,896
M2 minimum-area markers, and the DRC deck 12,324 V1 enclosure markers
(V1.M2.EN.2), 1,008 M3 and 127 M2 corner spacings (M3.S.6, M2.S.6) and 10 V1
spacings (V1.S.3), none of them in the stock classes. The LVS check found one
wire of the database missing from the GDS. With extraction in a session of
its own (run record *the tile from placement to GDS*), run 37 passes routing,
DRC and LVS.

4. Open checks
==============

The hold miss is one sample input at FF. The ECO stage that repairs it to a
5 ps margin added one buffer, but its incremental detailed routing did not
converge (195 violations through four passes), so the edit is held back.

The ``rtl`` check compares the final netlist with the RTL in random runs,
since its proof is incomplete, and finds every output different. ``equiv``
proves the final netlist equal to the synthesized one, and ``gatesim`` passes
every bench run on the final netlist from three random starts and from all
ones, so the netlist behaves as the RTL on the bench. Two causes are
likely and neither is confirmed: the flops are mapped with the inversion on
D (each stores its register's complement, run record *flop inversion in the
tile's synthesis*), and the hit-count arrays come out of synthesis named per
32-bit word, so that 196 RTL registers have no partner. Both are synthesis
changes, planned for the next pass.

Run 40, a third whole run made with ``--record``, wrote the tile's figures
to ``runs/signoff.csv``. It passes 25 checks and leaves only ``slack`` and
``rtl`` open, with the figures above; its verdict was SIGNOFF FAIL only
because the pending row of ``record`` was still listed.

5. The project's own checks
===========================

- ``tests/scan_shift/run.py tile`` on the routed tile's netlist, with the
  placed tile's as the reference chain order: SCAN_SHIFT PASS, 4 chains of
  839, 840, 840 and 840 cells, three patterns, 3,360 shifts (Icarus,
  175 s), chain order unchanged since placement.
- The four-state reset simulation on the routed tile's netlist: FOUR_STATE
  PASS, no control output unknown 400 cycles after reset.
- ``check_floorplan.py`` on the final database: every tile item passes
  (starting utilization 53.9%, aspect 1.509, routed utilization 55.5% of
  cells, all 256 pins on the south edge on M5 in lane-major order, straps,
  chains, SLVT 0.1%).

6. Run 48: SIGNOFF PASS
=======================

The tile rebuilt by ``make`` in the second pass (runs 43 to 47, record *the
second pass of both levels*) was signed off by a whole run with
``--record`` on 5 jobs (28 minutes):

.. code-block:: text

   SIGNOFF PASS channel_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

================================ ==============================================
Figure (run 48, sign-off's)      Value
================================ ==============================================
Die and core                     123.984 x 83.160 um, core 121.824 x 81.000 um
Utilization                      57.9% (cells and taps over the core)
Placed cells                     49,443 (taps included), 5,681.5 um2
Synthesized cells                45,534 (43,451 logic cells)
Setup slack, func                +12.8 ps SS, +109.7 ps TT, +160.0 ps FF
Setup slack, shift               +5,512.8 ps SS
Hold slack, both modes           +33.0 ps SS, +22.5 ps TT, +17.9 ps FF
Clock latency, skew, port skew   211.5 ps, 34.8 ps, 23.3 ps (SS)
Clock slew at the pins (TT)      33.9 ps
Power on the workload            9.165 mW (clock 1.94 mW, leakage 0.06 mW)
IR drop                          2.69 mV, 0.38% (limit 0.6%)
Wire                             185,659 um on M2 to M6, 449,317 vias
DRC                              0 markers outside the stock classes (36 of
                                 117 windows; 16,253 stock markers)
Coverage, mutants                100% lines and branches; 100% and 95%
================================ ==============================================

The surviving control mutant is ``'|hit_count[bin]' stuck at 1`` in the
update enable of one bin (``rtl/level_histogram.sv`` line 104): the bin's
clock gate then opens on cycles without hits, and the extra edges load the
same count, so no bench can see it. The README lists it as unreachable.
