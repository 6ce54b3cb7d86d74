# =============================================================================
# test_tracker.py -- levels, lock states, re-centring and thresholds
# =============================================================================

import pytest

from model import Request, TileAddress, TileDriver
from model.classifier import FALL_EDGE, RISE_EDGE, RUNT_HIGH, RUNT_LOW
from model.histogram import Mode, bin_centre, bin_index
from model.registers import TILE_RESET
from model.stimulus import NoiseGenerator, prbs7, prbs_samples, pulse, sample_nrz
from model.tile import ActiveSet, Settings
from model.tracker import LevelTracker

RUNT_TYPES = (RUNT_HIGH, RUNT_LOW)

# Status bits and lock states
TOP_VALID      = 1
BASE_VALID     = 2
EVENTS_ENABLED = 4
MANUAL_APPLIED = 8

ACQUIRING  = 0
LOCKED     = 1
HOLDING    = 2
RECENTRING = 3

LOCK_WINDOW = 32

# Edges of a clear, and the first input cycle kept after a clear whose first
# edge is e (e + 5)
CLEAR_EDGES = 8
CLEAR_FIRST_KEPT = 5

# Input cycles from the last hit in a quiet mode bin to the first sample with events off
QUIET_DELAY = 8

# Cycles from a line resuming to lock, after an idle base and after an idle
# level between its levels
IDLE_BASE_RELOCK_CYCLES = 60
IDLE_RELOCK_CYCLES = 110

# Cycles from a clear to lock on a clean line
CLEAR_RELOCK_CYCLES = 80


def thresholds_of(base, top, fractions=(26, 128, 230)):
    swing = max(top - base, 0)
    return tuple(base + (swing * fraction >> 8) for fraction in fractions)


def thresholds_in_use(driver):
    thresholds = driver.tile.threshold_line[0]
    return (thresholds.low, thresholds.mid, thresholds.high)


def status(driver):
    """STATUS as the tile holds it in the current cycle."""
    return driver.tile.read(TileAddress.STATUS, None)


def lock_state(driver):
    return status(driver) >> 4 & 3


def enabled(driver):
    return bool(status(driver) & EVENTS_ENABLED)


def run_until(driver, condition, limit):
    for _ in range(limit):
        if condition():
            return driver.cycle
        driver.step()
    return None


def state_changes(driver, cycles):
    changes = []
    for _ in range(cycles):
        state = lock_state(driver)
        if not changes or changes[-1][1] != state:
            changes.append((driver.cycle, state))
        driver.step()
    return changes


def runts(driver, first_cycle=0):
    return [event for event in driver.events if event.sample >= 10 * first_cycle and event.type in RUNT_TYPES]


def types_from(driver, first_cycle):
    return {event.type for event in driver.events if event.sample >= 10 * first_cycle}


def test_filter_uses_arithmetic_shift():
    assert LevelTracker.filtered(0, False, 1000, 4) == 16000
    assert LevelTracker.filtered(16000, True, 990, 4) == 16000 - 10
    assert LevelTracker.filtered(16000, True, 999, 4) == 16000 - 1
    assert LevelTracker.filtered(16000, True, 1001, 4) == 16000 + 1
    assert LevelTracker.filtered(16000, True, 1000, 15) == 16000
    assert LevelTracker.filtered(16000, True, 2000, 0) == 32000


def test_mode_ties_go_to_lower_bin():
    assert bin_centre(3, 1984, 4) == 2040
    assert bin_centre(0, 4000, 7) == 4064
    assert bin_centre(1, 4000, 7) == 4095

    driver = TileDriver()
    driver.feed([2500, 3500] * 5 * 20)
    driver.drain()
    assert driver.tile.histograms.above[19] == driver.tile.histograms.above[27] > 64
    assert driver.read(TileAddress.TOP_LEVEL) == 2496
    assert driver.read(TileAddress.STATUS) == TOP_VALID


# ---------------------------------------------------------------------------
# Start from reset and level step
# ---------------------------------------------------------------------------
START_SETTLE_CYCLES = 50


def test_dr2_start_from_reset_settles_without_runt():
    driver = TileDriver()
    driver.reset(3)
    first = driver.cycle
    codes, _ = prbs_samples(20000, 1548, 1000, noise_rms=8)
    driver.feed(codes)
    expected = thresholds_of(1600, 2496)
    settled = run_until(driver, lambda: thresholds_in_use(driver) == expected, 2000)
    assert settled is not None
    assert settled - first <= START_SETTLE_CYCLES
    assert expected == (1691, 2048, 2405)

    driver.drain()
    assert thresholds_in_use(driver) == expected
    assert not runts(driver)
    assert len(driver.qualified()) > 1000


# After a step, lock is lost and the histograms are cleared. The starved
# histogram re-centres mid at the first tick after the other level forms again,
# and both levels are found within a few hundred cycles of that tick.
STEP_DECAY = 1024
STEP_SETTLE_CYCLES = STEP_DECAY + 300


def level_step(driver, fractions=None):
    driver.write(TileAddress.DECAY, STEP_DECAY)
    if fractions:
        driver.write(TileAddress.FRACTION, fractions[0] | fractions[1] << 8 | fractions[2] << 16)
        driver.apply()
    codes, _ = prbs_samples(40000, 1000, 2000, noise_rms=8)
    driver.feed(codes)
    while driver.pending:
        driver.step()
    tracker = driver.tile.tracker
    assert abs(tracker.base_level() - 960) <= 1 and abs(tracker.top_level() - 3008) <= 1
    assert enabled(driver)

    step = driver.cycle
    codes, _ = prbs_samples(10 * (STEP_SETTLE_CYCLES + 1000), 2200, 600, noise_rms=8, seed=5)
    driver.feed(codes)
    return step


def test_dr2_level_step_thresholds_settle():
    driver = TileDriver()
    step = level_step(driver)
    expected = thresholds_of(2240, 2752)
    settled = run_until(driver, lambda: thresholds_in_use(driver) == expected, STEP_SETTLE_CYCLES + 1000)
    assert settled is not None
    assert settled - step <= STEP_SETTLE_CYCLES

    driver.drain()
    assert thresholds_in_use(driver) == expected == (2292, 2496, 2700)
    assert not runts(driver, settled)


# Listed miss: the first dips after the step are runts against the locked
# levels, and the tracker cannot tell them from a step until the base
# histogram has been quiet for a lock window. On this PRBS7 line with noise of
# 8 codes rms, 11 runt_low are marked in input cycles 7 to 37 after the step.
# Without noise the top never passes high + hysteresis, so none is.
@pytest.mark.xfail(strict=True, reason="listed miss: runts in the lock window after a level step")
def test_dr2_level_step_gives_no_false_runt():
    driver = TileDriver()
    step = level_step(driver)
    driver.drain()
    found = runts(driver, step)
    assert not found, "%d runts from input cycle %d to %d after a step in cycle %d" % (
        len(found), found[0].sample // 10, found[-1].sample // 10, step)


def test_dr2_level_step_holds_events_off_within_a_lock_window():
    driver = TileDriver()
    step = level_step(driver)
    off = run_until(driver, lambda: not enabled(driver), 200)
    assert off is not None, "events still enabled 200 cycles after the step"
    assert lock_state(driver) == LOCKED
    driver.step()
    assert lock_state(driver) == HOLDING
    driver.drain()

    # The last base sample is in input cycle step - 1 at the latest
    assert off <= step - 1 + LOCK_WINDOW + 4
    assert all(event.sample < 10 * (step - 1 + LOCK_WINDOW + QUIET_DELAY) for event in runts(driver, step))
    assert len(runts(driver, step)) <= 15


def test_dr2_level_step_locks_again_after_recentring():
    # Fractions of 1/4 and 3/4 support the new swing of 600 at the reset window
    fractions = (64, 128, 192)
    driver = TileDriver()
    step = level_step(driver, fractions)
    changes = state_changes(driver, STEP_SETTLE_CYCLES)
    assert [(cycle - step, state) for cycle, state in changes] == [
        (0, LOCKED), (36, HOLDING), (84, RECENTRING), (84 + CLEAR_EDGES - 1, ACQUIRING), (144, LOCKED)]
    locked = changes[-1][0]

    driver.drain()
    assert thresholds_in_use(driver) == thresholds_of(2240, 2752, fractions)
    assert not runts(driver, locked)
    assert len([event for event in driver.events if event.sample >= 10 * locked]) > 1000


# ---------------------------------------------------------------------------
# Small swings and the enable margin
# ---------------------------------------------------------------------------
FILTER_SETTLE_CYCLES = 200

# Smallest swing between the levels by window shift, at the reset fractions
# and hysteresis
SMALLEST_SWING = {3: 128, 4: 168, 5: 247, 6: 404, 7: 719, 8: 1349, 9: 2610}


def small_swing_events(window):
    """Events of a 2047 to 2433 line with runts short by 10% of the swing.

    Returns the driver, the cycle in which events were enabled, every event
    from then on and the centre samples of the runts.
    """
    driver = TileDriver()
    driver.write(TileAddress.WINDOW, window)
    first = 10 * driver.cycle
    codes, centres = prbs_samples(30000, 2047, 386, noise_rms=2, runt_spacing=40, runt_height=0.9)
    driver.feed(codes)
    start = run_until(driver, lambda: driver.tile.threshold_line[0].enabled, 2000)
    assert start is not None
    driver.drain()
    events = [event for event in driver.events if event.sample >= 10 * start]
    return driver, start, events, [first + centre for centre in centres]


def test_dr5_narrow_window_flags_runts_only():
    driver, enabled, events, centres = small_swing_events(1984 | 4 << 16)

    # Bins of 16 codes place each level within 8 codes
    base = driver.tile.tracker.base_level()
    top = driver.tile.tracker.top_level()
    assert abs(base - 2047) <= 8
    assert abs(top - 2433) <= 8
    assert thresholds_in_use(driver) == thresholds_of(base, top)
    assert thresholds_of(2040, 2440) == (2080, 2240, 2399)

    start = 10 * (enabled + FILTER_SETTLE_CYCLES)
    centres = [centre for centre in centres if centre >= start]
    events = [event for event in events if event.sample >= start]
    found = [event for event in events if event.type in RUNT_TYPES]
    edges = [event for event in events if event.type in (RISE_EDGE, FALL_EDGE)]
    assert len(centres) > 100
    assert len(found) == len(centres)
    for event, centre in zip(found, centres):
        assert centre <= event.sample <= centre + 6
        assert event.qualified
    assert len(edges) > 10 * len(found)


def test_dr5_start_gives_no_false_runt():
    driver, enabled, events, centres = small_swing_events(1984 | 4 << 16)
    false_runts = [event for event in events
                   if event.type in RUNT_TYPES and not any(centre <= event.sample <= centre + 6 for centre in centres)]
    assert not false_runts, "%d false runts from input cycle %d to %d, events enabled in cycle %d" % (
        len(false_runts), false_runts[0].sample // 10, false_runts[-1].sample // 10, enabled)


def test_dr5_default_window_cannot_classify_small_swing():
    driver = TileDriver()
    codes, _ = prbs_samples(30000, 2047, 386, noise_rms=2, runt_spacing=40, runt_height=0.9)
    driver.feed(codes)
    driver.drain()
    assert abs(driver.tile.tracker.base_level() - 1984) <= 1
    assert abs(driver.tile.tracker.top_level() - 2496) <= 1

    # A swing of 512 between the levels is below the smallest at shift 7
    assert 512 < SMALLEST_SWING[7]
    assert not enabled(driver)
    assert not driver.events


def test_r3_1_small_prbs_at_reset_window_marks_no_runt():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, 1024)
    codes, _ = prbs_samples(40000, 1000, 400, noise_rms=8)
    driver.feed(codes)
    driver.drain()
    assert driver.tile.tracker.start_mid != 2048
    assert (driver.tile.tracker.base_level(), driver.tile.tracker.top_level()) == (960, 1344)
    found = runts(driver)
    assert not found, "%d runts, thresholds %s" % (len(found), thresholds_in_use(driver))
    assert lock_state(driver) == ACQUIRING


def test_r3_1_small_prbs_locks_in_narrow_window():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, 1024)
    driver.write(TileAddress.WINDOW, 896 | 4 << 16)
    codes, _ = prbs_samples(40000, 1000, 400, noise_rms=8)
    driver.feed(codes)
    driver.drain()
    assert (driver.tile.tracker.base_level(), driver.tile.tracker.top_level()) == (1000, 1400)
    assert lock_state(driver) == LOCKED
    assert types_from(driver, 0) == {RISE_EDGE, FALL_EDGE}
    assert len(driver.qualified()) > 1000


@pytest.mark.parametrize("top, expected", [(2368, False), (2496, True)])
def test_r3_1_swing_below_smallest_holds_events_off(top, expected):
    # Levels on bin centres at shift 7, with swings of 640 and 768
    driver = TileDriver()
    codes, _ = prbs_samples(20000, 1728, top - 1728, noise_rms=8)
    driver.feed(codes)
    driver.drain()
    assert (driver.tile.tracker.base_level(), driver.tile.tracker.top_level()) == (1728, top)
    assert enabled(driver) == expected
    assert not runts(driver)


def locked_tracker(base, top, shift):
    offset = max(base - (4 << shift) - ((1 << shift) >> 1), 0)
    registers = dict(TILE_RESET)
    registers[TileAddress.WINDOW] = offset | shift << 16
    settings = Settings(registers)
    active = ActiveSet(registers)
    tracker = LevelTracker(CLEAR_EDGES)
    tracker.base_filter = 16 * base
    tracker.top_filter = 16 * top
    tracker.base_valid = True
    tracker.top_valid = True
    below = Mode(bin_index(base, offset, shift, 40), 1000)
    above = Mode(bin_index(top, offset, shift, 40), 1000)
    return tracker, settings, active, above, below


def lock_condition(tracker, settings, active, above, below):
    return tracker.lock_condition(above, below, settings, active)


def test_r3_1_smallest_swing_by_shift():
    for shift, swing in SMALLEST_SWING.items():
        for trial, expected in ((swing - 1, False), (swing, True)):
            tracker, settings, active, above, below = locked_tracker(1024, 1024 + trial, shift)
            assert lock_condition(tracker, settings, active, above, below) == expected, (shift, trial)


def test_t9_usable_shifts_at_24_bins():
    # Below shift 3 the smallest swing exceeds the 24 bins, above shift 9 the codes
    for shift in (0, 1, 2):
        tracker, settings, active, above, below = locked_tracker(0, 24 << shift, shift)
        assert not lock_condition(tracker, settings, active, above, below)
    tracker, settings, active, above, below = locked_tracker(0, 4095, 10)
    assert not lock_condition(tracker, settings, active, above, below)
    assert SMALLEST_SWING[3] < 24 << 3 and SMALLEST_SWING[9] < 4096

    # At shift 0 a bin is one code, read as its own value
    assert bin_centre(5, 100, 0) == 105


def test_lock_condition_needs_modes_at_levels_and_recent_hits():
    tracker, settings, active, above, below = locked_tracker(960, 3008, 7)
    assert lock_condition(tracker, settings, active, above, below)

    # Mode one bin from its level, then two
    assert lock_condition(tracker, settings, active, Mode(above.index - 1, 1000), below)
    assert lock_condition(tracker, settings, active, above, Mode(below.index + 1, 1000))
    assert not lock_condition(tracker, settings, active, Mode(above.index - 2, 1000), below)
    assert not lock_condition(tracker, settings, active, above, Mode(below.index + 2, 1000))

    # No level from one histogram
    assert not lock_condition(tracker, settings, active, above, Mode(below.index, 63))

    # One histogram quiet for a lock window
    tracker.base_quiet = LOCK_WINDOW
    assert not lock_condition(tracker, settings, active, above, below)
    tracker.base_quiet = LOCK_WINDOW - 1
    assert lock_condition(tracker, settings, active, above, below)

    # A window of 0 acts as 1
    settings.lock_window = 0
    assert not lock_condition(tracker, settings, active, above, below)
    tracker.base_quiet = 0
    assert lock_condition(tracker, settings, active, above, below)


# ---------------------------------------------------------------------------
# Re-centring of mid
# ---------------------------------------------------------------------------
RECENTRE_DECAY = 512
THRESHOLD_SETTLE = 20


def test_recentre_clears_histograms():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker

    # A line wholly below mid moves mid to about 1000
    codes, _ = prbs_samples(30000, 448, 1152, noise_rms=4)
    driver.feed(codes)
    assert run_until(driver, lambda: tracker.start_mid != 2048, 3 * RECENTRE_DECAY) is not None
    assert tracker.start_mid == 1024
    assert thresholds_in_use(driver) == (2048, 2048, 2048)

    # 60% at 2005 and 40% at 3000 lies wholly above that mid
    driver.pending.clear()
    targets = [0.0, 0.0, 0.0, 1.0, 1.0] * 2000
    driver.feed(sample_nrz(targets, 2005, 995, noise_rms=4))
    driver.run(THRESHOLD_SETTLE)
    assert thresholds_in_use(driver) == (1024, 1024, 1024)
    assert run_until(driver, lambda: tracker.start_mid != 1024, 3 * RECENTRE_DECAY) is not None
    recentred = driver.cycle
    assert tracker.start_mid == 2496
    assert driver.read(TileAddress.HALVINGS) == 0

    expected = thresholds_of(1984, 3008)
    assert run_until(driver, lambda: thresholds_in_use(driver) == expected, 200) is not None
    assert driver.cycle - recentred < 100
    driver.run(2 * RECENTRE_DECAY)
    assert (driver.read(TileAddress.BASE_LEVEL), driver.read(TileAddress.TOP_LEVEL)) == (1984, 3008)
    assert thresholds_in_use(driver) == expected
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED | LOCKED << 4


def test_stray_samples_do_not_stop_recentring():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    codes, _ = prbs_samples(10 * 4 * RECENTRE_DECAY, 2500, 1000, noise_rms=4)

    # Two stray samples below mid in every decay interval
    for position in range(0, len(codes), 10 * RECENTRE_DECAY):
        codes[position + 1000] = 1000
        codes[position + 3000] = 1000
    driver.feed(codes)
    assert run_until(driver, lambda: tracker.start_mid != 2048, 2 * RECENTRE_DECAY) is not None
    assert driver.cycle <= RECENTRE_DECAY + 10
    assert tracker.start_mid == 3008

    expected = thresholds_of(2496, 3520)
    assert run_until(driver, lambda: thresholds_in_use(driver) == expected, 200) is not None
    assert run_until(driver, lambda: lock_state(driver) == LOCKED, LOCK_WINDOW + 1) is not None
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED | LOCKED << 4


def test_idle_line_keeps_mid_and_holds_events_off():
    driver = TileDriver(idle=960)
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    codes, _ = prbs_samples(15000, 960, 2040, noise_rms=4)
    driver.feed(codes)
    driver.drain()
    expected = thresholds_of(960, 3008)
    assert thresholds_in_use(driver) == expected == (1168, 1984, 2800)

    # Idle for six decay intervals: lock is lost, the histograms are cleared
    # and only the base forms again, in bin 7
    driver.run(6 * RECENTRE_DECAY)
    assert max(driver.tile.histograms.above) == 0
    assert [index for index, count in enumerate(driver.tile.histograms.below) if count >= 64] == [7]
    assert tracker.start_mid == 1984
    assert thresholds_in_use(driver) == (1984, 1984, 1984)
    assert driver.read(TileAddress.STATUS) == BASE_VALID | HOLDING << 4

    # A runt on the idle line is not marked
    start = 10 * driver.cycle
    targets = [0.0] * 4 + [(2000 - 960) / 2040] + [0.0] * 4
    driver.feed(sample_nrz(targets, 960, 2040, edge_ui=0.3))
    driver.drain()
    assert not [event for event in driver.events if event.sample >= start]

    # The line comes back at its levels and locks again with the same thresholds
    resumed = driver.cycle
    codes, _ = prbs_samples(10000, 960, 2040, noise_rms=4, seed=9)
    driver.feed(codes)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 200)
    assert locked is not None
    assert locked - resumed == IDLE_BASE_RELOCK_CYCLES
    assert tracker.start_mid == 1984
    driver.drain()
    assert thresholds_in_use(driver) == expected
    assert types_from(driver, resumed) == {RISE_EDGE, FALL_EDGE}


def test_manual_mode_enables_events_without_levels():
    driver = TileDriver(idle=1000)
    driver.write(TileAddress.MIN_COUNT, 0xFFFF)
    driver.write(TileAddress.CONTROL, 1)
    driver.run(50)
    assert driver.read(TileAddress.STATUS) == 0

    start = 10 * driver.cycle
    driver.feed(pulse(1000, 2000, 2, 4))
    driver.run(20)
    assert not [event for event in driver.events if event.sample >= start]

    driver.write(TileAddress.MANUAL_LOW, 1200)
    driver.write(TileAddress.MANUAL_MID, 1500)
    driver.write(TileAddress.MANUAL_HIGH, 2800)
    driver.apply()
    assert driver.read(TileAddress.STATUS) == EVENTS_ENABLED | MANUAL_APPLIED

    start = 10 * driver.cycle
    driver.feed(pulse(1000, 2000, 2, 4))
    driver.drain()
    events = [event for event in driver.events if event.sample >= start]
    assert [(event.type, event.qualified) for event in events] == [(RUNT_HIGH, 1)]


def test_shadow_writes_wait_for_apply():
    for order in ((TileAddress.MANUAL_LOW, TileAddress.MANUAL_HIGH),
                  (TileAddress.MANUAL_HIGH, TileAddress.MANUAL_LOW)):
        driver = TileDriver(idle=1000)
        driver.manual(1200, 2000, 2800)
        driver.run(10)
        start = 10 * driver.cycle
        values = {TileAddress.MANUAL_LOW: 2200, TileAddress.MANUAL_HIGH: 2500}
        for address in order:
            driver.write(address, values[address])
            driver.feed(pulse(1000, 2400, 2, 4) * 3)
            driver.run(10)
            assert driver.read(TileAddress.THRESHOLD_LOW) == 1200
            assert driver.read(TileAddress.THRESHOLD_HIGH) == 2800
        assert [event.type for event in driver.events if event.sample >= start] == [RUNT_HIGH] * 6
        assert driver.read(TileAddress.MANUAL_LOW) == 2200

        driver.apply()
        driver.run(10)
        assert driver.read(TileAddress.THRESHOLD_LOW) == 2200
        assert driver.read(TileAddress.THRESHOLD_HIGH) == 2500


def base_step_with_strays(driver):
    """Levels 1000 and 3008, then the base steps to 2050.

    Strays below mid, 75 in each decay interval over three bins far from the
    old base, keep the below histogram above MIN_COUNT hits while it gives no
    level. Each stray replaces a base sample inside a run of base samples.
    """
    driver.write(TileAddress.DECAY, STEP_DECAY)
    codes, _ = prbs_samples(30000, 1000, 2008, noise_rms=8)
    driver.feed(codes)
    while driver.pending:
        driver.step()
    assert enabled(driver)

    cycles = 14 * STEP_DECAY
    codes, _ = prbs_samples(10 * cycles, 2050, 958, noise_rms=8, seed=7)
    strays = []
    for interval in range(0, len(codes), 10 * STEP_DECAY):
        position = interval
        for index in range(75):
            while max(codes[position - 3:position + 4] or [4095]) > 2200 or position < 3:
                position += 1
            codes[position] = (1300, 1500, 1700)[index % 3]
            strays.append(position)
            position += 100
    step = driver.cycle
    driver.feed(codes)
    return step, [10 * step + position for position in strays]


def test_r3_2_stray_hits_without_a_level_still_recentre():
    driver = TileDriver()
    tracker = driver.tile.tracker
    step, strays = base_step_with_strays(driver)

    # Events stop within a lock window, and mid moves once the old base fades
    off = run_until(driver, lambda: not enabled(driver), 200)
    assert off is not None, "events still enabled 200 cycles after the step"
    assert off - step <= LOCK_WINDOW + 5
    recentred = run_until(driver, lambda: lock_state(driver) == RECENTRING, 12 * STEP_DECAY)
    assert recentred is not None
    assert 2400 <= tracker.start_mid <= 2600
    locked = run_until(driver, lambda: enabled(driver), 300)
    assert locked is not None

    driver.drain()
    found = runts(driver, locked)
    assert not found, "%d runts after the lock in cycle %d" % (len(found), locked)
    assert len(driver.qualified(10 * locked)) > 1000


def test_r3_3_walking_top_level_marks_no_runt():
    # A base at the starting mid idles, then a PRBS to 3008 starts
    driver = TileDriver(idle=2050)
    driver.feed(sample_nrz([0.0] * 1300, 2050, 958, count=5000, noise_rms=8, seed=3))
    driver.run(500)
    start = driver.cycle
    codes, _ = prbs_samples(60000, 2050, 958, noise_rms=8)
    driver.feed(codes)
    locked = run_until(driver, lambda: enabled(driver), 6000)
    assert locked is not None
    driver.drain()

    base = driver.tile.tracker.base_level()
    top = driver.tile.tracker.top_level()
    low, _, high = thresholds_in_use(driver)
    assert low - base > 64 + 8 and top - high > 64 + 8
    found = runts(driver, start)
    assert not found, "%d runts from input cycle %d, locked in cycle %d" % (
        len(found), found[0].sample // 10, locked)
    assert len(driver.qualified(10 * locked)) > 1000


def test_r3_4_level_held_a_tenth_of_the_time_recentres():
    # Levels 200 and 1400, with four UI high in every forty
    driver = TileDriver()
    driver.write(TileAddress.DECAY, STEP_DECAY)
    targets = [1.0 if index % 40 < 4 else 0.0 for index in range(12000)]
    driver.feed(sample_nrz(targets, 200, 1200, count=10 * 4000, noise_rms=8))
    locked = run_until(driver, lambda: enabled(driver), 4000)
    assert locked is not None, "events never enabled, mid %d" % driver.tile.tracker.start_mid
    assert driver.tile.tracker.start_mid == 768

    driver.drain()
    assert (driver.tile.tracker.base_level(), driver.tile.tracker.top_level()) == (192, 1344)
    assert types_from(driver, locked) == {RISE_EDGE, FALL_EDGE}


def test_occupied_floor_is_a_sixteenth_of_the_mode_rounded_up():
    registers = dict(TILE_RESET)
    registers[TileAddress.MIN_COUNT] = 4
    settings = Settings(registers)
    counts = [0] * 24
    counts[4] = 1000

    # 62 hits are under a sixteenth of 1000, so the far bin stays empty
    counts[12] = 62
    assert LevelTracker.recentred_mid(counts, 1000, settings) is None

    counts[12] = 63
    expected = (bin_centre(4, settings.offset, settings.shift)
                + bin_centre(12, settings.offset, settings.shift)) >> 1
    assert LevelTracker.recentred_mid(counts, 1000, settings) == expected


def test_recentring_clears_until_the_new_mid_reaches_the_bins():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    codes, _ = prbs_samples(30000, 448, 1152, noise_rms=4)
    driver.feed(codes)
    first = run_until(driver, lambda: lock_state(driver) == RECENTRING, 2 * RECENTRE_DECAY)
    assert first is not None
    edge = first - 1
    assert driver.tile.tracker.start_mid == 1024
    changes = state_changes(driver, 20)
    assert changes[:2] == [(first, RECENTRING), (edge + CLEAR_EDGES, ACQUIRING)]

    # Bins in cycle c hold the input cycles up to c - 4
    driver.run(10)
    histograms = driver.tile.histograms
    kept = sum(histograms.above) + sum(histograms.below)
    assert kept == 10 * ((driver.cycle - 4) - (edge + CLEAR_FIRST_KEPT) + 1)
    assert sum(histograms.above[:8]) == 0
    assert sum(histograms.below[8:]) == 0


# ---------------------------------------------------------------------------
# Lock states
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("window", [None, 100])
def test_lock_follows_a_full_window_of_the_lock_condition(window):
    driver = TileDriver()
    if window is not None:
        driver.write(TileAddress.LOCK_WINDOW, window)
    codes, _ = prbs_samples(10000, 1000, 2000, noise_rms=8)
    driver.feed(codes)
    valid = run_until(driver, lambda: status(driver) & 3 == 3, 200)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 200)
    assert valid is not None and locked is not None
    assert locked - valid == (window or LOCK_WINDOW)
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED | LOCKED << 4


def test_clear_and_manual_mode_restart_acquisition():
    driver = TileDriver()
    codes, _ = prbs_samples(30000, 1000, 2000, noise_rms=8)
    driver.feed(codes)
    assert run_until(driver, lambda: lock_state(driver) == LOCKED, 200) is not None

    # A clear drops both levels and the lock
    driver.write(TileAddress.COMMAND, 1)
    assert run_until(driver, lambda: lock_state(driver) == LOCKED, LOCK_WINDOW + 50) is not None

    # Manual mode holds the state in acquiring, automatic mode locks again
    driver.write(TileAddress.CONTROL, 1)
    assert lock_state(driver) == ACQUIRING
    assert not enabled(driver)
    driver.write(TileAddress.CONTROL, 0)
    back = driver.cycle
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 200)
    assert locked is not None and locked - back <= LOCK_WINDOW + 2


def test_r3_5_apply_enables_events_with_its_thresholds():
    # Against the reset manual thresholds 2700 lies in the band, against the
    # applied ones above high
    driver = TileDriver(idle=1000)
    driver.write(TileAddress.CONTROL, 1)
    driver.write(TileAddress.MANUAL_LOW, 1500)
    driver.write(TileAddress.MANUAL_MID, 2000)
    driver.write(TileAddress.MANUAL_HIGH, 2500)
    driver.feed(([1000] * 5 + [2700] * 3 + [1000] * 2) * 40)
    driver.run(5)
    apply = driver.cycle
    driver.apply()
    driver.drain()
    events = [(event.sample // 10 - apply, event.sample % 10, event.type) for event in driver.events]
    assert events[:2] == [(6, 5, RISE_EDGE), (6, 8, FALL_EDGE)]
    assert {event_type for _, _, event_type in events} == {RISE_EDGE, FALL_EDGE}


def test_r3_5_lock_enables_events_with_its_thresholds():
    driver = TileDriver()
    driver.feed(([1000] * 5 + [3000] * 5) * 400)
    on = run_until(driver, lambda: enabled(driver), 200)
    assert on is not None
    driver.drain()

    # The enable of cycle c travels with its thresholds to input cycle c + 4
    first = driver.events[0]
    assert (first.sample // 10, first.sample % 10, first.type) == (on + 4, 5, RISE_EDGE)


def test_workload_locks_without_runt_or_dwell():
    # Eight channels at full scale on a 2.5 Gb/s PRBS with noise
    for channel in range(8):
        driver = TileDriver(idle=256)
        driver.write(TileAddress.DWELL, 4)
        codes, _ = prbs_samples(20000, 256, 3584, noise_rms=16, seed=channel + 1, phase=channel / 8,
                                prbs_seed=0x7F - channel)
        driver.feed(codes)
        locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 200)
        assert locked is not None and locked <= 100
        assert [state for _, state in state_changes(driver, 1700)] == [LOCKED]
        driver.drain()
        assert types_from(driver, 0) == {RISE_EDGE, FALL_EDGE}
        assert len(driver.qualified()) > 2000


# ---------------------------------------------------------------------------
# Tile reset
# ---------------------------------------------------------------------------
def test_tile_reset_reaches_units_one_cycle_after_the_pin():
    driver = TileDriver(idle=1000)
    driver.manual(1200, 2000, 2800)
    driver.run(10)

    # rst_n low in cycles a to r - 1, a runt in every cycle from a - 8
    reset_low = driver.cycle + 8
    driver.feed(pulse(1000, 2500, 2, 4) * 30)
    outputs = {}
    while driver.cycle < reset_low + 20:
        driver.reset_n = 0 if reset_low <= driver.cycle < reset_low + 3 else 1
        cycle = driver.cycle
        outputs[cycle] = driver.step()
    reset_high = reset_low + 3
    marked = sorted({event.sample // 10 for event in driver.events})
    assert reset_low - 6 in marked
    assert not [cycle for cycle in marked if reset_low - 5 <= cycle < reset_high]
    assert all(output.event_valid == (0,) * 10 for cycle, output in outputs.items()
               if reset_low + 2 <= cycle <= reset_high + 6)


def test_first_request_after_reset_is_taken_in_the_second_cycle():
    driver = TileDriver()
    driver.run(5)
    reset_low = driver.cycle + 2
    reset_high = reset_low + 4
    acks = []
    requests = {reset_low - 2, reset_low - 1, reset_high, reset_high + 1}
    while driver.cycle < reset_high + 10:
        driver.reset_n = 0 if reset_low <= driver.cycle < reset_high else 1
        cycle = driver.cycle
        request = Request(False, TileAddress.WINDOW) if cycle in requests else None
        if driver.step(request).cfg_ack:
            acks.append(cycle)
    assert acks == [reset_low + 1, reset_high + 4]


# ---------------------------------------------------------------------------
# Lock state machine cases
# ---------------------------------------------------------------------------
def locked_line(driver, base, swing, cycles=3000, noise=4):
    codes, _ = prbs_samples(10 * cycles, base, swing, noise_rms=noise)
    driver.feed(codes)
    while driver.pending:
        driver.step()
    assert lock_state(driver) == LOCKED


def drifting_line(cycles, start, end, top, noise=4):
    """PRBS7 with the base moving linearly from start to end."""
    count = 10 * cycles
    unit = sample_nrz([float(bit) for bit in prbs7(count // 4 + 3, 0x55)], 0, 4000, count)
    noise_source = NoiseGenerator(11)
    codes = []
    for index, value in enumerate(unit):
        base = start + (end - start) * index / count
        codes.append(round(base + (top - base) * value / 4000) + noise_source.gaussian(noise))
    return codes


def test_t1_base_into_next_bin_loses_lock_and_relocks():
    # The base moves from bin 13 into bin 14 under a top at 2600
    driver = TileDriver()
    tracker = driver.tile.tracker
    locked_line(driver, 1700, 900)
    assert (tracker.base_level(), tracker.top_level()) == (1728, 2624)

    step = driver.cycle
    codes, _ = prbs_samples(20000, 1830, 770, noise_rms=4, seed=5)
    driver.feed(codes)
    changes = state_changes(driver, 300)
    driver.drain()
    found = runts(driver, step - 1 + LOCK_WINDOW + QUIET_DELAY)
    assert not found, "%d runts from input cycle %d after a step in cycle %d" % (
        len(found), found[0].sample // 10, step)
    assert [state for _, state in changes] == [LOCKED, HOLDING, LOCKED]
    assert (tracker.base_level(), tracker.top_level()) == (1856, 2624)


def test_t1_slow_drift_marks_no_runt():
    # The base drifts from 1000 to 2150 under a top at 3008
    driver = TileDriver()
    locked_line(driver, 1000, 2008, cycles=400)
    start = driver.cycle
    driver.feed(drifting_line(10000, 1000, 2150, 3008))
    changes = state_changes(driver, 10000)
    driver.drain()
    found = runts(driver, start)
    assert not found, "%d runts during the drift" % len(found)
    relocks = [cycle for cycle, state in changes if state == LOCKED][1:]
    assert len(relocks) >= 8
    assert lock_state(driver) == LOCKED
    assert abs(driver.tile.tracker.base_level() - 2150) <= 64


def start_mid_changes(driver, condition, limit):
    """Steps until condition holds, and returns every starting mid on the way."""
    tracker = driver.tile.tracker
    mids = [tracker.start_mid]
    for _ in range(limit):
        if condition():
            return mids
        driver.step()
        if tracker.start_mid != mids[-1]:
            mids.append(tracker.start_mid)
    return None


def test_t2_idle_base_at_start_mid_sorts_again_before_lock():
    # An idle base at 2050 splits at the starting mid into bins 15 and 16,
    # then a PRBS to 3008 starts
    driver = TileDriver(idle=2050)
    tracker = driver.tile.tracker
    driver.feed(sample_nrz([0.0] * 1300, 2050, 958, count=5000, noise_rms=16, seed=3))
    driver.run(500)
    start = driver.cycle
    codes, _ = prbs_samples(30000, 2050, 958, noise_rms=16)
    driver.feed(codes)
    mids = start_mid_changes(driver, lambda: lock_state(driver) == LOCKED, 3000)
    assert mids is not None
    locked = driver.cycle
    driver.run(1000)
    assert tracker.start_mid == mids[-1]
    driver.drain()
    found = runts(driver, start)
    assert not found, "%d runts from input cycle %d, base %d, locked in cycle %d" % (
        len(found), found[0].sample // 10, tracker.base_level(), locked)
    assert (tracker.base_level(), tracker.top_level()) == (2112, 3008)

    # Two sortings, after which the mid formed from the levels stays within a bin
    assert mids == [2048, 2191, 2560]
    assert driver.read(TileAddress.THRESHOLD_MID) == 2560


def test_t3_noisy_idle_on_the_base_keeps_mid():
    # Idle at 960 with noise of 50 codes occupies bins 6, 7 and 8 as one group
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    locked_line(driver, 960, 2048, cycles=1500)
    mid = driver.read(TileAddress.THRESHOLD_MID)
    assert mid == 1984

    driver.feed(sample_nrz([0.0] * 1600, 960, 2048, count=10 * 6 * RECENTRE_DECAY, noise_rms=50, seed=4))
    while driver.pending:
        driver.step()
    assert tracker.start_mid == mid, "mid moved to %d" % tracker.start_mid
    floor = max(64, max(driver.tile.histograms.below) >> 4)
    assert [index for index, count in enumerate(driver.tile.histograms.below) if count >= floor] == [6, 7, 8]
    assert lock_state(driver) == HOLDING

    # The line resumes and locks again with the same thresholds
    resumed = driver.cycle
    codes, _ = prbs_samples(10000, 960, 2048, noise_rms=4, seed=9)
    driver.feed(codes)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 300)
    assert locked is not None
    driver.drain()
    assert thresholds_in_use(driver) == (1168, 1984, 2800)
    assert types_from(driver, resumed) == {RISE_EDGE, FALL_EDGE}


def test_t3_idle_at_a_third_level_locks_again_after_sorting():
    # The line idles at 2000, between its levels, for six decay intervals
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    locked_line(driver, 960, 2048, cycles=1500)
    driver.feed(sample_nrz([0.0] * 1600, 2000, 1000, count=10 * 6 * RECENTRE_DECAY, noise_rms=4, seed=4))
    while driver.pending:
        driver.step()
    assert not enabled(driver)

    resumed = driver.cycle
    codes, _ = prbs_samples(20000, 960, 2048, noise_rms=4, seed=9)
    driver.feed(codes)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 2000)
    assert locked is not None, "no lock 2000 cycles after the line resumed"
    base, top = tracker.base_level(), tracker.top_level()
    assert (base, top) == (960, 3008), "locked at levels %d and %d" % (base, top)
    driver.drain()
    assert thresholds_in_use(driver) == (1168, 1984, 2800)
    assert locked - resumed == IDLE_RELOCK_CYCLES
    assert types_from(driver, resumed) == {RISE_EDGE, FALL_EDGE}


def test_t4_apply_that_breaks_the_margin_marks_no_event():
    # Against low 1168 each cycle holds a full fall and rise, against low 960 a runt
    driver = TileDriver()
    locked_line(driver, 1000, 2008, cycles=400)
    driver.feed(([3008] * 3 + [1000] * 4 + [3008] * 3) * 200)
    driver.write(TileAddress.FRACTION, 0 | 128 << 8 | 230 << 16)
    driver.run(10)
    apply = driver.cycle
    driver.apply()
    driver.drain()
    events = [(event.sample // 10 - apply, event.type) for event in driver.events if event.sample >= 10 * apply]
    found = [offset for offset, event_type in events if event_type in RUNT_TYPES]
    assert not found, "runts at input cycles m + %s after an apply in cycle m" % found
    assert events[-2:] == [(5, FALL_EDGE), (5, RISE_EDGE)]


def test_t5_sets_from_before_a_short_reset_are_not_used_after_it():
    # Manual mid 1500 sorts 2000 above, the reset mid 2048 below
    driver = TileDriver(idle=1000)
    driver.manual(1200, 1500, 2800)
    driver.feed(pulse(1000, 2000, 2, 4) * 100)
    driver.run(20)
    assert driver.events

    # rst_n low for one cycle
    driver.reset(1)
    first = driver.cycle
    driver.drain()
    assert not [event for event in driver.events if event.sample >= 10 * first]
    assert driver.read(TileAddress.ABOVE_BIN + 15) == 0
    assert driver.read(TileAddress.BELOW_BIN + 15) > 0


def test_t6_window_write_clears_counts_of_the_old_window():
    driver = TileDriver(idle=1000)
    driver.reset(3)
    driver.run(20)

    # Code 1000 lies in bin 7 of the old window and bin 6 of the new
    write = driver.cycle
    driver.write(TileAddress.WINDOW, 896 | 4 << 16)
    driver.run(6)
    assert driver.read(TileAddress.BELOW_BIN + 7) == 0
    request = driver.cycle
    assert driver.read(TileAddress.BELOW_BIN + 6) == 10 * ((request - 3) - (write + 1 + CLEAR_FIRST_KEPT) + 1)


def test_t6_window_write_marks_no_false_runt():
    # Levels 2047 and 2433 read 512 apart at the reset window, then a window of
    # 32-code bins from 1856
    driver = TileDriver()
    codes, _ = prbs_samples(40000, 2047, 386, noise_rms=2)
    driver.feed(codes)
    driver.run(1000)
    assert lock_state(driver) == ACQUIRING
    write = driver.cycle
    driver.write(TileAddress.WINDOW, 1856 | 5 << 16)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 500)
    assert locked is not None, "no lock 500 cycles after the window write, base level %d" % (
        driver.tile.tracker.base_level())
    driver.drain()
    found = runts(driver, write)
    assert not found, "%d runts from input cycle %d after a window write in cycle %d" % (
        len(found), found[0].sample // 10, write)
    assert (driver.read(TileAddress.BASE_LEVEL), driver.read(TileAddress.TOP_LEVEL)) == (2032, 2448)
    assert len(driver.qualified(10 * locked)) > 1000


def test_t7_clear_keeps_the_mid_in_use():
    # Levels 960 and 3008 form mid 1984, while the starting mid is 2048
    driver = TileDriver()
    locked_line(driver, 1000, 2008, cycles=400)
    assert driver.tile.tracker.start_mid == 2048
    codes, _ = prbs_samples(10000, 1000, 2008, noise_rms=4, seed=3)
    driver.feed(codes)
    clear = driver.cycle
    driver.write(TileAddress.COMMAND, 1)
    driver.run(10)
    assert driver.read(TileAddress.THRESHOLD_MID) == 1984
    assert not status(driver) & (TOP_VALID | BASE_VALID)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 200)
    assert locked is not None and locked - clear <= CLEAR_RELOCK_CYCLES


def test_t7_clear_after_the_levels_moved_locks_again():
    # Levels found in manual mode at 400 and 1400, wholly below the starting mid
    driver = TileDriver()
    driver.manual(600, 900, 1200)
    codes, _ = prbs_samples(20000, 400, 1000, noise_rms=4)
    driver.feed(codes)
    driver.run(200)
    driver.write(TileAddress.CONTROL, 0)
    assert run_until(driver, lambda: lock_state(driver) == LOCKED, 300) is not None

    clear = driver.cycle
    driver.write(TileAddress.COMMAND, 1)
    locked = run_until(driver, lambda: lock_state(driver) == LOCKED, 500)
    assert locked is not None, "no lock 500 cycles after the clear, mid %d" % driver.tile.tracker.start_mid
    assert locked - clear <= CLEAR_RELOCK_CYCLES
    driver.drain()
    assert types_from(driver, locked) == {RISE_EDGE, FALL_EDGE}


def test_t10_filter_reaches_a_level_from_either_side():
    for shift in range(0, 9):
        for start, level in ((1000, 1128), (1128, 1000), (3000, 3001), (3001, 3000)):
            value = LevelTracker.filtered(0, False, start, shift)
            for _ in range(2000):
                value = LevelTracker.filtered(value, True, level, shift)
            assert value == 16 * level, (shift, start, level, value)


def test_t11_short_reset_leaves_no_mode_from_before_it():
    driver = TileDriver(idle=2500)
    codes, _ = prbs_samples(4000, 1000, 2008, noise_rms=4)
    driver.feed(codes)
    driver.run(400)
    assert status(driver) & 3 == 3

    # A reset of one cycle, then an idle line at 2500
    driver.pending.clear()
    driver.reset(1)
    driver.step()
    valid = run_until(driver, lambda: status(driver) & 3, 40)
    assert valid is not None
    assert status(driver) & 3 == TOP_VALID
    assert driver.tile.tracker.top_level() == 2496


def test_t11_clear_during_recentring_restarts_its_clears():
    driver = TileDriver()
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    codes, _ = prbs_samples(30000, 448, 1152, noise_rms=4)
    driver.feed(codes)
    assert run_until(driver, lambda: lock_state(driver) == RECENTRING, 2 * RECENTRE_DECAY) is not None
    driver.run(2)
    clear = driver.cycle
    driver.step(Request(True, TileAddress.COMMAND, 1))
    changes = state_changes(driver, 20)
    assert changes[:2] == [(clear + 1, RECENTRING), (clear + 1 + CLEAR_EDGES, ACQUIRING)]


def test_t2_lines_of_four_levels_sort_at_most_twice_in_a_row():
    # Four levels held equally long, so each histogram's mode ties between two
    driver = TileDriver(bins=24)
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    bits = prbs7(2 * 6000, 0x3B)
    targets = [(500 + 1000 * (2 * bits[2 * index] + bits[2 * index + 1])) / 4000 for index in range(6000)]
    driver.feed(sample_nrz(targets, 0, 4000, count=10 * 5000, noise_rms=8))
    in_a_row = 0
    most = 0
    while driver.pending:
        state = lock_state(driver)
        driver.step()
        started = tracker.clear_left == CLEAR_EDGES - 1
        if started and state in (ACQUIRING, HOLDING) and lock_state(driver) == state:
            in_a_row += 1
            most = max(most, in_a_row)
        elif started or tracker.timer == 0 or lock_state(driver) == LOCKED:
            in_a_row = 0
    assert most == 2


def test_t12_smallest_marked_runt_by_offset():
    # Levels 2047 and 2433 at shift 5, over every offset that places both in the window
    heights = []
    for offset in range(1696, 2048):
        base = bin_centre(bin_index(2047, offset, 5, 24), offset, 5)
        top = bin_centre(bin_index(2433, offset, 5, 24), offset, 5)
        low, _, high = thresholds_of(base, top)
        heights.append((low + 8 + 1 - 2047, 2433 - (high - 8 - 1)))
    assert min(height for height, _ in heights) == 35 and max(height for height, _ in heights) == 64
    assert min(depth for _, depth in heights) == 34 and max(depth for _, depth in heights) == 63
