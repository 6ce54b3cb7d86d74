# =============================================================================
# test_tracker.py -- histogram levels, re-centring and thresholds
# =============================================================================

import pytest

from model import TileAddress, TileDriver
from model.classifier import FALL_EDGE, RISE_EDGE, RUNT_HIGH, RUNT_LOW
from model.histogram import bin_centre
from model.stimulus import prbs_samples, pulse, sample_nrz
from model.tracker import LevelTracker

RUNT_TYPES = (RUNT_HIGH, RUNT_LOW)

# Status bits
TOP_VALID      = 1
BASE_VALID     = 2
EVENTS_ENABLED = 4
MANUAL_APPLIED = 8


def thresholds_of(base, top):
    # Reset fractions 26, 128 and 230 of 256
    swing = max(top - base, 0)
    return (base + (swing * 26 >> 8), base + (swing * 128 >> 8), base + (swing * 230 >> 8))


def thresholds_in_use(driver):
    thresholds = driver.tile.threshold_line[0]
    return (thresholds.low, thresholds.mid, thresholds.high)


def run_until(driver, condition, limit):
    for _ in range(limit):
        if condition():
            return driver.cycle
        driver.step()
    return None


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
    assert not [event for event in driver.events if event.type in RUNT_TYPES]
    assert len(driver.qualified()) > 1000


# After a step, the starved histogram re-centres mid at the second tick at the
# latest, and both levels lock again within a few hundred cycles.
STEP_DECAY = 1024
STEP_SETTLE_CYCLES = 2 * STEP_DECAY + 300


def level_step(driver):
    driver.write(TileAddress.DECAY, STEP_DECAY)
    codes, _ = prbs_samples(40000, 1000, 2000, noise_rms=8)
    driver.feed(codes)
    while driver.pending:
        driver.step()
    assert thresholds_in_use(driver) == thresholds_of(960, 3008)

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
    assert not [event for event in driver.events if event.sample >= 10 * settled and event.type in RUNT_TYPES]


# Listed miss: until mid is re-centred, the top level follows the new signal
# while the base level is stale, so runts are marked for up to two decay
# intervals after the step (466 runts in 1,005 cycles at DECAY 1024).
@pytest.mark.xfail(strict=True, reason="listed miss: false runts between a level step and the re-centring")
def test_dr2_level_step_gives_no_false_runt():
    driver = TileDriver()
    step = level_step(driver)
    driver.drain()
    runts = [event for event in driver.events if event.sample >= 10 * step and event.type in RUNT_TYPES]
    assert not runts, "%d runts from input cycle %d to %d after a step in cycle %d" % (
        len(runts), runts[0].sample // 10, runts[-1].sample // 10, step)


# ---------------------------------------------------------------------------
# Small swing with a narrow window
# ---------------------------------------------------------------------------
FILTER_SETTLE_CYCLES = 200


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
    enabled = run_until(driver, lambda: driver.tile.threshold_line[0].enabled, 2000)
    driver.drain()
    events = [event for event in driver.events if event.sample >= 10 * enabled]
    return driver, enabled, events, [first + centre for centre in centres]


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
    runts = [event for event in events if event.type in RUNT_TYPES]
    edges = [event for event in events if event.type in (RISE_EDGE, FALL_EDGE)]
    assert len(centres) > 100
    assert len(runts) == len(centres)
    for event, centre in zip(runts, centres):
        assert centre <= event.sample <= centre + 6
        assert event.qualified
    assert len(edges) > 10 * len(runts)


def test_dr5_start_gives_no_false_runt():
    driver, enabled, events, centres = small_swing_events(1984 | 4 << 16)
    false_runts = [event for event in events
                   if event.type in RUNT_TYPES and not any(centre <= event.sample <= centre + 6 for centre in centres)]
    assert not false_runts, "%d false runts from input cycle %d to %d, events enabled in cycle %d" % (
        len(false_runts), false_runts[0].sample // 10, false_runts[-1].sample // 10, enabled)


def test_dr5_default_window_cannot_classify_small_swing():
    driver, enabled, events, centres = small_swing_events(7 << 16)
    assert abs(driver.tile.tracker.base_level() - 1984) <= 1
    assert abs(driver.tile.tracker.top_level() - 2496) <= 1

    # Low lands below the base and high above the top, so the zone never leaves the band
    low, _, high = thresholds_in_use(driver)
    assert low - 8 < 2047 and high + 8 > 2433
    start = 10 * (enabled + FILTER_SETTLE_CYCLES)
    assert not [event for event in events if event.sample >= start]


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
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED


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
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED


def test_idle_line_keeps_thresholds_and_flags_runt():
    driver = TileDriver(idle=960)
    driver.write(TileAddress.DECAY, RECENTRE_DECAY)
    tracker = driver.tile.tracker
    codes, _ = prbs_samples(15000, 960, 2040, noise_rms=4)
    driver.feed(codes)
    driver.drain()
    expected = thresholds_of(960, 3008)
    assert thresholds_in_use(driver) == expected == (1168, 1984, 2800)

    # Idle for six decay intervals, with only bin 7 occupied
    driver.run(6 * RECENTRE_DECAY)
    assert max(driver.tile.histograms.above) < 64
    assert [index for index, count in enumerate(driver.tile.histograms.below) if count >= 64] == [7]
    assert tracker.start_mid == 2048
    assert thresholds_in_use(driver) == expected
    assert driver.read(TileAddress.STATUS) == TOP_VALID | BASE_VALID | EVENTS_ENABLED

    start = 10 * driver.cycle
    targets = [0.0] * 4 + [(2000 - 960) / 2040] + [0.0] * 4
    driver.feed(sample_nrz(targets, 960, 2040, edge_ui=0.3))
    driver.drain()
    events = [event for event in driver.events if event.sample >= start]
    assert [(event.type, event.qualified) for event in events] == [(RUNT_HIGH, 1)]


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
