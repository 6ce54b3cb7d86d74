.. ============================================================================
.. eco_routing.rst -- run record, ECO routing on the routed tile
.. ============================================================================

==========================================
Run record: ECO routing on the routed tile
==========================================

1. Result
=========

The ECO stage (``flow/eco.tcl``) now routes an ECO that resizes, moves or
adds cells on the routed ``channel_tile`` to no violation in two passes of
the detailed router. Before, its routing could not end: 184 of its
violations were not caused by the ECO at all, and no repair pass removed
them. Two test requests, one larger cell and one new buffer, were routed,
finished, streamed to GDS and passed sign-off's ``routing`` and ``lvs``
checks. Without a request the stage does what it did before.

All runs started from the tile's routed database (``5_2_route.odb`` and
``5_2_route.spef``, on which run 47's ECO was made) in a scratch clone,
with ``openroad -threads 5``.

2. Test requests
================

A request is a Tcl file of edits named by ``ECO_REQUEST``. It runs in place
of the level's ``eco_edits``, inside the incremental global route and after
the flavour swaps, whatever the slack. Both requests act on the reset's
paths to the clock gate enables, which were the tile's worst setup paths
before the ECO. The table lists them with the nets that the stage routed
again.

======================== ================================================ ===============
Request                  Edit                                             Nets routed
======================== ================================================ ===============
``eco_resize.tcl``       ``u_registers.u_shadow_run_limit.cell_33`` from  2
                         INVx2 to INVx4 (placed 0.108 um west)
``eco_buffer.tcl``       BUFx2 ``eco_buffer7560`` on                      3
                         ``u_registers.u_min_count.n_34`` (its driver,
                         freed by its flavour swap, placed 0.162 um west)
======================== ================================================ ===============

The commands are:

.. code-block:: text

   DESIGN=channel_tile BUILD_DIR=build/channel_tile ECO_REQUEST=tests/cases/eco_resize.tcl \
       openroad -no_init -no_splash -threads 5 -exit flow/eco.tcl

followed by ``flow/finish.tcl`` and ``flow/gds.py`` with the same
variables.

3. Cause
========

The routed database keeps every net's guide, so the ECO's detailed routing
reads 388,180 guides and assigns tracks to every net, as the full route
does, and its first pass visits every region of the die. It keeps every
wire that it reads back. Routed in this way with no change at all, the
tile gave the same violations after both of two passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 184.
   Viol/Layer          M1     M2     M3
   Metal Spacing       26    157      1

Wire length (185,658 um) and vias (449,317) did not change in either pass.
Each of the 184 markers involves one of the 156 clock nets that carry the
tree's non-default rule (``CTS_NDR_*``, default width and double spacing):
140 against the VDD and VSS rails, 31 against signal nets and 13 against
cell obstructions. 169 lie on the stubs and vias that the router tapered to
the default rule at the clock pins (``TAPER`` in the DEF), and 15 on the
clock pins themselves on M1. For example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:u_tracker.timer_clk
       bbox = (56.2630, 32.1390) - (56.3990, 32.1660) on Layer M2

   - u_tracker.timer_clk ... + USE CLOCK + NONDEFAULTRULE CTS_NDR_3
     NEW M2 TAPER ( 56277 32175 ) ( 56385 * )

That stub is 27 nm from the rail. This is legal at the default spacing of
18 nm, and not at the rule's 36 nm, which the new session applies to it.
The session that drew the stub found no violation.

The ECOs of run 44 (350 violations after the first pass) and run 45 (220
at 70% of it) routed this same database, so these markers were among their
violations. The resize request without the fix had 201 after its first
pass, the same 26, 157 and 1 of metal spacing and 17 others:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 201.
   Viol/Layer          M1     M2     M3
   EOL                  0      1      0
   Metal Spacing       26    157      1
   Recheck              0      7      3
   Short                0      2      1
   eolKeepOut           0      3      0

New cells on fixed wires were not the cause. The resized inverter was
placed under the M2 wires of two unchanged nets (``decay_interval[13]`` and
``min_count[4]``). After the fix, the router's markers near the changed
cells were gone after its second pass, and every net other than the
changed ones kept exactly its old wiring, as a comparison of the final DEF
with the routed database shows.

4. Fix
======

Before detailed routing, ``flow/eco.tcl`` takes the non-default rule off
every net that keeps its wires (``setNonDefaultRule NULL``). Those wires
are then checked at the default rule at which their stubs were drawn. The
kit's rule has the default widths, so wires and extraction stay as they
were. Nets that are routed again keep their rule. The stage logs
``FLW-0812`` with the count (156 on the tile).

5. Figures
==========

The table gives the router's violations after each pass and its time per
pass (elapsed and CPU). Pass 1 is the router's 0th optimization iteration.
Other jobs shared the machine during these runs, so elapsed times compare
only roughly, and CPU time is the better measure.

========================== ========= ========= ================= =================
Run                        Pass 1    Pass 2    Pass 1 (min,      Pass 2 (min,
                                               elapsed / CPU)    elapsed / CPU)
========================== ========= ========= ================= =================
No change, before fix      184       184       28.4 / 119.0      25.8 / 117.8
Resize, before fix         201       stopped   32.0 / 117.0      --
Resize, with fix           22        0         11.7 / 53.6       11.9 / 54.6
Buffer, with fix           24        0         11.8 / 53.7       11.6 / 53.2
========================== ========= ========= ================= =================

Each request was routed a second time with the script as committed. Both
gave a ``5_3_eco.odb`` byte for byte equal to the first, after the same
violation counts, in passes of 10.8 to 12.7 minutes elapsed and 50 to 56
minutes CPU. Pin access took another 7 to 10 minutes in each run. The
whole stage took 36 minutes for the resize and 35 for the buffer.

Timing after ``flow/finish.tcl`` was +13.3 ps of setup for the resize and
-0.3 ps for the buffer, and +17.9 ps of hold for both. The test buffer adds
delay to a path with little slack, because it tests the routing, not the
timing.

6. Sign-off of the test databases
=================================

``signoff run signoff/channel_tile.toml --only routing,lvs -j 5`` was run
from the clone's root on each final database and GDS. The results are:

=========== ========================== ========================
Request     ``routing``                ``lvs``
=========== ========================== ========================
Resize      PASS, 6 of 6 items         PASS, 7 of 7 items
Buffer      PASS, 6 of 6 items         PASS, 7 of 7 items
=========== ========================== ========================

7. Without a request
====================

With no request the stage ran on the same database as before: 43 cells to
SLVT in one round, ``FLW-0808`` (no violation left after the swaps) and
``FLW-0807`` (no net changed, no routing), with +11.7 ps of setup and
+17.9 ps of hold. Its ``5_3_eco.odb`` is byte for byte the one of run 47,
and its stage metrics are the same.

8. The rebuilt tile
===================

The tile was rebuilt on the revised tracker (run 53) while these runs went
on. The resize request was also routed on that routed database with the
committed script. There no flavour swap was needed, the larger inverter
fitted where it stood, 2 nets were routed again and 158 nets lost the
rule. The router had 49 violations after its first pass (none of them
metal spacing on M1 or M2) and 0 after its second, in 12.7 and 13.2
minutes elapsed (58.0 and 60.0 minutes CPU). No finish, GDS or sign-off
was run on that database.

9. Not run or not checked
=========================

- The detailed router writes its report only when it ends, so the markers
  of the fixed runs' first passes (22 and 24) were not located. Only their
  types are known from the log.
- A request file that does not exist stops the stage (``FLW-0809``, seen
  with a wrong name). A missing router report stops it too (``FLW-0813``),
  but that case was not provoked.
- The test databases had only ``routing`` and ``lvs`` from sign-off. No
  whole sign-off run, and no timing check by sign-off, was made on them.
- ``repair_timing`` with the twelve changes of run 44 was not rerun,
  because the flavour swaps now meet setup before it runs.
- No ECO in these runs routed a clock net again, so routing a net with its
  rule kept is untested. The top's ECO stage was not run with the fix.
- The final database's clock nets no longer carry the rule after an ECO
  that routes. Sign-off's ``routing`` check passed with them in this state.
