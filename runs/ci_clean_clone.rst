.. ============================================================================
.. ci_clean_clone.rst -- run record, CI script from a clean clone
.. ============================================================================

=========================================
Run record: CI script from a clean clone
=========================================

1. Run
======

``.ci/run`` was run on a fresh clone of commit be2f335, with an empty home
folder, ``CI=true`` and ``THREADS=4``, while other work shared the machine. It
ran the model's tests, ``signoff run --only lock,design,bench,mutants`` at both
levels, the four-state simulations, the tile flow through global placement,
and the tile's placement, views and the top's placement for the floorplan
check.

.. code-block:: text

   53 passed, 1 xfailed in 5.84s
   PASS  bench        14 of 14 items passed, 90 s      (channel_tile)
   PASS  mutants      2 of 2 items passed, 185 s       (channel_tile)
   PASS  bench        13 of 13 items passed, 119 s     (trigger_top)
   PASS  mutants      3 of 3 items passed, 170 s       (trigger_top)
   FOUR_STATE PASS channel_tile, 400 cycles after reset
   FOUR_STATE PASS trigger_top, 1000 clk cycles after reset
   [INFO FLW-0501] global route overflow after placement: 0

The placed figures are runs 18 and 19 of the run table. The tile's setup WNS
at SS is -0.3 ps, inside the placement target of -50 ps.

2. Faults found
===============

The tile was synthesized and placed twice. The synthesis stamp hashed the
list of RTL files that the last synthesis had read, which a first build does
not have, so the stamp changed once synthesis wrote the list, and the second
netlist was not identical to the first. The stamp now hashes every RTL file.

The floorplan check passed every item, then failed the make step, because
OpenROAD's Python reports ``sys.exit(0)`` as an error:

.. code-block:: text

   0 failed
   SystemExit: 0
   make: *** [Makefile:37: check-floorplan] Error 1

The script now ends the process with its verdict as the status (commit
e74bd25). ``make check-floorplan`` and ``make early`` were then run in the
same clone at e74bd25.

3. Time
=======

The tests took 12 minutes and the flow 48, of which the repeated synthesis
and global placement took about 15. Without the repeat, the script takes
about 50 minutes on 4 threads, over the 20-minute aim, because the floorplan
check needs the top placed, and the top needs the placed tile's views.

4. Runs of the frozen RTL
=========================

``.ci/run`` was run twice more from clean clones, with an empty home folder
and the machine's tools on the path, on the default 8 threads. At commit
67a55e4 it passed in 39.6 minutes, and at commit 3eeee4a in 33.1 minutes,
while other runs shared the machine. The second run covers coverage in the
test command, the placed tile's views for the top (``TILE_VIEWS``) and the
top's configuration with its bump feed points and tile power. The commits
after 3eeee4a change documents and the pending list only.

5. Second pass
==============

At commit f99aba5 (the second pass's flow, with the sample buffers moved
into the spine, the top's global route over the tiles, the register clock
clusters and the U-shaped tile chains), ``.ci/run`` passed from a clean
clone with an empty home folder in 31.2 minutes (1,869 s) on
``THREADS=5``, while the top's detailed routing and sign-off shared the
machine. The commits after f99aba5 change run records, documents, the
pending list and the generated bump feed points only.

6. Closing pass
===============

Since the closure pass, ``.ci/run`` starts ``make test`` in the background
and runs the flow targets with ``make -j3`` beside it. At commit 12f9bd6
(the tracker revision in the RTL, both benches with the survivor tests) it
passed from a clean clone with an empty home folder in 21.8 minutes (1,306 s)
on the default 8 threads, while the closing ``make signoff`` routed the tile
on 10 threads. The flow's long pole is the tile's timing- and
routability-driven global placement (9 to 12 minutes), followed by the
placed tile's views and the top's floorplan, global placement and
placement, which the floorplan check and the top's early sign-off need.

7. Replaced machine
===================

At commit a8f6fef (the tile bench that judges ``cfg_ack`` from cycle a + 2
of the first reset), on a machine that had just been replaced and held no
build, ``.ci/run`` passed from a clean clone with an empty home folder in
15.2 minutes (909 s) on the default 8 threads, at a lowered priority, while
the closing ``make signoff`` ran the tile's synthesis, floorplan and
placement on 10 threads beside it. Its last lines:

.. code-block:: text

   91 passed, 1 xfailed in 19.43s
   ...
   0 failed
   CI: make test exit 0, flow exit 0

At commit c97e065 (the ECO stage that mends electrical violations and
unbuffered inputs, and the whole-die IR maps), ``.ci/run`` passed from a
clean clone with an empty home folder in 16.2 minutes (974 s) on the default
8 threads, at a lowered priority, with the machine otherwise idle but for
file copies. The commits after c97e065 change records and documents only.

8. Release build
================

At commit fc07274 (the tile's output buffers at their pins), ``.ci/run``
passed from a clean clone with an empty home folder in 23.3 minutes
(1,399 s) on the default 8 threads, at a lowered priority, while the release
``make signoff`` ran the tile's synthesis and placement on 10 threads beside
it. At commit 3178883 (the ECO stage that sizes inverters too, which CI does
not run) it passed in 22.8 minutes (1,366 s), beside the top's release run,
the Verilator build of the top's scan shift simulation and the flat clock
arrival report. Both runs shared the machine, so neither gives CI's time
alone.

At commit 4fee92a, with the machine otherwise idle, ``.ci/run`` passed from a
clean clone with an empty home folder in 21.9 minutes (1,315 s), against
16.2 minutes at c97e065 (section 7). Every part took about 30% longer, those
whose inputs did not change as well: the tests 7.6 minutes against 5.7, the
tile's global placement 7.5 against 5.8, and the top's global placement 5.6
against 3.4. That points to a slower machine rather than to the change, but
it was not traced further. The commits after 4fee92a change records only.

9. One pass from a clean clone
==============================

At commit 8c7166c (the pending row ``flat_timing_scan_in``, read by
``signoff run --early``), ``.ci/run`` passed from a clean clone with an
empty home folder in 17.3 minutes (1,037 s) on the default 8 threads, at a
lowered priority, beside the top's release run on 4 jobs (record *one make
signoff from a clean clone*). So the 21.9 minutes of section 8 were not
this machine's steady speed; the cause of either figure was not traced.
The commits after 8c7166c change records and documents only.
