# =============================================================================
# tracker.py -- level filter, lock state, re-centring, thresholds
# =============================================================================

from .histogram import bin_centre

START_MID = 2048

# Lock states, as STATUS[5:4] shows them
ACQUIRING  = 0
LOCKED     = 1
HOLDING    = 2
RECENTRING = 3

# Sortings by the mid formed from the levels between two ticks
MAX_SORTINGS = 2


class ThresholdSet:
    __slots__ = ("low", "mid", "high",
                 "above_high", "below_high",
                 "above_low", "below_low",
                 "above_mid", "below_mid",
                 "enabled")

    def __init__(self, low, mid, high, hysteresis, enabled):
        hysteresis_low, hysteresis_mid, hysteresis_high = hysteresis
        self.low = low
        self.mid = mid
        self.high = high
        self.above_high = high + hysteresis_high
        self.below_high = high - hysteresis_high
        self.above_low  = low + hysteresis_low
        self.below_low  = low - hysteresis_low
        self.above_mid  = mid + hysteresis_mid
        self.below_mid  = mid - hysteresis_mid
        self.enabled = enabled


def reset_threshold_set():
    return ThresholdSet(START_MID, START_MID, START_MID, (8, 8, 8), False)


def fraction_points(base, top, fractions):
    swing = max(top - base, 0)
    return tuple(base + ((swing * fraction) >> 8) for fraction in fractions)


class LevelTracker:
    def __init__(self, clear_edges):
        self.clear_edges = clear_edges
        self.top_filter = 0
        self.base_filter = 0
        self.top_valid = False
        self.base_valid = False
        self.start_mid = START_MID
        self.top_hits = 0
        self.base_hits = 0
        self.timer = 0
        self.manual_applied = False
        self.state = ACQUIRING
        self.lock_count = 0
        self.top_quiet = 0
        self.base_quiet = 0
        self.clear_left = 0
        self.sortings = 0

    # Levels and thresholds
    def top_level(self):
        return self.top_filter >> 4

    def base_level(self):
        return self.base_filter >> 4

    def clearing(self):
        return self.clear_left > 0

    def threshold_set(self, settings, active, condition):
        if settings.manual:
            low, mid, high = active.manual_levels
            return ThresholdSet(low, mid, high, active.hysteresis, self.manual_applied)

        if not (self.top_valid and self.base_valid):
            mid = self.start_mid
            return ThresholdSet(mid, mid, mid, active.hysteresis, False)

        low, mid, high = fraction_points(self.base_level(), self.top_level(), active.fractions)
        return ThresholdSet(low, mid, high, active.hysteresis, self.state == LOCKED and condition)

    def lock_condition(self, above_mode, below_mode, settings, active):
        if not (self.top_valid and self.base_valid):
            return False
        if above_mode.count < settings.min_count or below_mode.count < settings.min_count:
            return False
        if max(self.top_quiet, self.base_quiet) >= max(settings.lock_window, 1):
            return False

        # Each mode within one bin of its level
        bin_width = 1 << settings.shift
        top = self.top_level()
        base = self.base_level()
        if abs(bin_centre(above_mode.index, settings.offset, settings.shift) - top) > bin_width:
            return False
        if abs(bin_centre(below_mode.index, settings.offset, settings.shift) - base) > bin_width:
            return False

        # Low and high clear of the levels by half a bin and their hysteresis
        half_bin = bin_width >> 1
        low, _, high = fraction_points(base, top, active.fractions)
        hysteresis_low, _, hysteresis_high = active.hysteresis
        return low - base > half_bin + hysteresis_low and top - high > half_bin + hysteresis_high

    # One clock edge. The modes, lock condition and mid are those of the cycle
    # that the edge ends.
    def edge(self, histograms, above_mode, below_mode, settings, condition, mid, clear, apply,
             above_hits, below_hits):
        top_gives  = above_mode.count >= settings.min_count
        base_gives = below_mode.count >= settings.min_count
        window = max(settings.lock_window, 1)
        was_clearing = self.clearing()

        # Decay timer
        tick = False
        if settings.decay and not settings.freeze:
            if self.timer + 1 >= settings.decay:
                tick = True
                self.timer = 0
            else:
                self.timer += 1

        # Hits since the last tick, saturating at MIN_COUNT
        top_hits  = min(self.top_hits + sum(above_hits.values()), settings.min_count)
        base_hits = min(self.base_hits + sum(below_hits.values()), settings.min_count)

        # Cycles without a hit in the mode bin
        self.top_quiet  = 0 if above_hits.get(above_mode.index) else min(self.top_quiet + 1, window)
        self.base_quiet = 0 if below_hits.get(below_mode.index) else min(self.base_quiet + 1, window)

        # Re-centring at a tick
        recentred_mid = None
        if tick:
            top_starved  = top_hits < settings.min_count or not top_gives
            base_starved = base_hits < settings.min_count or not base_gives
            if not settings.manual and not was_clearing and top_starved != base_starved:
                if top_starved:
                    recentred_mid = self.recentred_mid(histograms.below, below_mode.count, settings)
                else:
                    recentred_mid = self.recentred_mid(histograms.above, above_mode.count, settings)
            self.top_hits = 0
            self.base_hits = 0
        else:
            self.top_hits  = top_hits
            self.base_hits = base_hits

        # Lock state, first rule that applies
        start_clear = False
        sorting = False
        if recentred_mid is not None:
            self.state = RECENTRING
            self.start_mid = recentred_mid
            start_clear = True
        elif clear or settings.manual:
            if clear:
                start_clear = True
                if not settings.manual:
                    self.start_mid = mid
            if self.state != RECENTRING:
                self.state = ACQUIRING
        elif self.state == RECENTRING:
            pass
        elif self.state == LOCKED and not condition:
            self.state = HOLDING
            self.start_mid = mid
            start_clear = True
        elif (self.state != LOCKED and not was_clearing and self.sortings < MAX_SORTINGS
              and self.top_valid and self.base_valid and abs(mid - self.start_mid) > 1 << settings.shift):
            self.start_mid = mid
            sorting = True
            start_clear = True
        elif self.state != LOCKED:
            self.lock_count = min(self.lock_count + 1, window) if condition else 0
            if self.lock_count == window:
                self.state = LOCKED
        if start_clear or settings.manual or self.state == RECENTRING:
            self.lock_count = 0

        # Sortings allowed again after a tick, a lock or any other clear
        if sorting:
            self.sortings += 1
        elif tick or start_clear or self.state == LOCKED:
            self.sortings = 0

        # Clear of eight edges
        if start_clear:
            self.clear_left = self.clear_edges - 1
            clearing = True
        elif was_clearing:
            self.clear_left -= 1
            clearing = True
            if not self.clear_left and self.state == RECENTRING:
                self.state = ACQUIRING
        else:
            clearing = False

        # Level filters
        if clearing:
            self.top_valid = False
            self.base_valid = False
        else:
            if top_gives:
                level = bin_centre(above_mode.index, settings.offset, settings.shift)
                self.top_filter = self.filtered(self.top_filter, self.top_valid, level, settings.filter_shift)
                self.top_valid = True
            if base_gives:
                level = bin_centre(below_mode.index, settings.offset, settings.shift)
                self.base_filter = self.filtered(self.base_filter, self.base_valid, level, settings.filter_shift)
                self.base_valid = True

        # Manual apply flag
        if settings.manual:
            self.manual_applied = self.manual_applied or apply
        else:
            self.manual_applied = False

        return tick, clearing

    @staticmethod
    def filtered(value, valid, level, filter_shift):
        # A step towards the level is rounded away from zero, so the filter
        # reaches the level exactly from either side.
        target = 16 * level
        if not valid:
            return target
        difference = target - value
        if difference > 0:
            return value - ((-difference) >> filter_shift)
        return value + (difference >> filter_shift)

    @staticmethod
    def recentred_mid(counts, mode_count, settings):
        floor = max(settings.min_count, (mode_count + 15) >> 4)
        occupied = [index for index, count in enumerate(counts) if count >= floor]
        if not occupied:
            return None

        # Two groups of occupied bins, with an empty bin between them
        if occupied[-1] - occupied[0] + 1 == len(occupied):
            return None
        lowest = bin_centre(occupied[0], settings.offset, settings.shift)
        highest = bin_centre(occupied[-1], settings.offset, settings.shift)
        if highest - lowest < settings.min_swing:
            return None
        return (lowest + highest) >> 1
