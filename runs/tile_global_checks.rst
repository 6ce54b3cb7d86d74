.. ============================================================================
.. tile_global_checks.rst -- run record, hard checks after global placement
.. ============================================================================

==================================================
Run record: supply checks after global placement
==================================================

1. Failures
===========

The first two runs of ``make ci-flow`` on ``channel_tile`` failed in the
checks that follow global placement, each after 14 minutes. The first run
found the buffers that port buffering and timing-driven placement had added
without supply connections:

.. code-block:: text

   [WARNING FLW-0104] supply pin place7263/VDD is not connected
   [ERROR FLW-0105] 7464 supply pins are not connected

The second run, with ``global_connect`` ahead of the checks, failed in the
grid check, which counts every cell that is not yet on a row as unconnected:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _75747_/VDD at location (4.506um, 26.600um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

2. Fix
======

Every stage that adds cells runs ``global_connect`` before its checks. The
grid check after global placement uses ``check_power_grid -floorplanning``,
which judges the grid's own shapes and leaves out the unlegalized cells. The
full check runs after detailed placement. The global placement database is
also written before the checks (``3_1_global_unchecked.odb``), so that a
failed check keeps the placement for diagnosis.

3. Result
=========

The third run passed the checks with no unconnected supply pin, and both
supply nets connected:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
