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

4. Inversion after QN, for the comparison with the RTL
======================================================

With the inversion on D, the flops hold the complement of their registers
as the flop's D sees them. Sign-off's check ``rtl`` compared the final
netlists of both levels with the RTL and found every output and nearly
every register different in its random runs (runs 36 to 40), while
``equiv`` proved the final netlist equal to the synthesized one.

Scratch runs of ``signoff run --only rtl`` on synthesized netlists (no
layout) then showed the cause:

======================================= =================================
Design and mapping                      check ``rtl``
======================================= =================================
10 registers, inversion on D            pass (proved)
642 registers (a 40-stage pipeline),    fail: 17 of 17 outputs and 642 of
inversion on D                          642 registers differ
the same, inverter after QN             pass
``channel_tile``, inversion on D,       fail: 83 of 87 outputs differ
arrays mapped per element
``channel_tile``, the same without its  fail: the same
clock gates (RTL changed in the scratch
copy only)
``channel_tile``, inverter after QN,    pass: 87 outputs and 3,479
arrays mapped per element               registers proved equal (91 s)
======================================= =================================

``flow/flop_map.v`` now puts the register's next value on D and an
inverter after QN, which ABC folds into the logic that the register drives
where it can. Synthesis also maps arrays to one register per element
before its generic passes (``memory_collect``, ``memory_map``), as
sign-off's reading of the RTL does; before, the tile's hit counts were
packed eight to a 32-bit word and named so, which left 196 RTL registers
without a partner. State machines keep their RTL encoding (``synth
-nofsm``).

========================= ================ ================
Figure (channel_tile, SS) inversion on D    inverter after QN
========================= ================ ================
Cells                     44,054           45,534
Cell area (um2)           5,040            5,080
INVx1                     5,622            7,426
========================= ================ ================

Both columns are of the frozen RTL with arrays mapped per element. The
placed and routed figures of the new mapping are in the run table.
