.. ============================================================================
.. tile_synth_flop_inversion.rst -- run record, flop mapping of channel_tile
.. ============================================================================

==================================================
Run record: flop inversion in the tile's synthesis
==================================================

1. Cause
========

DFFHQx4, the only ASAP7 flop with a Q output, has no scan twin and is not
used, which leaves DFFHQN as the flop that synthesis may use. Its Liberty model is ``ff (IQN, IQNN)`` with
``next_state : "!D"`` and ``QN = IQN``, so the cell inverts. The first
synthesis of ``channel_tile`` used ``dfflibmap``, which puts one inverter on D
and one on QN of every flop. ABC folds the D inverter into the logic that
drives the flop, but the QN inverter stays wherever the register drives a
module port, and the units keep their hierarchy through mapping so that the
cell count per unit is exact. The first netlist had an inverter behind 2,817
of its 3,603 flops:

.. code-block:: text

       50312 5.63E+03 cells
        3603 1.05E+03   DFFHQNx1_ASAP7_75t_L
        8000   349.92   INVx1_ASAP7_75t_L

2. Fix
======

``flow/flop_map.v`` maps every rising-edge flop onto DFFHQN with the
inversion on D only, after ``dfflegalize`` has turned resets and enables into
logic. ABC then absorbs the inversion in the driving logic, and a register
that drives a port has no inverter behind it. Flops also keep their register
names, which helps equivalence.

3. Result
=========

The table compares the two netlists of the same RTL at SS.

=========================== ========== ==========
Figure                      dfflibmap  flop_map.v
=========================== ========== ==========
Cells                       50,312     48,416
Cell area (um2)             5,630.9    5,552.9
INVx1                       8,000      5,689
Inverters, all sizes        8,601      6,202
=========================== ========== ==========

The remaining inverters come from ABC's own mapping and from registers that
capture a module input directly, such as the sample capture at the pins.
Timing was not compared on the first netlist, which was never placed.
