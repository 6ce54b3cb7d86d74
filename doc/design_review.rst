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
further cases in the histogram, tracker and qualifier rules. Every finding of
section 2 changed the specification before the RTL was written, except where
the table says otherwise. The tracker rules were then changed twice, and each
change was reviewed in the same way (sections 3 and 4). Those findings changed
the specification and the reference model after the RTL was written.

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
       re-centring of mid, events enabled only while the tracker is locked
       (specification 4.2, 4.3).
     - ``tile:track_step``, ``tile:track_start``, model ``test_dr2_start_from_reset_settles_without_runt`` and ``test_dr2_level_step_thresholds_settle``. Residual: on a PRBS7 line at 4 samples per UI with noise of 8 codes rms, 11 runt_low are marked in input cycles 7 to 37 after the step, before events are off, and none without noise (listed miss ``test_dr2_level_step_gives_no_false_runt``)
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
     - trial synthesis at ``BINS`` 24, 32 and 40; every tile bench run at each ``BINS`` (``make bins``, part of ``make test``), all passing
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
     - Re-centring needs occupied bins in two groups that span ``MIN_SWING``.
       Otherwise mid holds, and events stay off until the line locks again
       (section 4, T1 and T3).
     - ``tile:recentre``, model ``test_idle_line_keeps_mid_and_holds_events_off``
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
specification alone, found the faults below. They were fixed by restating the
tracker as a lock state machine, and each model test failed on the reference
model before the fix, except those of R3-5. The bench runs in the last column
drive the case through the tile's RTL and are part of ``make test``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Model test
     - Bench run
   * - R3-1
     - PRBS at 1000 and 1400 from reset: mid re-centres to 1152, the levels
       read 960 and 1344, and low lands at 999, so the base never passes
       below low and every zero run is marked a runt. The swing condition
       enables events while the level error (up to half a bin) exceeds the
       low and high margins.
     - serious
     - Lock condition: low - B and T - high both exceed half a bin plus their
       hysteresis. The smallest swing is stated per shift (specification 4.3).
     - ``test_r3_1_small_prbs_at_reset_window_marks_no_runt``,
       ``test_r3_1_swing_below_smallest_holds_events_off``,
       ``test_r3_1_smallest_swing_by_shift``,
       ``test_r3_1_small_prbs_locks_in_narrow_window``
     - ``tile:track_lock``, with the hysteresis of each margin at its
       boundary and one below it
   * - R3-2
     - Levels 1000 and 3008, then the base steps to 2050 with noise of 20
       codes: about 142 stray hits per interval keep the below histogram from
       starving, its level fades below ``MIN_COUNT``, and mid never
       re-centres.
     - serious
     - A histogram is also starved when it gives no level at the tick.
     - ``test_r3_2_stray_hits_without_a_level_still_recentre``
     - ``tile:recentre``
   * - R3-3
     - A base at the starting mid (2050) idles, then a PRBS to 3008 starts:
       the top level walks up from the old bin, and events are enabled at a
       swing of 286 with low 2013, so about 30 cycles of false runts follow.
     - serious
     - Instead of the planned check at ticks, events are enabled only after a
       full lock window in which each mode lies within one bin of its level
       and neither histogram is quiet. The tail bin that the old mid leaves is
       removed by the sorting of T2.
     - ``test_r3_3_walking_top_level_marks_no_runt``,
       ``test_lock_follows_a_full_window_of_the_lock_condition``
     - ``tile:track_lock``
   * - R3-4
     - Levels 200 and 1400 with 10% of the time high: the high level's bin is
       under a quarter of the mode, so the span is one bin and mid never
       re-centres. The trigger is never enabled.
     - serious
     - A bin is occupied at 1/16 of the mode and at least ``MIN_COUNT``. The
       planned local-peak test was not needed.
     - ``test_r3_4_level_held_a_tenth_of_the_time_recentres``
     - ``tile:recentre``
   * - R3-5
     - The specification did not state from which input cycle the event
       enable of an apply or of new levels acts, so a few samples could be
       classified with events on against the old thresholds.
     - minor
     - The enable travels through the threshold pipeline in one set with the
       thresholds and hysteresis (specification 4.3). The model already
       carried it so, and its tests passed before and after.
     - ``test_r3_5_apply_enables_events_with_its_thresholds``,
       ``test_r3_5_lock_enables_events_with_its_thresholds``
     - ``tile:track_lock``

4. Review of the tracker state machine
======================================

The lock state machine of the specification's section 4.3 (acquiring, locked,
holding, re-centring) was reviewed in the same way, with cases worked cycle by
cycle through the specification. The findings below changed sections 4.1 to
4.3 and 6.2 of the specification, the interface definition and the reference
model. Each model test failed on the model before the change unless the table
says otherwise, and the figures of the failing cases are the old model's. The
bench runs are those of section 3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Model test
     - Bench run
   * - T1
     - A level that moves into the next bin keeps lock. Hits in the bin next
       to the mode keep the histogram from being quiet, and the old mode
       keeps the level. With the top at 2600 and the base stepping from 1700
       to 1830, 1,235 runt_low are marked after events should be off, and a
       drift of the base from 1000 to 2150 in 10,000 cycles marks 903.
     - serious
     - A histogram is quiet when its mode bin alone had no hit for a lock
       window. A loss of lock starts a clear of eight edges, clears both
       level-valid flags and loads the starting mid with the mid in use.
     - ``test_t1_base_into_next_bin_loses_lock_and_relocks``,
       ``test_t1_slow_drift_marks_no_runt``
     - ``tile:track_step``
   * - T2
     - A level split by an old mid leaves a tail bin as its mode. An idle
       base at 2050 splits at the starting mid 2048, and after a PRBS to 3008
       starts, lock follows with the base read at 1984. With noise of 16
       codes rms, 7 runt_high are marked.
     - serious
     - Sorting: with both levels valid in acquiring or holding, a mid in use
       more than one bin from the starting mid starts a clear and becomes the
       starting mid. The state does not change, so holding still shows a lost
       lock. At most two sortings follow each other, because on lines of more
       than two levels the modes can tie and the mid can move on each time.
     - ``test_t2_idle_base_at_start_mid_sorts_again_before_lock``,
       ``test_t2_lines_of_four_levels_sort_at_most_twice_in_a_row`` (a test
       of the new limit)
     - ``tile:track_lock``; the limit of two in a row and its end by a tick
       or a clear, ``tile:track_start`` and ``top:track_sort``
   * - T3
     - After an idle line the tracker locks late or wrongly. A noisy idle base
       (960, noise of 50 codes rms) occupies bins 6 to 8, which span 256
       codes, and mid re-centres onto it. A line that idles at 2000 between
       its levels 960 and 3008 leaves bins 15 and 23 in the above histogram,
       mid re-centres to 2496, and after the line resumes lock follows with
       the base read at 1984.
     - serious
     - Re-centring needs the occupied bins in at least two groups with an
       empty bin between them. The clear at the loss of lock (T1) leaves only
       the idle level, and after the line resumes two sortings bring the mid
       back to 1984 and lock follows 110 cycles later.
     - ``test_t3_noisy_idle_on_the_base_keeps_mid``,
       ``test_t3_idle_at_a_third_level_locks_again_after_sorting``
     - ``tile:recentre`` for the noisy idle base. The idle line at a third
       level has no bench case.
   * - T4
     - The event enable lagged its thresholds by one cycle. An apply in cycle
       m that breaks the margin condition marks a runt_low at input cycle
       m + 6.
     - serious, one input cycle
     - A set enables events when the state is locked and the lock condition
       holds in its own cycle. A failing condition acts from input cycle
       c + 4, and a quiet histogram turns events off from input cycle
       n + W + 8.
     - ``test_t4_apply_that_breaks_the_margin_marks_no_event``,
       ``test_dr2_level_step_holds_events_off_within_a_lock_window``
     - ``tile:track_lock``
   * - T5
     - The threshold pipeline had no reset, so sets formed before a short
       reset would classify and sort the first samples after it.
     - serious
     - The threshold pipeline is reset with the tracker, to enable 0, low,
       mid and high 2048 and the reset hysteresis. No event is marked after a
       reset until lock, or until an apply in manual mode (specification 4.1,
       interface definition 2.3).
     - ``test_t5_sets_from_before_a_short_reset_are_not_used_after_it``
       (passes on the old model, which already reset the pipeline)
     - ``tile:reset``
   * - T6
     - A write to ``WINDOW`` left counts binned with the old window. With
       levels 2047 and 2433 and the window moved to offset 1856 at shift 5,
       the base still reads 2351 after 500 cycles, and no lock has followed.
     - serious
     - A write to ``WINDOW`` in cycle m acts as ``COMMAND.clear``, a clear at
       edges m + 1 to m + 8, which covers the edges m + 1 to m + 3 that
       carry hits binned with the old window.
     - ``test_t6_window_write_clears_counts_of_the_old_window``,
       ``test_t6_window_write_marks_no_false_runt``
     - ``tile:histogram`` checks the bins after each ``WINDOW`` write
       against its own count. The case's false runts have no bench case.
   * - T7
     - A clear returned to a starting mid that may no longer lie between the
       levels. With levels found at 400 and 1400 and the starting mid at
       2048, the top gives no level after a clear, and events stay off until
       a tick re-centres mid, up to ``DECAY`` cycles later.
     - serious, missed events
     - A clear in automatic mode loads the starting mid with the mid in use.
     - ``test_t7_clear_keeps_the_mid_in_use``,
       ``test_t7_clear_after_the_levels_moved_locks_again``
     - ``tile:track_lock``
   * - T8
     - The 11 runts stated after the DR2 step could not be recomputed, since
       the pattern and noise were not given. Without noise the step marks
       none.
     - minor
     - The pattern and noise are stated with the figure, recomputed under the
       new rules: 11 runt_low in input cycles 7 to 37 after the step.
     - ``test_dr2_level_step_gives_no_false_runt`` (listed miss)
     - ``tile:track_step``
   * - T9
     - The usable ranges of shift, ``DECAY`` and ``MIN_COUNT`` were not given,
       nor the level at shift 0.
     - minor
     - Shifts 3 to 9 at ``BINS`` 24, ``DECAY`` 0 or at least ``MIN_COUNT``
       divided by the hits a cycle (7 for an idle level), ``MIN_COUNT`` at
       least 1, and half a bin taken as 0 at shift 0.
     - ``test_t9_usable_shifts_at_24_bins``,
       ``test_r3_1_smallest_swing_by_shift``
     - none
   * - T10
     - The filter settled one code low on a level approached from below. The
       proposed rounded read (f + 8) >> 4 does not cure it: at k = 4 a plain
       shift stops every approach from below at 16 · L - 15, which still
       reads L - 1.
     - minor
     - Each filter step is rounded away from zero, so f reaches 16 · L from
       either side and f >> 4 reads L.
     - ``test_t10_filter_reaches_a_level_from_either_side``
     - ``tile:track_lock``
   * - T11
     - Several statements were missing or in conflict: the latency of the
       mode tree, whether the limits of an apply act from a ``clk`` or an input
       cycle, whether the hit counts of starvation run during freeze, whether
       reset ends a re-centring, a clear during a re-centring (interface 3.4
       against rule 2), and the reset value of ``THRESHOLD_LOW`` and
       ``THRESHOLD_HIGH``.
     - minor
     - Mode tree of three stages, reset with the histograms and at most seven
       cycles. Limits test events from ``clk`` cycle m + 7, those of input
       cycle m + 2. The hit counts run during freeze. Reset ends a
       re-centring, and a clear during one restarts its eight edges. Both
       thresholds reset to 2048.
     - ``test_hits_reach_comparisons_within_bound``,
       ``test_t11_short_reset_leaves_no_mode_from_before_it``,
       ``test_t11_clear_during_recentring_restarts_its_clears``,
       ``test_register_reset_values_and_masks``
     - ``tile:recentre``
   * - T12
     - With the DR5 window (levels 2047 and 2433, shift 5) the smallest runt
       that is marked depends on the offset, from 35 to 64 codes.
     - minor
     - The depth is stated as the fraction times S plus the hysteresis and
       the level error, with the offset that places a level at a bin centre
       (specification 4.1).
     - ``test_t12_smallest_marked_runt_by_offset``
     - none
   * - T13
     - The interface definition's section 1.4 said that a request raised
       during a ``reg_clk`` reset is served after it, while its section 4 and
       the specification's section 6.2 said it is abandoned.
     - minor
     - All three state the register bridge's behaviour: a request still
       raised when the reset ends is served, and a write that had reached
       the ``clk`` side then takes effect twice. A request dropped during the
       reset is not served.
     - none
     - ``top:regrst`` for requests dropped in the reset. A request held
       across the reset has no bench case yet.

5. Faults found in the signed-off design
========================================

The two faults below were found in the RTL of release 1.0.1 by working cases
through the specification against the design, after both levels had been laid
out and signed off. Each bench case failed on the RTL before its fix and passes
after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Model test
     - Bench run
   * - F1
     - ``rst_n`` sampled low at edge a alone, records in every cycle,
       ``HOLDOFF`` 0: ``trig_valid`` is 1 in cycle a + 4 with a record from
       before the reset, and ``TRIGGER_COUNT`` then reads 1, although
       ``CONTROL.arm`` reads 0. S4 was cleared from the synchronizer's
       output at edge a + 2 only and loaded at edge a + 3 what S3, cleared a
       cycle later, took at edge a + 2. S1 likewise loaded in the first reset
       cycle the events still leaving the tiles, which S3 dropped.
     - major
     - S4 is held clear while either reset is low, and S1 takes the register
       bus's reset, one cycle longer than the distribution register
       (specification 6.1).
     - none
     - ``top:rst``
   * - F2
     - At the tile's own port, a 10 UI width minimum applied in cycle m and
       a 3 UI minimum applied in cycle m + d: for d of 2 and 3 the events of
       input cycles m + 2 to m + d + 1 are tested against the limits from
       before both applies, and with the same shadow applied in m and m + 1
       the new limits come a cycle late. A new apply restarted the one
       multiplier's four steps, and the limits in use were written only at
       the last step.
     - major
     - Every apply's values are held and converted on their own, the width
       limits and then the run limits on two shared datapaths, so every
       apply's limits test the events of input cycle m + 2 on (specification
       4.3).
     - none
     - ``tile:qualify``
