.. ============================================================================
.. top_reset_endpoints.rst -- run record, reset synchronizer endpoints of the top
.. ============================================================================

====================================================
Run record: reset synchronizer endpoints at the top
====================================================

1. Failure
==========

The first global placement of ``trigger_top`` stopped in the flow's check for
unconstrained endpoints:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_register_reset_synchronizer.u_synchronizer.first_stage$_DFF_P_/D
     u_reset_synchronizer.u_synchronizer.first_stage$_DFF_P_/D
   [ERROR FLW-0103] unconstrained timing endpoints (check_setup above)

2. Diagnosis
============

``rst_n`` and ``reg_rst_n`` are asynchronous. Their only constraint is the
bound to the first synchronizer stage, ``set_max_delay -ignore_clock_latency
1000`` with ``set_false_path -hold``, and they have no input delay. OpenSTA
times that path (slack 928.8 ps at SS on the floorplan), but
``check_setup -unconstrained_endpoints`` still lists the endpoint, because no
clocked arrival reaches it. Giving the ports an input delay would make them
clocked ports, which keep their hold check, so the constraint stays as it is.

3. Fix
======

The flow's check takes each endpoint that ``check_setup`` lists and fails
only if the endpoint has no finite setup slack, that is, if no exception
bounds it either. A test with only the clock defined still fails on every
register port output, as it must:

.. code-block:: text

   [WARNING FLW-0111] unconstrained endpoint reg_ack
   [WARNING FLW-0111] unconstrained endpoint reg_rdata[0]

With the fix, the top's global and detailed placement passed every check.
