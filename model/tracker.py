# =============================================================================
# tracker.py -- level filter, decay timer, re-centring, thresholds
# =============================================================================

from .histogram import bin_centre

START_MID = 2048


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


class LevelTracker:
    def __init__(self):
        self.top_filter = 0
        self.base_filter = 0
        self.top_valid = False
        self.base_valid = False
        self.start_mid = START_MID
        self.top_hits = 0
        self.base_hits = 0
        self.timer = 0
        self.manual_applied = False

    # Levels and thresholds
    def top_level(self):
        return self.top_filter >> 4

    def base_level(self):
        return self.base_filter >> 4

    def events_enabled(self, manual, min_swing):
        if manual:
            return self.manual_applied
        if not (self.top_valid and self.base_valid):
            return False
        return self.top_level() - self.base_level() >= min_swing

    def threshold_set(self, manual, fractions, hysteresis, manual_levels, min_swing):
        if manual:
            low, mid, high = manual_levels
            return ThresholdSet(low, mid, high, hysteresis, self.manual_applied)

        enabled = self.events_enabled(manual, min_swing)

        if not (self.top_valid and self.base_valid):
            mid = self.start_mid
            return ThresholdSet(mid, mid, mid, hysteresis, False)

        base = self.base_level()
        swing = max(self.top_level() - base, 0)
        fraction_low, fraction_mid, fraction_high = fractions
        low  = base + ((swing * fraction_low) >> 8)
        mid  = base + ((swing * fraction_mid) >> 8)
        high = base + ((swing * fraction_high) >> 8)
        return ThresholdSet(low, mid, high, hysteresis, enabled)

    # One clock edge
    def edge(self, histograms, above_mode, below_mode, settings, clear, apply, above_hits, below_hits):
        top_gives  = above_mode.count >= settings.min_count
        base_gives = below_mode.count >= settings.min_count

        # Decay timer
        tick = False
        if settings.decay and not settings.freeze:
            if self.timer + 1 >= settings.decay:
                tick = True
                self.timer = 0
            else:
                self.timer += 1

        # Hits since the last tick, saturating at MIN_COUNT
        top_hits  = min(self.top_hits + above_hits, settings.min_count)
        base_hits = min(self.base_hits + below_hits, settings.min_count)

        # Re-centring at a tick
        recentre = False
        if tick:
            top_starved  = top_hits < settings.min_count
            base_starved = base_hits < settings.min_count
            if not settings.manual and top_starved != base_starved:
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

        # Level filters
        if clear or recentre:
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

        halve = tick and not recentre
        return halve, recentre

    @staticmethod
    def filtered(value, valid, level, filter_shift):
        target = 16 * level
        if not valid:
            return target
        return value + ((target - value) >> filter_shift)

    @staticmethod
    def recentred_mid(counts, settings):
        floor = max(settings.min_count, max(counts) >> 2)
        occupied = [index for index, count in enumerate(counts) if count >= floor]
        if not occupied:
            return None
        lowest = bin_centre(occupied[0], settings.offset, settings.shift)
        highest = bin_centre(occupied[-1], settings.offset, settings.shift)
        if highest - lowest < settings.min_swing:
            return None
        return (lowest + highest) >> 1
