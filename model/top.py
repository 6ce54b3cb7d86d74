# =============================================================================
# top.py -- cycle model of the trigger top
# =============================================================================

from .registers import TOP_IDENT, TOP_RESET, TOP_WRITE_MASK, TopAddress
from .tile import LANES, ChannelTile, Request

CHANNELS = 8
TIMESTAMP_BITS = 54
TIMESTAMP_MASK = (1 << TIMESTAMP_BITS) - 1

# Cycles from the sample at the input to stage S3, where the timestamp is taken
TIMESTAMP_AGE = 9


def pack_record(channel, lane, event_type, timestamp):
    return (channel << 61) | (lane << 57) | (event_type << 54) | (timestamp & TIMESTAMP_MASK)


def unpack_record(record):
    return {
        "channel":   (record >> 61) & 0x7,
        "lane":      (record >> 57) & 0xF,
        "type":      (record >> 54) & 0x7,
        "timestamp": record & TIMESTAMP_MASK,
    }


class Access:
    __slots__ = ("write", "address", "data", "done", "result", "start")

    def __init__(self, write, address, data=0):
        self.write = write
        self.address = address & 0xFFFF
        self.data = data & 0xFFFFFFFF
        self.done = False
        self.result = None
        self.start = None


class TriggerTop:
    def __init__(self, bins=32):
        self.tiles = [ChannelTile(bins) for _ in range(CHANNELS)]
        self.cycle = 0

        # Reset synchronizer and distribution register, not reset themselves
        self.synchronizer = [0, 0]
        self.distributed = 0

        self.queue = []
        self.reset_clk_logic()

    def reset_clk_logic(self):
        self.registers = dict(TOP_RESET)
        self.trigger_count = 0
        self.timestamp = 0
        self.last_sample = None
        self.capture_stage = None
        self.cross_stage = None
        self.record_stage = None
        self.output_record = None
        self.current = None
        self.bus = None
        self.read_or = None

    # ------------------------------------------------------------------------
    # Register port, clk side of the bridge
    # ------------------------------------------------------------------------
    def request(self, address, write=False, data=0):
        access = Access(write, address, data)
        self.queue.append(access)
        return access

    def read_top(self, address):
        if address == TopAddress.IDENT:
            return TOP_IDENT
        if address == TopAddress.TRIGGER_COUNT:
            return self.trigger_count
        return self.registers.get(address, 0)

    def bridge(self):
        write = None

        # Tile read data through the registered OR
        if self.read_or is not None:
            self.current.result = self.read_or
            self.current.done = True
            self.current = None
            self.read_or = None

        if self.current is None and self.queue:
            access = self.queue.pop(0)
            access.start = self.cycle
            tile = (access.address >> 8) - 1
            if access.address < 0x100:
                access.result = 0 if access.write else self.read_top(access.address)
                if access.write:
                    write = access
                access.done = True
            elif tile < CHANNELS:
                self.current = access
                self.bus = (tile, Request(access.write, access.address, access.data))
                return write
            else:
                access.result = 0
                access.done = True
        self.bus = None
        return write

    # ------------------------------------------------------------------------
    # One clk cycle: returns (trig_valid, trig_record) seen in it
    # ------------------------------------------------------------------------
    def step(self, channels, rst_n=1):
        reset_active = not self.distributed

        # Outputs of this cycle. The record is dropped in every cycle of the
        # distributed reset, so the one due in cycle a + 3 is lost as well.
        if self.output_record is not None and not reset_active:
            output = (1, self.output_record)
        else:
            output = (0, 0)

        # Tiles
        requests = [None] * CHANNELS
        if self.bus is not None and not reset_active:
            requests[self.bus[0]] = self.bus[1]
        tile_outputs = [tile.step(samples, self.distributed, request)
                        for tile, samples, request in zip(self.tiles, channels, requests)]

        if reset_active:
            # An access cut by the reset is served again, because the host holds its request
            if self.current is not None:
                self.queue.insert(0, self.current)
            self.reset_clk_logic()
        else:
            write = self.bridge()
            acks = [tile_output.cfg_rdata for tile_output in tile_outputs if tile_output.cfg_ack]
            if acks:
                read_or = 0
                for data in acks:
                    read_or |= data
                self.read_or = read_or

            # Record pipeline, last stage first
            self.output_record = self.record_stage
            if self.record_stage is not None:
                self.trigger_count = (self.trigger_count + 1) & 0xFFFFFFFF
            self.record_stage = self.select(self.cross_stage)
            self.cross_stage = self.cross_channel(self.capture_stage)
            self.capture_stage = [(tile_output.event_valid, tile_output.event_type, tile_output.event_level)
                                  for tile_output in tile_outputs]
            self.timestamp = (self.timestamp + 1) & TIMESTAMP_MASK

            if write is not None:
                mask = TOP_WRITE_MASK.get(write.address)
                if mask is not None:
                    self.registers[write.address] = write.data & mask

        # Reset synchronizer
        self.distributed = self.synchronizer[1]
        self.synchronizer = [rst_n, self.synchronizer[0]]
        self.cycle += 1
        return output

    # ------------------------------------------------------------------------
    # Cross-channel logic (S2)
    # ------------------------------------------------------------------------
    def cross_channel(self, captured):
        if captured is None:
            return None
        source_mask = self.registers[TopAddress.SOURCE_MASK]
        level_qualify = self.registers[TopAddress.LEVEL_QUALIFY]
        qualified = []
        for lane in range(LANES):
            lane_ok = True
            for channel in range(CHANNELS):
                level = captured[channel][2][lane]
                if level_qualify >> (2 * channel) & 1 and level != 1:
                    lane_ok = False
                if level_qualify >> (2 * channel + 1) & 1 and level != 0:
                    lane_ok = False
            channels = []
            if lane_ok:
                for channel in range(CHANNELS):
                    if source_mask >> channel & 1 and captured[channel][0][lane]:
                        channels.append((channel, captured[channel][1][lane]))
            qualified.append(channels)
        return qualified

    # ------------------------------------------------------------------------
    # Holdoff, first lane, lowest channel and timestamp (S3)
    # ------------------------------------------------------------------------
    def select(self, qualified):
        if qualified is None:
            return None
        if not self.registers[TopAddress.CONTROL] & 1:
            return None
        timestamp = (self.timestamp - TIMESTAMP_AGE) & TIMESTAMP_MASK
        holdoff = self.registers[TopAddress.HOLDOFF]
        for lane in range(LANES):
            if not qualified[lane]:
                continue
            sample = 10 * (self.timestamp - TIMESTAMP_AGE) + lane
            if self.last_sample is not None and sample < self.last_sample + holdoff:
                continue
            self.last_sample = sample
            channel, event_type = qualified[lane][0]
            return pack_record(channel, lane, event_type, timestamp)
        return None
