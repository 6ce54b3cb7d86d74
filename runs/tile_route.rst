.. ============================================================================
.. tile_route.rst -- run record, the tile from placement to GDS
.. ============================================================================

==========================================
Run record: the tile from placement to GDS
==========================================

1. Result
=========

Runs 24 to 27 of the run table took ``channel_tile`` from the RTL of commit
859460f through placement, clock tree, routing and GDS by ``make`` on 7 and 8
threads. The routed tile meets setup at SS and hold at SS and FF on the flow's
own extraction, and the detailed router ends with no violation.

================================ ========= ========= ========= ===========
Stage                            WNS (ps)  TNS (ps)  Hold (ps) Cells
================================ ========= ========= ========= ===========
Placement                        +12.9     0.0       -9.8      43,461
Clock tree, before repair        -72.4     -1,460.3  -55.2     43,934
Clock tree, after repair         +1.9      0.0       +8.7      45,010
Global route, before repair      -53.3     -2,927.7  +7.9      45,010
Global route, after repair       -2.3      -4.0      +8.5      45,050
Detailed route, extracted        +10.7     0.0       +2.1      45,050
================================ ========= ========= ========= ===========

Setup is at SS and hold at SS and FF together, in mode ``func``, with 5% OCV
and the specification's uncertainty. Placement and the clock tree use
estimated wires, global route its own parasitics, and the routed figures
OpenRCX's extraction with the kit's rules.

2. Clock tree
=============

The tree is built from one BUFx12f root with sinks clustered by 20 within
40 um. The 74 clock gates take the clock about 150 ps ahead of the registers,
so that their gated branches arrive with the rest:

.. code-block:: text

   Clock clk
    250.57 source latency u_registers.request_address[7]$_DFF_P_/CLK ^
   -98.79 target latency u_registers.u_active.u_gate.u_cell/CLK ^
    30.00 clock uncertainty
   181.79 setup skew

Every clock gate's enable includes the reset, which enters at the ``rst_n``
pin with its 500 ps budget, so the early gate clock left those paths 72 ps
short before repair. Repair met them by sizing and SLVT swaps (0.1% of the
cells), and hold repair added 1,074 buffers with the scan enable free, so
that the chains' shift paths are covered.

The tile's mean insertion delay at its registers, from the routed views'
clock reports, is 212.1 ps at SS, 159.7 ps at TT and 129.7 ps at FF.

3. Failed runs
==============

Two runs stopped and changed the flow:

- With SS and FF loaded, ``clock_tree_synthesis`` stopped with
  ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
  INVx6_ASAP7_75t_L``. The same tree built with SS alone, so the tree is
  built in a stage of its own with the slow corner, and repair follows in a
  second stage with both corners.
- ``detailed_route`` stopped with ``[ERROR DRT-0509] -bottom_routing_layer is
  deprecated``. The layers now come from ``set_routing_layers`` alone, and
  detailed routing is a stage of its own that starts from the saved global
  route.

4. Detailed routing
===================

Detailed routing took 64 minutes on 8 threads. Its violation count fell
from 8,702 after the first pass to 1,078, 810, 10, 1, 1 and 0. The first
pass's violations were mostly end-of-line keep-outs and shorts on M2. The
wire is 186,666 um, almost all on M2 to M4, since M5 and M6 keep the pin
band and the straps free (M5 3,428 um, M6 1,507 um).

5. What the whole sign-off run found
====================================

The tile's first whole ``signoff run`` (run 28) found one hold miss and one
GDS fault, both mended by the scripted ECO stage (``flow/eco.tcl`` with
``flow/channel_tile/eco.tcl``):

.. code-block:: text

   fail hold/func/FF: -0.000792 ns (at least 0), sample_data[6] to
        u_input.t1_sample[6]$_DFF_P_/D; 1 of 6792 endpoints miss
   fail gds/wires: 1 wires, vias or pins of the database are missing from
        the GDS: on M2 at 84.936 57.897 um

The flow's extraction gave that path 2.1 ps to spare, so the ECO repairs
hold to a 5 ps margin. The GDS fault is a 3 nm end patch of net
``u_above.n_5471`` (``( 84930 * ) ( 84933 * 0 )`` in the DEF), which
KLayout's DEF reader joins into the segment before it with a warning
("Joining path ... because of short-edged begin or end segments"). Reading
the DEF with joined paths did not change it, so the ECO routes the net
again.
