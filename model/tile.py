# =============================================================================
# tile.py -- cycle model of the channel tile
# =============================================================================

from collections import deque

from .classifier import Classifier, Comparison
from .histogram import Histograms, Mode, NEAR_FULL, bin_index
from .qualifier import Limits, qualifies
from .registers import TILE_RESET, TILE_SHADOW, TILE_WRITE_MASK, TileAddress, byte_field
from .tracker import LevelTracker, reset_threshold_set

LANES = 10

# The threshold set formed from the tracker and the active registers in cycle
# c (thresholds, hysteresis and event enable) is used for the samples of input
# cycle c + THRESHOLD_DELAY exactly, so an apply in cycle m acts from input
# cycle m + 6. The tracker sees in cycle c the modes of the bins of cycle
# c - MODE_DELAY. Every clear lasts CLEAR_EDGES edges, which outlasts the mode
# tree and the sorting of samples by an old mid. Limits converted from an
# apply are used from LIMIT_DELAY cycles after the active set.
THRESHOLD_DELAY = 4
MODE_DELAY = 3
CLEAR_EDGES = THRESHOLD_DELAY + 4
LIMIT_DELAY = 5

BINS_ACCEPTED = range(24, 41)


class Request:
    __slots__ = ("write", "address", "data")

    def __init__(self, write, address, data=0):
        self.write = write
        self.address = address & 0xFF
        self.data = data & 0xFFFFFFFF


class Settings:
    __slots__ = ("manual", "freeze", "offset", "shift", "min_count", "decay",
                 "min_swing", "filter_shift", "dwell", "qualify", "lock_window")

    def __init__(self, registers):
        control = registers[TileAddress.CONTROL]
        window = registers[TileAddress.WINDOW]
        self.manual       = bool(control & 1)
        self.freeze       = bool(control & 2)
        self.offset       = window & 0xFFF
        self.shift        = (window >> 16) & 0xF
        self.min_count    = registers[TileAddress.MIN_COUNT]
        self.decay        = registers[TileAddress.DECAY]
        self.min_swing    = registers[TileAddress.MIN_SWING]
        self.filter_shift = registers[TileAddress.FILTER]
        self.dwell        = registers[TileAddress.DWELL]
        self.qualify      = registers[TileAddress.QUALIFY]
        self.lock_window  = registers[TileAddress.LOCK_WINDOW]


class ActiveSet:
    __slots__ = ("fractions", "hysteresis", "manual_levels", "limits")

    def __init__(self, values):
        fraction = values[TileAddress.FRACTION]
        hysteresis = values[TileAddress.HYSTERESIS]
        self.fractions = (byte_field(fraction, 0), byte_field(fraction, 1), byte_field(fraction, 2))
        self.hysteresis = (byte_field(hysteresis, 0), byte_field(hysteresis, 1), byte_field(hysteresis, 2))
        self.manual_levels = (values[TileAddress.MANUAL_LOW],
                              values[TileAddress.MANUAL_MID],
                              values[TileAddress.MANUAL_HIGH])
        self.limits = Limits(values[TileAddress.UNIT_INTERVAL],
                             values[TileAddress.WIDTH_LIMIT],
                             values[TileAddress.RUN_LIMIT])


class CompareStage:
    __slots__ = ("comparisons", "enabled", "above_hits", "below_hits")

    def __init__(self, codes, thresholds, settings, bins):
        self.comparisons = [Comparison(code, thresholds) for code in codes]
        self.enabled = thresholds.enabled
        self.above_hits = {}
        self.below_hits = {}
        for code in codes:
            index = bin_index(code, settings.offset, settings.shift, bins)
            hits = self.above_hits if code >= thresholds.mid else self.below_hits
            hits[index] = hits.get(index, 0) + 1


class TileOutput:
    __slots__ = ("event_valid", "event_type", "event_level", "cfg_ack", "cfg_rdata", "marks")

    def __init__(self, event_valid, event_type, event_level, cfg_ack, cfg_rdata, marks):
        self.event_valid = event_valid
        self.event_type = event_type
        self.event_level = event_level
        self.cfg_ack = cfg_ack
        self.cfg_rdata = cfg_rdata
        self.marks = marks


IDLE_LANES = (0,) * LANES
NO_MARKS = (None,) * LANES


class ChannelTile:
    def __init__(self, bins=32):
        if bins not in BINS_ACCEPTED:
            raise ValueError("BINS must lie in 24 to 40")
        self.bins = bins
        self.unit_reset_n = 1
        self.reset()

    def reset(self):
        self.registers = dict(TILE_RESET)
        self.settings = Settings(self.registers)
        self.active = ActiveSet({address: TILE_RESET[address] for address in TILE_SHADOW})
        self.histograms = Histograms(self.bins)
        self.tracker = LevelTracker(CLEAR_EDGES)
        self.classifier = Classifier()
        self.threshold_line = deque([reset_threshold_set()] * (THRESHOLD_DELAY + 2), THRESHOLD_DELAY + 2)
        self.mode_line = deque([(Mode(0, 0), Mode(0, 0))] * (MODE_DELAY + 1), MODE_DELAY + 1)
        self.limit_line = deque([self.active.limits] * (LIMIT_DELAY + 1), LIMIT_DELAY + 1)

        # Pipeline stages, None when not valid
        self.input_stage = None
        self.compare_stage = None
        self.compose_stage = None
        self.hit_stage = None
        self.state_stage = None
        self.mark_stage = None
        self.test_stage = None

        # Register block
        self.request_stage = None
        self.response_stage = None
        self.output = TileOutput(IDLE_LANES, IDLE_LANES, IDLE_LANES, 0, 0, NO_MARKS)

    # ------------------------------------------------------------------------
    # One clk cycle: returns the outputs seen in it, then takes its edge
    # ------------------------------------------------------------------------
    def step(self, samples, rst_n=1, request=None):
        output = self.output

        # Units take rst_n through their reset registers, a cycle late, while
        # the valid bit of T1 takes the pin itself
        unit_reset_n = self.unit_reset_n
        self.unit_reset_n = rst_n
        if not unit_reset_n:
            self.reset()
            self.input_stage = self.captured(samples, rst_n)
            return output

        settings = self.settings

        # Lock condition and threshold set of this cycle
        above_mode, below_mode = self.mode_line[0]
        condition = self.tracker.lock_condition(above_mode, below_mode, settings, self.active)
        current = self.tracker.threshold_set(settings, self.active, condition)
        self.threshold_line.append(current)
        thresholds = self.threshold_line[0]

        # Register access of the request seen in this cycle
        write = None
        read_data = None
        if self.request_stage is not None:
            if self.request_stage.write:
                write = self.request_stage
                read_data = 0
            else:
                read_data = self.read(self.request_stage.address, thresholds)
        clear = False
        apply = False
        if write is not None and write.address == TileAddress.COMMAND:
            clear = bool(write.data & 1)
            apply = bool(write.data & 2)

        # A new window clears the counts binned by the old one
        if write is not None and write.address == TileAddress.WINDOW:
            clear = True

        # Histograms and tracker
        near_full = max(max(self.histograms.above), max(self.histograms.below)) >= NEAR_FULL
        if self.hit_stage is None:
            above_hits, below_hits = {}, {}
        else:
            above_hits, below_hits = self.hit_stage
        tick, clearing = self.tracker.edge(self.histograms, above_mode, below_mode, settings, condition,
                                           current.mid, clear, apply, above_hits, below_hits)
        self.histograms.edge(above_hits, below_hits, clearing, settings.freeze, near_full or tick)
        self.mode_line.append(self.histograms.modes())

        # Event pipeline, last stage first
        self.output = self.event_output(self.test_stage, self.response_stage)
        self.test_stage = self.tested(self.mark_stage, settings)
        if self.state_stage is None:
            self.mark_stage = None
        else:
            self.mark_stage = self.classifier.lane_marks(self.state_stage, settings.dwell)
        if self.compose_stage is None:
            self.state_stage = None
        else:
            self.state_stage = self.classifier.lane_states(self.compose_stage.comparisons, self.compose_stage.enabled)
        self.compose_stage = self.compare_stage
        if self.compare_stage is None:
            self.hit_stage = None
        else:
            self.hit_stage = (self.compare_stage.above_hits, self.compare_stage.below_hits)
        if self.input_stage is None:
            self.compare_stage = None
        else:
            self.compare_stage = CompareStage(self.input_stage, thresholds, settings, self.bins)
        self.input_stage = self.captured(samples, rst_n)

        # Register block pipeline
        self.response_stage = read_data
        self.request_stage = request
        if write is not None:
            self.commit(write, apply)
        self.limit_line.append(self.active.limits)
        return output

    # ------------------------------------------------------------------------
    # Stages
    # ------------------------------------------------------------------------
    @staticmethod
    def captured(samples, valid):
        if not valid:
            return None
        return [(raw & 0xFFF) ^ 0x800 for raw in samples]

    def tested(self, marks, settings):
        if marks is None:
            return None
        limits = self.limit_line[0]
        return [(qualifies(mark, settings.qualify, limits), mark) for mark in marks]

    @staticmethod
    def event_output(tests, response):
        ack = 0 if response is None else 1
        data = 0 if response is None else response
        if tests is None:
            return TileOutput(IDLE_LANES, IDLE_LANES, IDLE_LANES, ack, data, NO_MARKS)
        valid = tuple(int(passed) for passed, mark in tests)
        types = tuple(mark.type if passed else 0 for passed, mark in tests)
        levels = tuple(mark.level for passed, mark in tests)
        marks = tuple(mark for passed, mark in tests)
        return TileOutput(valid, types, levels, ack, data, marks)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def read(self, address, thresholds):
        if address in self.registers:
            return self.registers[address]
        if address == TileAddress.STATUS:
            tracker = self.tracker
            return (int(tracker.top_valid)
                    | int(tracker.base_valid) << 1
                    | int(self.formed_set().enabled) << 2
                    | int(tracker.manual_applied) << 3
                    | tracker.state << 4)
        if address == TileAddress.TOP_LEVEL:
            return self.tracker.top_level()
        if address == TileAddress.BASE_LEVEL:
            return self.tracker.base_level()
        if address == TileAddress.THRESHOLD_LOW:
            return thresholds.low
        if address == TileAddress.THRESHOLD_MID:
            return thresholds.mid
        if address == TileAddress.THRESHOLD_HIGH:
            return thresholds.high
        if address == TileAddress.HALVINGS:
            return self.histograms.halvings
        halvings = self.histograms.halvings << 16
        if TileAddress.ABOVE_BIN <= address < TileAddress.ABOVE_BIN + self.bins:
            return self.histograms.above[address - TileAddress.ABOVE_BIN] | halvings
        if TileAddress.BELOW_BIN <= address < TileAddress.BELOW_BIN + self.bins:
            return self.histograms.below[address - TileAddress.BELOW_BIN] | halvings
        return 0

    def formed_set(self):
        above_mode, below_mode = self.mode_line[0]
        condition = self.tracker.lock_condition(above_mode, below_mode, self.settings, self.active)
        return self.tracker.threshold_set(self.settings, self.active, condition)

    def commit(self, write, apply):
        mask = TILE_WRITE_MASK.get(write.address)
        if mask is not None:
            self.registers[write.address] = write.data & mask
            self.settings = Settings(self.registers)
        if apply:
            self.active = ActiveSet({address: self.registers[address] for address in TILE_SHADOW})
