# =============================================================================
# drive.py -- cycle drivers for the tile and top models
# =============================================================================

from collections import deque

from .registers import TileAddress
from .stimulus import to_twos_complement
from .tile import LANES, ChannelTile, Request
from .top import CHANNELS, TriggerTop, unpack_record

TILE_LATENCY = 7
ACCESS_TIMEOUT = 64


class Event:
    __slots__ = ("sample", "type", "width", "preceding_run", "qualified")

    def __init__(self, sample, event_type, width, preceding_run, qualified):
        self.sample = sample
        self.type = event_type
        self.width = width
        self.preceding_run = preceding_run
        self.qualified = qualified

    def __repr__(self):
        return "Event(sample=%d, type=%d, width=%d, run=%d, qualified=%d)" % (
            self.sample, self.type, self.width, self.preceding_run, self.qualified)


class TileDriver:
    """Feeds codes to one tile, ten a cycle, and collects its events."""

    def __init__(self, tile=None, bins=32, idle=2048, keep_levels=False):
        self.tile = tile or ChannelTile(bins)
        self.idle = idle
        self.pending = deque()
        self.cycle = 0
        self.reset_n = 1
        self.events = []
        self.levels = [] if keep_levels else None

    def feed(self, codes):
        self.pending.extend(codes)

    def step(self, request=None):
        codes = [self.pending.popleft() if self.pending else self.idle for _ in range(LANES)]
        output = self.tile.step([to_twos_complement(code) for code in codes], self.reset_n, request)
        first_sample = LANES * (self.cycle - TILE_LATENCY)
        for lane, mark in enumerate(output.marks):
            if mark is not None and mark.type:
                self.events.append(Event(first_sample + lane, mark.type, mark.width,
                                         mark.preceding_run, output.event_valid[lane]))
        if self.levels is not None and first_sample >= 0:
            self.levels.extend(output.event_level)
        self.cycle += 1
        return output

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def reset(self, cycles=4):
        self.reset_n = 0
        self.run(cycles)
        self.reset_n = 1

    def drain(self):
        while self.pending:
            self.step()
        self.run(TILE_LATENCY + 1)

    def access(self, write, address, data=0):
        self.step(Request(write, address, data))
        for _ in range(ACCESS_TIMEOUT):
            output = self.step()
            if output.cfg_ack:
                return output.cfg_rdata
        raise TimeoutError("no cfg_ack for address 0x%02x" % address)

    def write(self, address, data):
        self.access(True, address, data)

    def read(self, address):
        return self.access(False, address)

    def apply(self):
        self.write(TileAddress.COMMAND, 2)

    def manual(self, low, mid, high, hysteresis=(8, 8, 8)):
        self.write(TileAddress.CONTROL, 1)
        self.write(TileAddress.MANUAL_LOW, low)
        self.write(TileAddress.MANUAL_MID, mid)
        self.write(TileAddress.MANUAL_HIGH, high)
        self.write(TileAddress.HYSTERESIS, hysteresis[0] | hysteresis[1] << 8 | hysteresis[2] << 16)
        self.apply()

    def qualified(self, start=0):
        return [event for event in self.events if event.qualified and event.sample >= start]


class TopDriver:
    """Feeds codes to the eight channels of the top and collects records."""

    def __init__(self, bins=32, idle=2048):
        self.top = TriggerTop(bins)
        self.idle = [idle] * CHANNELS
        self.pending = [deque() for _ in range(CHANNELS)]
        self.placed = {}
        self.cycle = 0
        self.reset_n = 1
        self.records = []

    def feed(self, channel, codes):
        self.pending[channel].extend(codes)

    def place(self, channel, cycle, codes):
        """Ten codes for one channel in one input cycle, ahead of its queue."""
        self.placed[(channel, cycle)] = codes

    def step(self):
        channels = []
        for channel in range(CHANNELS):
            queue = self.pending[channel]
            codes = self.placed.pop((channel, self.cycle), None)
            if codes is None:
                codes = [queue.popleft() if queue else self.idle[channel] for _ in range(LANES)]
            channels.append([to_twos_complement(code) for code in codes])
        valid, record = self.top.step(channels, self.reset_n)
        if valid:
            fields = unpack_record(record)
            fields["cycle"] = self.cycle
            fields["word"] = record
            self.records.append(fields)
        elif record:
            raise AssertionError("trig_record not 0 without trig_valid")
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.step()

    def access(self, write, address, data=0):
        access = self.top.request(address, write, data)
        for _ in range(ACCESS_TIMEOUT):
            self.step()
            if access.done:
                return access.result
        raise TimeoutError("no acknowledge for address 0x%04x" % address)

    def write(self, address, data):
        self.access(True, address, data)

    def read(self, address):
        return self.access(False, address)

    def tile_write(self, channel, address, data):
        self.write(0x100 * (channel + 1) + address, data)

    def tile_read(self, channel, address):
        return self.read(0x100 * (channel + 1) + address)
