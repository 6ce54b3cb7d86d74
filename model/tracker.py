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


def near_mode(hits, mode_index):
    return any(hits.get(index) for index in (mode_index - 1, mode_index, mode_index + 1))


class LevelTracker:
    def __init__(self, recentre_cycles):
        self.recentre_cycles = recentre_cycles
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
        self.recentre_left = 0

    # Levels and thresholds
    def top_level(self):
        return self.top_filter >> 4

    def base_level(self):
        return self.base_filter >> 4

    def events_enabled(self, manual):
        if manual:
            return self.manual_applied
        return self.state == LOCKED

    def threshold_set(self, manual, fractions, hysteresis, manual_levels):
        if manual:
            low, mid, high = manual_levels
            return ThresholdSet(low, mid, high, hysteresis, self.manual_applied)

        if not (self.top_valid and self.base_valid):
            mid = self.start_mid
            return ThresholdSet(mid, mid, mid, hysteresis, False)

        low, mid, high = fraction_points(self.base_level(), self.top_level(), fractions)
        return ThresholdSet(low, mid, high, hysteresis, self.state == LOCKED)

    def lock_condition(self, above_mode, below_mode, settings, fractions, hysteresis):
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
        low, _, high = fraction_points(base, top, fractions)
        hysteresis_low, _, hysteresis_high = hysteresis
        return low - base > half_bin + hysteresis_low and top - high > half_bin + hysteresis_high

    # One clock edge
    def edge(self, histograms, above_mode, below_mode, settings, active, clear, apply, above_hits, below_hits):
        top_gives  = above_mode.count >= settings.min_count
        base_gives = below_mode.count >= settings.min_count
        window = max(settings.lock_window, 1)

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

        # Lock condition of this cycle, before the edge
        locked = self.lock_condition(above_mode, below_mode, settings, active.fractions, active.hysteresis)

        # Cycles without a hit in or next to the mode bin
        self.top_quiet  = 0 if near_mode(above_hits, above_mode.index) else min(self.top_quiet + 1, window)
        self.base_quiet = 0 if near_mode(below_hits, below_mode.index) else min(self.base_quiet + 1, window)

        # Re-centring at a tick
        recentre = False
        if tick:
            top_starved  = top_hits < settings.min_count or not top_gives
            base_starved = base_hits < settings.min_count or not base_gives
            if not settings.manual and self.state != RECENTRING and top_starved != base_starved:
                source = histograms.below if top_starved else histograms.above
                mid = self.recentred_mid(source, settings)
                if mid is not None:
                    self.start_mid = mid
                    recentre = True
            self.top_hits = 0
            self.base_hits = 0
        else:
            self.top_hits  = top_hits
            self.base_hits = base_hits

        # Lock state
        recentring = recentre or self.state == RECENTRING
        if recentre:
            self.state = RECENTRING
            self.recentre_left = self.recentre_cycles - 1
            self.lock_count = 0
        elif self.state == RECENTRING:
            self.recentre_left -= 1
            if self.recentre_left == 0:
                self.state = ACQUIRING
        elif clear or settings.manual:
            self.state = ACQUIRING
            self.lock_count = 0
        else:
            self.lock_count = min(self.lock_count + 1, window) if locked else 0
            if self.state == LOCKED:
                if not locked:
                    self.state = HOLDING
            elif self.lock_count == window:
                self.state = LOCKED

        # Level filters
        if clear or recentring:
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

        halve = tick and not recentring
        return halve, recentring

    @staticmethod
    def filtered(value, valid, level, filter_shift):
        target = 16 * level
        if not valid:
            return target
        return value + ((target - value) >> filter_shift)

    @staticmethod
    def recentred_mid(counts, settings):
        floor = max(settings.min_count, max(counts) >> 4)
        occupied = [index for index, count in enumerate(counts) if count >= floor]
        if not occupied:
            return None
        lowest = bin_centre(occupied[0], settings.offset, settings.shift)
        highest = bin_centre(occupied[-1], settings.offset, settings.shift)
        if highest - lowest < settings.min_swing:
            return None
        return (lowest + highest) >> 1
