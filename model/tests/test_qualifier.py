# =============================================================================
# test_qualifier.py -- unit-interval limits, width and run tests
# =============================================================================

from model import TileAddress, TileDriver
from model.classifier import FALL_EDGE, RISE_EDGE, RUNT_HIGH
from model.qualifier import maximum_samples, minimum_samples
from model.stimulus import pulse, sample_nrz

EDGE_TYPES = (1 << (RISE_EDGE - 1)) | (1 << (FALL_EDGE - 1))
PHASES = 20


def limited_driver(unit_interval, run_limit=0, width_limit=0, qualify=0x1F, idle=1000):
    driver = TileDriver(idle=idle)
    driver.write(TileAddress.UNIT_INTERVAL, unit_interval)
    driver.write(TileAddress.RUN_LIMIT, run_limit)
    driver.write(TileAddress.WIDTH_LIMIT, width_limit)
    driver.write(TileAddress.QUALIFY, qualify)
    driver.manual(1200, 2000, 2800)
    driver.run(10)
    return driver


def test_limit_conversion_figures():
    assert (minimum_samples(5, 1024), maximum_samples(5, 1024)) == (18, 21)
    assert (minimum_samples(3, 819), maximum_samples(3, 819)) == (8, 11)
    assert maximum_samples(6, 1024) == 25
    assert minimum_samples(0, 1024) is None
    assert maximum_samples(0, 819) is None


def test_exact_run_limits_accept_exact_runs():
    cases = [
        (5 | 5 << 8, 20, True),
        (5 | 5 << 8, 17, False),
        (5 | 5 << 8, 18, True),
        (5 | 5 << 8, 21, True),
        (5 | 5 << 8, 22, False),
        (6 << 8, 24, True),
        (6 << 8, 25, True),
        (6 << 8, 26, False),
    ]
    for run_limit, run, accepted in cases:
        driver = limited_driver(0x400, run_limit=run_limit, qualify=0x1F | EDGE_TYPES << 16, idle=3000)
        start = 10 * driver.cycle
        driver.feed([1000] * run + [3000] * 10)
        driver.drain()

        rise = [event for event in driver.events if event.sample >= start and event.type == RISE_EDGE]
        assert len(rise) == 1
        assert rise[0].preceding_run == run
        assert bool(rise[0].qualified) == accepted, (run_limit, run)


def runs_at_phase(samples_per_ui, unit_interval, limit_ui, phase):
    """Alternating runs of limit_ui - 1, limit_ui and limit_ui + 1 UI, ideal edges."""
    lengths = [limit_ui, limit_ui - 1, limit_ui, limit_ui + 1] * 3
    targets = [0.0] * 3
    level = 1.0
    for length in lengths:
        targets += [level] * length
        level = 1.0 - level
    targets += [level] * 4
    codes = sample_nrz(targets, 1000, 2000, samples_per_ui=samples_per_ui, edge_ui=0, phase=phase)

    driver = limited_driver(unit_interval, run_limit=limit_ui | limit_ui << 8, qualify=0x1F | EDGE_TYPES << 16)
    start = 10 * driver.cycle
    driver.feed(codes)
    driver.drain()
    edges = [event for event in driver.events if event.sample >= start]

    # The first edge follows the idle line, and each later one ends a run of lengths[k]
    results = []
    for length, event in zip(lengths, edges[1:]):
        results.append((length, event.preceding_run, bool(event.qualified)))
    assert len(results) == len(lengths)
    return results


def test_dr10_runs_at_limit_at_4_samples_per_ui():
    measured = set()
    for step in range(PHASES):
        for length, run, qualified in runs_at_phase(4, 0x400, 5, step / PHASES):
            measured.add((length, run))
            assert qualified == (length == 5), (step, length, run)
    assert {run for length, run in measured if length == 5} == {20}


def test_dr10_runs_at_limit_at_3_2_samples_per_ui():
    measured = set()
    for step in range(PHASES):
        for length, run, qualified in runs_at_phase(3.2, 819, 3, step / PHASES):
            measured.add((length, run))
            assert qualified == (length == 3), (step, length, run)
    assert {run for length, run in measured if length == 3} == {9, 10}
    assert {run for length, run in measured if length == 2} == {6, 7}
    assert {run for length, run in measured if length == 4} == {12, 13}


def test_width_limit_tests_runts():
    runt_bit = 1 << (RUNT_HIGH - 1)
    driver = limited_driver(0x400, width_limit=2 | 3 << 8, qualify=0x1F | runt_bit << 8)
    start = 10 * driver.cycle
    for width in (4, 6, 7, 12, 13, 14):
        driver.feed(pulse(1000, 2500, 1, width, length=20))
    driver.drain()

    runts = [event for event in driver.events if event.sample >= start and event.type == RUNT_HIGH]
    assert [(event.width, bool(event.qualified)) for event in runts] == [
        (4, False), (6, True), (7, True), (12, True), (13, True), (14, False)]
