# =============================================================================
# test_top.py -- records, cross-channel logic, holdoff and resets
# =============================================================================

from model import TileAddress, TopAddress, TopDriver, pack_record
from model.classifier import RISE_EDGE, RUNT_HIGH
from model.stimulus import pulse

# A runt to 2500 in lanes 2 to 5, marked in lane 6
RUNT = pulse(1000, 2500, 2, 4)
RUNT_LANE = 6

# First cycle of the distributed reset after power-up, so n0 = 3
POWER_UP_ORIGIN = 3


def manual_channel(driver, channel, low=1200, mid=2000, high=2800):
    for address, value in ((TileAddress.CONTROL,     1),
                           (TileAddress.MANUAL_LOW,  low),
                           (TileAddress.MANUAL_MID,  mid),
                           (TileAddress.MANUAL_HIGH, high),
                           (TileAddress.COMMAND,     2)):
        driver.tile_write(channel, address, value)


def armed_driver(channels=(0,)):
    driver = TopDriver(idle=1000)
    for channel in channels:
        manual_channel(driver, channel)
    driver.write(TopAddress.CONTROL, 1)
    driver.run(10)
    return driver


def summary(records):
    return [(record["cycle"], record["channel"], record["lane"], record["type"], record["timestamp"])
            for record in records]


def test_record_latency_is_eleven_cycles():
    driver = armed_driver()
    start = driver.cycle + 2
    driver.place(0, start, RUNT)
    driver.run(20)
    assert summary(driver.records) == [
        (start + 11, 0, RUNT_LANE, RUNT_HIGH, start - POWER_UP_ORIGIN)]
    assert driver.records[0]["word"] == pack_record(0, RUNT_LANE, RUNT_HIGH, start - POWER_UP_ORIGIN)
    assert driver.read(TopAddress.TRIGGER_COUNT) == 1


def test_first_lane_then_lowest_channel():
    driver = armed_driver((0, 1, 2))
    start = driver.cycle + 2
    driver.place(2, start, pulse(1000, 2500, 0, 3))
    driver.place(1, start, RUNT)
    driver.place(0, start, RUNT)
    driver.place(1, start + 1, pulse(1000, 2500, 1, 4))
    driver.place(0, start + 1, pulse(1000, 2500, 1, 4))
    driver.place(0, start + 2, [1000, 2500, 2500, 1000, 1000, 1000, 2500, 2500, 1000, 1000])
    driver.run(20)
    assert summary(driver.records) == [
        (start + 11, 2, 3, RUNT_HIGH, start - POWER_UP_ORIGIN),
        (start + 12, 0, 5, RUNT_HIGH, start + 1 - POWER_UP_ORIGIN),
        (start + 13, 0, 3, RUNT_HIGH, start + 2 - POWER_UP_ORIGIN),
    ]


def test_holdoff_counts_samples():
    # Runts 10 samples apart
    cases = {
        0:  [0, 1, 2, 3, 4],
        1:  [0, 1, 2, 3, 4],
        10: [0, 1, 2, 3, 4],
        11: [0, 2, 4],
        20: [0, 2, 4],
        25: [0, 3],
        31: [0, 4],
    }
    for holdoff, kept in cases.items():
        driver = armed_driver()
        driver.write(TopAddress.HOLDOFF, holdoff)
        start = driver.cycle + 2
        for offset in range(5):
            driver.place(0, start + offset, RUNT)
        driver.run(20)
        assert [record["cycle"] - start - 11 for record in driver.records] == kept, holdoff


def test_level_qualify_and_source_mask():
    driver = armed_driver((0, 2))
    driver.tile_write(1, TileAddress.QUALIFY, 0)
    cases = [
        (0xFF, 1 << 2, 1000, False),
        (0xFF, 1 << 2, 3000, True),
        (0xFF, 1 << 3, 1000, True),
        (0xFF, 1 << 3, 3000, False),
        (0xFF, 3 << 2, 3000, False),
        (0xFE, 0,      3000, False),
        (0x01, 0,      3000, True),
    ]
    for source_mask, level_qualify, channel_1, expected in cases:
        driver.write(TopAddress.SOURCE_MASK, source_mask)
        driver.write(TopAddress.LEVEL_QUALIFY, level_qualify)
        driver.idle[1] = channel_1
        driver.run(5)
        count = len(driver.records)
        driver.place(0, driver.cycle + 1, RUNT)
        driver.run(15)
        assert (len(driver.records) == count + 1) == expected, (source_mask, level_qualify, channel_1)

    # Channel 2 still triggers when channel 0 is masked
    driver.write(TopAddress.SOURCE_MASK, 0xFE)
    driver.write(TopAddress.LEVEL_QUALIFY, 0)
    start = driver.cycle + 1
    driver.place(0, start, RUNT)
    driver.place(2, start, RUNT)
    driver.run(15)
    assert driver.records[-1]["channel"] == 2


def test_disarmed_top_makes_no_record():
    driver = armed_driver()
    driver.write(TopAddress.CONTROL, 0)
    driver.place(0, driver.cycle + 1, RUNT)
    driver.run(15)
    assert driver.records == []
    assert driver.read(TopAddress.TRIGGER_COUNT) == 0


def test_top_register_map():
    driver = TopDriver()
    assert driver.read(TopAddress.IDENT) == 0x54524731
    assert driver.read(TopAddress.CONTROL) == 0
    assert driver.read(TopAddress.SOURCE_MASK) == 0xFF
    assert driver.read(TopAddress.LEVEL_QUALIFY) == 0
    assert driver.read(TopAddress.HOLDOFF) == 0
    assert driver.read(TopAddress.TRIGGER_COUNT) == 0

    driver.write(TopAddress.HOLDOFF, 0xFFFFFFFF)
    driver.write(TopAddress.LEVEL_QUALIFY, 0xFFFFFFFF)
    driver.write(TopAddress.TRIGGER_COUNT, 5)
    driver.write(TopAddress.IDENT, 0)
    driver.write(0x0006, 5)
    assert driver.read(TopAddress.HOLDOFF) == 0xFFFFFF
    assert driver.read(TopAddress.LEVEL_QUALIFY) == 0xFFFF
    assert driver.read(TopAddress.TRIGGER_COUNT) == 0
    assert driver.read(TopAddress.IDENT) == 0x54524731
    assert driver.read(0x0006) == 0
    assert driver.read(0x0900) == 0
    assert driver.read(0xFFFF) == 0

    # Tile k answers at 0x0100 * (k + 1)
    driver.write(0x0803, 1984 | 4 << 16)
    assert driver.read(0x0803) == 1984 | 4 << 16
    assert driver.read(0x0403) == 7 << 16
    assert driver.read(0x01FF) == 0


def test_dr3_reset_in_traffic_drops_samples_inside_it():
    driver = armed_driver()
    driver.write(TopAddress.SOURCE_MASK, 0x0F)

    # rst_n first sampled low at edge a and high again at edge e
    reset_low = driver.cycle + 20
    reset_high = reset_low + 6
    origin = reset_high + 3
    driver.place(0, reset_low - 9, RUNT)
    driver.place(0, reset_low - 8, RUNT)
    driver.place(0, reset_low - 2, RUNT)
    driver.place(0, reset_high + 1, [1000, 1000, 3900, 2900, 1200, 200, 1000, 1000, 1000, 1000])
    driver.place(0, reset_high + 2, RUNT)
    driver.place(0, origin, pulse(1000, 2000, 2, 4))

    driver.run_to(reset_low)
    driver.reset_n = 0
    driver.run_to(reset_high)
    driver.reset_n = 1

    # Requests from the first cycle after the reset wait for the clk side
    top = driver.top
    reads = {"mask": top.request(TopAddress.SOURCE_MASK), "control": top.request(0x0100)}
    reads.update({("above", index): top.request(0x0100 + TileAddress.ABOVE_BIN + index) for index in range(32)})
    for index in (1, 7, 9, 15):
        reads[("below", index)] = top.request(0x0100 + TileAddress.BELOW_BIN + index)
    while not all(access.done for access in reads.values()):
        driver.step()

    assert reads["mask"].start == origin
    assert reads["mask"].result == 0xFF
    assert reads["control"].result == 0
    assert all(reads[("above", index)].result == 0 for index in range(32))
    assert reads[("below", 1)].result == 0
    assert reads[("below", 9)].result == 0
    assert reads[("below", 15)].result == 4
    bin_read = reads[("below", 7)]
    assert bin_read.result == 10 * (bin_read.start - 1 - origin) - 4

    # The runt in the first accepted cycle meets an unknown zone and disabled events
    assert summary(driver.records) == [
        (reset_low + 2, 0, RUNT_LANE, RUNT_HIGH, reset_low - 9 - POWER_UP_ORIGIN)]
    assert driver.read(TopAddress.TRIGGER_COUNT) == 0

    manual_channel(driver, 0)
    driver.write(TopAddress.CONTROL, 1)
    driver.run(5)
    start = driver.cycle + 1
    driver.place(0, start, RUNT)
    driver.run(15)
    assert summary(driver.records)[1:] == [(start + 11, 0, RUNT_LANE, RUNT_HIGH, start - origin)]


def test_dr3_first_record_after_reset_counts_from_first_accepted_cycle():
    driver = TopDriver(idle=1000)
    driver.reset_n = 0
    driver.run(10)
    reset_high = driver.cycle
    driver.reset_n = 1
    origin = reset_high + 3
    driver.place(0, origin, pulse(1000, 3000, 2, 4))
    driver.run(1)

    # The edge in cycle n0 sets the zone without a record, later ones are stamped n - n0
    manual_channel(driver, 0)
    driver.write(TopAddress.CONTROL, 1)
    assert driver.records == []
    driver.run(3)
    start = driver.cycle
    driver.place(0, start, pulse(1000, 3000, 0, 1))
    driver.run(15)
    assert summary(driver.records)[0] == (start + 11, 0, 0, RISE_EDGE, start - origin)
