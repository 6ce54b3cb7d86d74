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
     - ``tile:classify``, ``top:runt``, model ``test_dr1_noisy_shelf_gives_one_mid_change``
   * - DR2
     - After a level step from (1000, 3000) to (2200, 2800) the lower
       histogram keeps a stale mode and every 0-bit run is marked a runt. The
       same lock follows reset with a signal centred on mid.
     - serious
     - Joint halving, decay interval, minimum count, latched level validity,
       re-centring of mid, events held off until both levels are valid
       (specification 4.2, 4.3).
     - ``tile:track_step``, ``tile:track_start``, model ``test_dr2_start_from_reset_settles_without_runt`` and ``test_dr2_level_step_thresholds_settle``. Residual: runts are marked between a step and the re-centring (listed miss ``test_dr2_level_step_gives_no_false_runt``)
   * - DR3
     - Samples from inside a ``clk`` reset were counted and classified after it,
       giving a runt that never happened with a negative timestamp.
     - serious
     - Valid bit from T1 cleared by reset, unknown start zone, timestamp 0 at
       the first accepted cycle (specification 4.1, 4.4, 6.1).
     - ``tile:reset``, ``top:rst``, model ``test_dr3_reset_in_traffic_drops_samples_inside_it``
   * - DR4
     - A synchronous reset behind a closed clock gate never acts, so
       configuration and bins stay unknown after reset.
     - serious
     - The clock gate wrapper opens on reset (specification 7.2).
     - four-state reset simulation of both levels (``make four-state``); sign-off gate simulation from all ones once a final netlist exists
   * - DR5
     - With 128-code bins, levels 2047 and 2433 are estimated 512 codes apart,
       so every pulse is marked a runt.
     - serious
     - Programmable bin offset and width, smallest swing and level error
       stated (specification 4.1).
     - ``tile:track_start``, model ``test_dr5_narrow_window_flags_runts_only``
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
     - ``tile:manual``, ``tile:random``, ``top:shadow``, model ``test_shadow_writes_wait_for_apply``
   * - DR8
     - A tile ``test_mode`` pin drove nothing, and a free ``test_mode`` at the
       top let the raw reset reach every reset load.
     - minor
     - No ``test_mode`` on the tile, case analysis on it at the top in both
       modes.
     - tile port list (``signoff`` design check); the top's reset crossings
       listed for ``func`` and passing sign-off's crossings check there
       (sign-off searches no crossing in ``shift``, whose resets the tester
       drives); the top bench's resets in traffic with ``test_mode`` set
   * - DR9
     - A 5-bit index cannot address 40 bins.
     - minor
     - Index of $clog2(``BINS``) bits with the windowed mapping.
     - trial synthesis at ``BINS`` 24, 32 and 40; histogram bench run at each ``BINS`` (``make bins``), all passing
   * - DR10
     - At 3.2 samples per UI a limit rounded to 10 samples rejects about 40% of
       true 3-UI runs.
     - minor
     - Rounding rule and conversion of limits to samples at apply
       (specification 4.5).
     - ``tile:qualify``, model ``test_dr10_runs_at_limit_at_3_2_samples_per_ui``
   * - DR11
     - The tile's timing model folds insertion into its arcs, so a top
       balanced to it misses hold at FF by about 15 ps on boundary paths.
     - minor
     - Balance the top to the routed tile's clock report per corner, and write
       views one corner per session without ``set_driving_cell``.
     - ``make flat-timing`` (flat setup and hold of the top with every tile,
       both modes, SS and FF, with extracted parasitics: setup +5.8 ps, hold
       +1.1 ps, event and read-back paths met) and ``make clock-skew``; the top's register tree is balanced to the routed tile's
       clock report (run record *the top from placement to GDS*); views written
       per corner by ``make views-tile``
   * - DR12
     - The histogram update path reaches about 911 ps of 1,000 ps at SS.
     - minor
     - Per-bin hit counts registered before the accumulators.
     - placed timing of the tile at SS: setup WNS +0.4 ps, the worst register paths the halving decision (run record *worst paths of the placed tile*); with the near-full flag registered, +12.9 ps placed and +10.7 ps routed and extracted (runs 25 and 30). Only ``BINS`` 24 was placed.
   * - R2-1
     - After mid is re-centred, old counts sorted by the old mid collapse the
       swing to 0 and the levels never lock.
     - serious
     - A re-centring clears both histograms and both level-valid flags.
     - ``tile:recentre``, model ``test_recentre_clears_histograms``
   * - R2-2
     - The conversion (N - 1/2) · u used for a maximum rejects a run of exactly
       N UI.
     - serious
     - A maximum of N UI passes n < (N + 1/2) · u (specification 4.5).
     - ``tile:qualify``, model ``test_exact_run_limits_accept_exact_runs``
   * - R2-3
     - The preceding run of a runt depended on whether the runt crosses mid.
     - serious
     - The preceding run is latched at the last low or high sample before the
       signal leaves its level (specification 4.4).
     - ``tile:classify``, model ``test_preceding_run_same_whether_runt_crosses_mid``
   * - R2-4
     - One or two stray samples per decay interval keep a histogram from being
       empty, so mid is never re-centred and events stay held off.
     - serious
     - Re-centring starts when a histogram gives no level for a whole decay
       interval.
     - ``tile:recentre``, model ``test_stray_samples_do_not_stop_recentring``
   * - R2-5
     - On an idle line mid moves onto the base level, and the next runt is
       reported as a full swing.
     - serious
     - Re-centring needs the occupied bins to span ``MIN_SWING``; otherwise the
       levels and thresholds hold.
     - ``tile:recentre``, model ``test_idle_line_keeps_thresholds_and_flags_runt``
   * - R2-6
     - Manual thresholds waited for automatic levels, so rare pulses on an idle
       line never trigger.
     - minor
     - In manual mode events are enabled by the apply.
     - ``tile:manual``, model ``test_manual_mode_enables_events_without_levels``

3. Review of the changed tracker rules
======================================

The rules of the specification's section 4.3 were changed after the first
review: re-centring on a starved histogram, the occupied-bin floor of a quarter
of the mode, the swing condition on the event enable, and hysteresis that
travels with the thresholds. A second review of those rules, on the
specification alone, found the faults below. None is fixed yet. Each stays
open, with its case to become a model test and a bench run when it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Planned fix
     - Status
   * - R3-1
     - PRBS at 1000 and 1400 from reset: mid re-centres to 1152, the levels
       read 960 and 1344, and low lands at 999, so the base never passes
       below low and every zero run is marked a runt. The swing condition
       enables events while the level error (up to half a bin) exceeds the
       low and high margins.
     - serious
     - Enable events only while low - B and T - high both exceed half a bin
       plus their hysteresis, and state the smallest supported swing from
       that condition.
     - open
   * - R3-2
     - Levels 1000 and 3008, then the base steps to 2050 with noise of 20
       codes: about 142 stray hits per interval keep the below histogram from
       starving, its level fades below ``MIN_COUNT``, and mid never
       re-centres.
     - serious
     - Also treat a histogram as starved when it gives no level at the tick.
     - open
   * - R3-3
     - A base at the starting mid (2050) idles, then a PRBS to 3008 starts:
       the top level walks up from the old bin, and events are enabled at a
       swing of 286 with low 2013, so about 30 cycles of false runts follow.
     - serious
     - Enable events only at a tick at which both levels lie within one bin
       of their values at the previous tick.
     - open
   * - R3-4
     - Levels 200 and 1400 with 10% of the time high: the high level's bin is
       under a quarter of the mode, so the span is one bin and mid never
       re-centres; the trigger is never enabled.
     - serious
     - Take as occupied a bin that is a local peak with at least
       ``MIN_COUNT`` and 1/16 of the mode.
     - open
   * - R3-5
     - The specification does not state from which input cycle the event
       enable of an apply or of new levels acts, so a few samples can be
       classified with events on against the old thresholds.
     - minor
     - State that the enable travels through the threshold pipeline with the
       thresholds and hysteresis, and add a bench case at the boundary.
     - open
