# =============================================================================
# test_classifier.py -- zone, mid-side bit, runs and events
# =============================================================================

from model import TileAddress, TileDriver
from model.classifier import (FALL, FALL_EDGE, HIGH, LOW, RISE, RISE_EDGE, RUNT_HIGH, RUNT_LOW,
                              UNKNOWN, next_zone)
from model.stimulus import pulse, sample_nrz

# Manual thresholds for a 1000 to 3000 signal
LOW_THRESHOLD  = 1200
MID_THRESHOLD  = 2000
HIGH_THRESHOLD = 2800

NOISY_EDGE = [900, 1500, 2010, 2090, 2000, 2110, 2150, 2700, 3300, 3850]


class Compare:
    def __init__(self, above_high=False, below_high=False, above_low=False, below_low=False):
        self.above_high = above_high
        self.below_high = below_high
        self.above_low = above_low
        self.below_low = below_low


def level_changes(levels):
    return sum(1 for index in range(1, len(levels)) if levels[index] != levels[index - 1])


def run_limited(driver, minimum, maximum, types_mask):
    driver.write(TileAddress.RUN_LIMIT, minimum | maximum << 8)
    driver.write(TileAddress.QUALIFY, 0x1F | types_mask << 16)


def test_zone_table():
    above_high = Compare(above_high=True, above_low=True)
    in_band = Compare(above_low=True, below_high=True)
    below_low = Compare(below_low=True, below_high=True)
    quiet_high = Compare(above_low=True)
    quiet_low = Compare(below_high=True)

    assert next_zone(UNKNOWN, above_high) == HIGH
    assert next_zone(UNKNOWN, below_low) == LOW
    assert next_zone(UNKNOWN, in_band) == UNKNOWN
    assert next_zone(LOW, above_high) == HIGH
    assert next_zone(LOW, in_band) == RISE
    assert next_zone(LOW, quiet_low) == LOW
    assert next_zone(RISE, above_high) == HIGH
    assert next_zone(RISE, below_low) == LOW
    assert next_zone(RISE, in_band) == RISE
    assert next_zone(HIGH, below_low) == LOW
    assert next_zone(HIGH, in_band) == FALL
    assert next_zone(HIGH, quiet_high) == HIGH
    assert next_zone(FALL, below_low) == LOW
    assert next_zone(FALL, above_high) == HIGH
    assert next_zone(FALL, in_band) == FALL


def test_dr1_noisy_shelf_gives_one_mid_change():
    driver = TileDriver(idle=900, keep_levels=True)
    driver.manual(1200, 2050, 2900, hysteresis=(8, 74, 8))
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed(NOISY_EDGE + [3850] * 30)
    driver.drain()
    assert driver.levels[start - 1] == 0
    assert level_changes(driver.levels[start - 1:start + 40]) == 1
    assert driver.levels.index(1, start) == start + 6

    # A plain comparison at mid sees three crossings on the same edge
    plain = TileDriver(idle=900, keep_levels=True)
    plain.manual(1200, 2050, 2900, hysteresis=(8, 0, 8))
    plain.run(10)
    start = 10 * plain.cycle
    plain.feed(NOISY_EDGE + [3850] * 30)
    plain.drain()
    assert level_changes(plain.levels[start - 1:start + 40]) == 3


def test_dr1_following_runt_preceding_run_is_5_ui():
    driver = TileDriver(idle=900)
    run_limited(driver, 5, 5, 0x1F)
    driver.manual(1200, 2050, 2900, hysteresis=(8, 74, 8))
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed(NOISY_EDGE + [3850] * 16 + [2400] * 2 + [3850] * 20)
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    assert [event.type for event in events] == [RISE_EDGE, RUNT_LOW, FALL_EDGE]
    runt = events[1]
    assert runt.sample == start + 28
    assert runt.width == 2
    assert runt.preceding_run == 20
    assert round(runt.preceding_run / 4) == 5
    assert runt.qualified


def test_preceding_run_same_whether_runt_crosses_mid():
    runs = []
    for height in (0.7, 0.35):
        targets = [0.0] * 4 + [1.0] * 3 + [0.0] * 5 + [height] + [0.0] * 4
        codes = sample_nrz(targets, 1000, 2000, count=4 * len(targets) - 2, edge_ui=0.3, phase=0.1)
        driver = TileDriver(idle=1000)
        run_limited(driver, 5, 5, 0x1F)
        driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
        driver.run(10)
        start = 10 * driver.cycle
        driver.feed(codes)
        driver.drain()

        events = [event for event in driver.events if event.sample >= start]
        assert [event.type for event in events] == [RISE_EDGE, FALL_EDGE, RUNT_HIGH]
        runs.append(events[2].preceding_run)
        assert events[2].qualified

    assert runs[0] == runs[1]
    assert 18 <= runs[0] <= 21


def test_direct_jump_is_an_edge_with_zero_width():
    driver = TileDriver(idle=1000)
    driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed([1000] * 12 + [3000] * 7 + [2400] * 3 + [1000] * 10)
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    # The line has been low since sample 0
    assert [(event.sample - start, event.type, event.width, event.preceding_run) for event in events] == [
        (12, RISE_EDGE, 0, start + 12),
        (22, FALL_EDGE, 3, 7),
    ]


def test_unknown_start_sets_zone_without_event():
    driver = TileDriver(idle=2400)
    driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed([2400] * 5 + [3000] * 5 + [1000] * 5 + [3000] * 5)
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    assert [(event.sample - start, event.type) for event in events] == [(10, FALL_EDGE), (15, RISE_EDGE)]


def test_runts_carry_band_width():
    driver = TileDriver(idle=1000)
    driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed(pulse(1000, 2500, 2, 5) + [3000] * 10 + pulse(3000, 1500, 3, 2))
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    assert [(event.sample - start, event.type, event.width) for event in events] == [
        (7, RUNT_HIGH, 5),
        (10, RISE_EDGE, 0),
        (25, RUNT_LOW, 2),
        (30, FALL_EDGE, 0),
    ]


def test_dwell_marked_once_per_stay():
    driver = TileDriver(idle=1000)
    driver.write(TileAddress.DWELL, 6)
    driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed([1000] * 2 + [2000] * 20 + [3000] * 3 + [2000] * 5 + [1000] * 5)
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    assert [(event.sample - start, event.type, event.width) for event in events] == [
        (7, 5, 6),
        (22, RISE_EDGE, 20),
        (30, FALL_EDGE, 5),
    ]


def test_type_enable_masks_events():
    driver = TileDriver(idle=1000)
    driver.write(TileAddress.QUALIFY, 0x1F & ~(1 << (RUNT_HIGH - 1)))
    driver.manual(LOW_THRESHOLD, MID_THRESHOLD, HIGH_THRESHOLD)
    driver.run(10)
    start = 10 * driver.cycle
    driver.feed(pulse(1000, 2500, 2, 5) + pulse(1000, 3000, 2, 5))
    driver.drain()

    events = [event for event in driver.events if event.sample >= start]
    assert [(event.type, event.qualified) for event in events] == [
        (RUNT_HIGH, 0), (RISE_EDGE, 1), (FALL_EDGE, 1)]
