.. ============================================================================
.. design_review.rst -- review findings and their coverage
.. ============================================================================

=============
Design Review
=============

1. Scope
========

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. They worked concrete cases through the plan and
reported only faults they could show. A second reading of the plan found six
further cases in the histogram, tracker and qualifier rules. Every finding
below changed the specification before the RTL was written, except where the
table says otherwise.

2. Findings
===========

The table below gives each finding with its failing case, its severity, the fix
and the test or run that covers it. Bench runs are named as
``BENCH:RUN``, where ``tile`` is the channel tile's bench and ``top`` the
top-level bench. Model tests are the pytest cases of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A rising edge with a noisy shelf at mid (900, 1500, 2010, 2090, 2000,
       2110, 2150, 2700, 3300, 3850, mid 2050 ± 74) gives three mid crossings
       with a plain comparison, so the next runt's preceding run is wrong.
     - serious
     - Mid-side bit with its own hysteresis, carried by its own prefix and
       closed by a 2:1 multiplexer (specification 4.4).
     - ``tile:classify``, ``top:runt``, model ``test_dr1_*``
   * - DR2
     - After a level step from (1000, 3000) to (2200, 2800) the lower
       histogram keeps a stale mode and every 0-bit run is marked a runt. The
       same lock follows reset with a signal centred on mid.
     - serious
     - Joint halving, decay interval, minimum count, latched level validity,
       re-centring of mid, events held off until both levels are valid
       (specification 4.2, 4.3).
     - ``tile:track_step``, ``tile:track_start``, model ``test_dr2_*``
   * - DR3
     - Samples from inside a ``clk`` reset were counted and classified after it,
       giving a runt that never happened with a negative timestamp.
     - serious
     - Valid bit from T1 cleared by reset, unknown start zone, timestamp 0 at
       the first accepted cycle (specification 4.1, 4.4, 6.1).
     - ``tile:reset``, ``top:rst``, model ``test_dr3_*``
   * - DR4
     - A synchronous reset behind a closed clock gate never acts, so
       configuration and bins stay unknown after reset.
     - serious
     - The clock gate wrapper opens on reset (specification 7.2).
     - four-state reset simulation of both levels; sign-off gate simulation
       from all ones (next phase)
   * - DR5
     - With 128-code bins, levels 2047 and 2433 are estimated 512 codes apart,
       so every pulse is marked a runt.
     - serious
     - Programmable bin offset and width, smallest swing and level error
       stated (specification 4.1).
     - ``tile:track_start``, model ``test_dr5_*``
   * - DR6
     - A readback of 32 bins takes about 3,200 cycles and straddles a halving
       about two times in five.
     - serious
     - Halving count in bits 31 to 16 of every bin read, and a freeze bit
       (interface definition 3.2, 4).
     - ``tile:histogram``, ``top:readback``
   * - DR7
     - Manual thresholds changed by several writes pass through a set with high
       below low.
     - minor
     - Shadow registers applied together by one write (specification 4.3).
     - ``tile:manual``, ``top:shadow``
   * - DR8
     - A tile ``test_mode`` pin drove nothing, and a free ``test_mode`` at the
       top let the raw reset reach every reset load.
     - minor
     - No ``test_mode`` on the tile, case analysis on it at the top in both
       modes.
     - tile port list (``signoff`` design check); crossings per mode at the
       top (next phase)
   * - DR9
     - A 5-bit index cannot address 40 bins.
     - minor
     - Index of $clog2(``BINS``) bits with the windowed mapping.
     - trial synthesis at ``BINS`` 24, 32 and 40; histogram bench run at each
       ``BINS`` (``tests/bins``)
   * - DR10
     - At 3.2 samples per UI a limit rounded to 10 samples rejects about 40% of
       true 3-UI runs.
     - minor
     - Rounding rule and conversion of limits to samples at apply
       (specification 4.5).
     - ``tile:qualify``, model ``test_dr10_*``
   * - DR11
     - The tile's timing model folds insertion into its arcs, so a top
       balanced to it misses hold at FF by about 15 ps on boundary paths.
     - minor
     - Balance the top to the routed tile's clock report per corner, and write
       views one corner per session without ``set_driving_cell``.
     - flat timing across the hierarchy (next phase); views written per corner
       by ``make views-tile``
   * - DR12
     - The histogram update path reaches about 911 ps of 1,000 ps at SS.
     - minor
     - Per-bin hit counts registered before the accumulators.
     - placed timing of the tile at SS (``runs/``)
   * - R2-1
     - After mid is re-centred, old counts sorted by the old mid collapse the
       swing to 0 and the levels never lock.
     - serious
     - A re-centring clears both histograms and both level-valid flags.
     - ``tile:recentre``, model ``test_recentre_*``
   * - R2-2
     - The conversion (N - 1/2) · u used for a maximum rejects a run of exactly
       N UI.
     - serious
     - A maximum of N UI passes n < (N + 1/2) · u (specification 4.5).
     - ``tile:qualify``, model ``test_exact_run_*``
   * - R2-3
     - The preceding run of a runt depended on whether the runt crosses mid.
     - serious
     - The preceding run is latched at the last low or high sample before the
       signal leaves its level (specification 4.4).
     - ``tile:classify``, model ``test_preceding_run_*``
   * - R2-4
     - One or two stray samples per decay interval keep a histogram from being
       empty, so mid is never re-centred and events stay held off.
     - serious
     - Re-centring starts when a histogram gives no level for a whole decay
       interval.
     - ``tile:recentre``, model ``test_stray_*``
   * - R2-5
     - On an idle line mid moves onto the base level, and the next runt is
       reported as a full swing.
     - serious
     - Re-centring needs the occupied bins to span ``MIN_SWING``; otherwise the
       levels and thresholds hold.
     - ``tile:recentre``, model ``test_idle_*``
   * - R2-6
     - Manual thresholds waited for automatic levels, so rare pulses on an idle
       line never trigger.
     - minor
     - In manual mode events are enabled by the apply.
     - ``tile:manual``, model ``test_manual_*``
