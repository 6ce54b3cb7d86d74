# =============================================================================
# test_tile_timing.py -- tile pipeline and register timing
# =============================================================================

from model import THRESHOLD_DELAY, ChannelTile, Request, TileAddress, TileDriver
from model.tile import CLEAR_EDGES, MODE_DELAY
from model.histogram import bin_index
from model.stimulus import pulse


def test_event_latency_is_seven_cycles():
    driver = TileDriver(idle=1000)
    driver.manual(1200, 2000, 2800)
    driver.run(5)

    start = driver.cycle
    driver.feed(pulse(1000, 3000, 4, 3))
    outputs = {}
    for _ in range(12):
        cycle = driver.cycle
        outputs[cycle] = driver.step()

    for cycle, output in outputs.items():
        if cycle == start + 7:
            assert output.event_valid == (0, 0, 0, 0, 1, 0, 0, 1, 0, 0)
            assert output.event_type == (0, 0, 0, 0, 1, 0, 0, 2, 0, 0)
            assert output.event_level == (0, 0, 0, 0, 1, 1, 1, 0, 0, 0)
        else:
            assert output.event_valid == (0,) * 10
            assert output.event_type == (0,) * 10


def test_cfg_ack_three_cycles_after_request():
    driver = TileDriver()
    start = driver.cycle
    outputs = [driver.step(Request(True, TileAddress.MIN_COUNT, 100)),
               driver.step(Request(False, TileAddress.MIN_COUNT)),
               driver.step(Request(False, TileAddress.WINDOW))]
    outputs += [driver.step() for _ in range(5)]

    acks = [start + index for index, output in enumerate(outputs) if output.cfg_ack]
    assert acks == [start + 3, start + 4, start + 5]
    assert outputs[3].cfg_rdata == 0
    # The write of cycle m is in effect in cycle m + 2, when the next read looks
    assert outputs[4].cfg_rdata == 100
    assert outputs[5].cfg_rdata == 7 << 16
    assert all(output.cfg_rdata == 0 for output in outputs if not output.cfg_ack)


def test_request_in_reset_is_never_acknowledged():
    driver = TileDriver()
    driver.reset_n = 0
    driver.step(Request(False, TileAddress.WINDOW))
    driver.reset_n = 1
    driver.step(Request(False, TileAddress.DECAY))
    driver.reset_n = 0
    driver.step()
    driver.reset_n = 1
    outputs = [driver.step() for _ in range(8)]
    assert not any(output.cfg_ack for output in outputs)


def test_hits_reach_bins_at_edge_n_plus_3():
    driver = TileDriver(idle=1000)
    driver.reset(3)
    first = driver.cycle
    driver.run(10)

    request = driver.cycle
    value = driver.read(TileAddress.BELOW_BIN + 7)
    assert value == 10 * ((request - 3) - first + 1)
    assert driver.read(TileAddress.ABOVE_BIN + 7) == 0


def test_clear_keeps_samples_from_m_plus_6():
    driver = TileDriver(idle=1000)
    driver.reset(3)
    driver.run(20)
    clear = driver.cycle
    driver.write(TileAddress.COMMAND, 1)
    driver.run(6)

    # Edges m + 1 to m + 8 clear, and the hits of input cycle n arrive at edge n + 3
    request = driver.cycle
    value = driver.read(TileAddress.BELOW_BIN + 7)
    assert value == 10 * ((request - 3) - (clear + CLEAR_EDGES - 2) + 1)


def test_freeze_keeps_samples_up_to_m_minus_2():
    driver = TileDriver(idle=1000)
    driver.reset(3)
    first = driver.cycle
    driver.run(20)
    freeze = driver.cycle
    driver.write(TileAddress.CONTROL, 2)
    driver.run(30)

    assert driver.read(TileAddress.BELOW_BIN + 7) == 10 * ((freeze - 2) - first + 1)


def test_clear_while_frozen_leaves_frozen_and_empty():
    driver = TileDriver(idle=1000)
    driver.run(20)
    driver.write(TileAddress.CONTROL, 2)
    driver.write(TileAddress.COMMAND, 1)
    driver.run(20)
    assert driver.read(TileAddress.BELOW_BIN + 7) == 0
    assert driver.read(TileAddress.CONTROL) == 2

    driver.write(TileAddress.CONTROL, 0)
    driver.run(10)
    assert driver.read(TileAddress.BELOW_BIN + 7) > 0


def expected_bin(hits_per_cycle, included_cycles):
    below = 0
    above = 0
    halvings = 0
    for _ in range(included_cycles):
        if below >= 32768:
            below >>= 1
            above >>= 1
            halvings += 1
        below += hits_per_cycle[0]
        above += hits_per_cycle[1]
    return below, above, halvings


def test_near_full_bin_halves_both_histograms():
    # The idle code 2048 during the write lands in bin 16 only
    driver = TileDriver()
    driver.write(TileAddress.DECAY, 0)
    first = driver.cycle
    driver.feed(([1000] * 9 + [3000]) * 3800)
    driver.run(3700)

    # Each read returns the bins of the input cycles up to m - 3
    request = driver.cycle
    below = driver.read(TileAddress.BELOW_BIN + 7)
    expected_below, _, halvings = expected_bin((9, 1), request - 2 - first)
    assert halvings == 1
    assert below == expected_below | (halvings << 16)

    request = driver.cycle
    above = driver.read(TileAddress.ABOVE_BIN + 23)
    _, expected_above, halvings = expected_bin((9, 1), request - 2 - first)
    assert above == expected_above | (halvings << 16)
    assert driver.read(TileAddress.HALVINGS) == 1


def test_decay_tick_halves_every_interval():
    driver = TileDriver(idle=1000)
    driver.write(TileAddress.DECAY, 100)
    driver.run(50)
    before = driver.read(TileAddress.HALVINGS)
    driver.run(1000 - 5)
    after = driver.read(TileAddress.HALVINGS)
    assert after - before == 10

    driver.write(TileAddress.CONTROL, 2)
    frozen = driver.read(TileAddress.HALVINGS)
    driver.run(500)
    assert driver.read(TileAddress.HALVINGS) == frozen


def test_apply_reaches_comparisons_at_fixed_delay():
    driver = TileDriver(idle=2500, keep_levels=True)
    driver.manual(1000, 3000, 3500)
    driver.run(20)
    start = len(driver.levels)
    driver.write(TileAddress.MANUAL_MID, 2000)
    driver.run(5)
    assert 1 not in driver.levels[start:]

    apply = driver.cycle
    driver.apply()
    driver.run(20)
    first = driver.levels.index(1, start)
    assert first % 10 == 0
    assert first // 10 == apply + 2 + THRESHOLD_DELAY
    assert apply + 2 <= first // 10 <= apply + 8
    assert driver.read(TileAddress.THRESHOLD_MID) == 2000


def test_bin_index_window_and_bin_counts():
    assert bin_index(1983, 1984, 4, 32) == 0
    assert bin_index(2047, 1984, 4, 32) == 3
    assert bin_index(2433, 1984, 4, 32) == 28
    assert bin_index(4000, 1984, 4, 32) == 31
    assert bin_index(4000, 0, 7, 24) == 23
    assert bin_index(4095, 0, 7, 40) == 31
    assert bin_index(4095, 0, 6, 40) == 39

    for bins in (24, 32, 40):
        driver = TileDriver(ChannelTile(bins), idle=4000)
        driver.run(10)
        top_bin = min(4000 >> 7, bins - 1)
        assert driver.read(TileAddress.ABOVE_BIN + top_bin) & 0xFFFF > 0
        assert driver.read(TileAddress.ABOVE_BIN + bins) == 0
        assert driver.read(TileAddress.BELOW_BIN + bins) == 0


def test_register_reset_values_and_masks():
    driver = TileDriver()
    expected = {
        TileAddress.CONTROL:        0,
        TileAddress.COMMAND:        0,
        TileAddress.STATUS:         0,
        TileAddress.WINDOW:         7 << 16,
        TileAddress.MIN_COUNT:      64,
        TileAddress.DECAY:          65536,
        TileAddress.MIN_SWING:      256,
        TileAddress.FILTER:         4,
        TileAddress.DWELL:          0,
        TileAddress.QUALIFY:        0x1F,
        TileAddress.LOCK_WINDOW:    32,
        TileAddress.FRACTION:       0xE6801A,
        TileAddress.HYSTERESIS:     0x080808,
        TileAddress.MANUAL_LOW:     1024,
        TileAddress.MANUAL_MID:     2048,
        TileAddress.MANUAL_HIGH:    3072,
        TileAddress.UNIT_INTERVAL:  0x400,
        TileAddress.THRESHOLD_LOW:  2048,
        TileAddress.THRESHOLD_MID:  2048,
        TileAddress.THRESHOLD_HIGH: 2048,
        0x0B:                       0,
        0x7F:                       0,
        0xFF:                       0,
    }
    for address, value in expected.items():
        assert driver.read(address) == value

    driver.write(TileAddress.WINDOW, 0xFFFFFFFF)
    driver.write(TileAddress.COMMAND, 0xFFFFFFFC)
    driver.write(TileAddress.LOCK_WINDOW, 0xFFFFFFFF)
    driver.write(0x0B, 5)
    assert driver.read(TileAddress.WINDOW) == 0x000F0FFF
    assert driver.read(TileAddress.COMMAND) == 0
    assert driver.read(TileAddress.LOCK_WINDOW) == 0x00000FFF
    assert driver.read(0x0B) == 0


def test_hits_reach_comparisons_within_bound():
    driver = TileDriver(keep_levels=True)
    driver.reset(2)
    first = driver.cycle

    # Four hits a cycle in the top bin, and a probe at 2010 in lane 9
    probe = [1000, 3000] * 4 + [1000, 2010]
    driver.feed(probe * 40)
    driver.drain()
    levels = driver.levels[10 * first:10 * (first + 40)]
    flips = [index // 10 for index in range(9, len(levels), 10) if levels[index] == 1]

    # Input cycle 15 brings the top bin to MIN_COUNT 64, in the bins at its edge n + 3
    complete = 15
    assert flips[0] == complete + 3 + MODE_DELAY + 2 + THRESHOLD_DELAY
    assert flips[0] + 1 <= complete + 3 + 16
    assert flips == list(range(flips[0], 40))
