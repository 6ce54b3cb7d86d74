# =============================================================================
# classifier.py -- zone, mid-side and run loops
# =============================================================================

# Zone states
UNKNOWN = 0
LOW     = 1
RISE    = 2
HIGH    = 3
FALL    = 4

# Event types
NONE      = 0
RISE_EDGE = 1
FALL_EDGE = 2
RUNT_HIGH = 3
RUNT_LOW  = 4
DWELL     = 5

COUNT_MAX = 4095

EVENT_OF_CHANGE = {
    (LOW,  HIGH): RISE_EDGE,
    (RISE, HIGH): RISE_EDGE,
    (HIGH, LOW):  FALL_EDGE,
    (FALL, LOW):  FALL_EDGE,
    (RISE, LOW):  RUNT_HIGH,
    (FALL, HIGH): RUNT_LOW,
}

LEVEL_STATES = (LOW, HIGH)
BAND_STATES  = (RISE, FALL)


class Comparison:
    __slots__ = ("above_high", "below_high", "above_low", "below_low", "above_mid", "below_mid")

    def __init__(self, code, thresholds):
        self.above_high = code > thresholds.above_high
        self.below_high = code < thresholds.below_high
        self.above_low  = code > thresholds.above_low
        self.below_low  = code < thresholds.below_low
        self.above_mid  = code > thresholds.above_mid
        self.below_mid  = code < thresholds.below_mid


def next_zone(state, comparison):
    if state == UNKNOWN:
        if comparison.above_high:
            return HIGH
        if comparison.below_low:
            return LOW
        return UNKNOWN
    if state == LOW:
        if comparison.above_high:
            return HIGH
        if comparison.above_low:
            return RISE
        return LOW
    if state == RISE:
        if comparison.above_high:
            return HIGH
        if comparison.below_low:
            return LOW
        return RISE
    if state == HIGH:
        if comparison.below_low:
            return LOW
        if comparison.below_high:
            return FALL
        return HIGH
    if comparison.below_low:
        return LOW
    if comparison.above_high:
        return HIGH
    return FALL


class LaneState:
    __slots__ = ("zone_before", "zone", "level_before", "level")

    def __init__(self, zone_before, zone, level_before, level):
        self.zone_before = zone_before
        self.zone = zone
        self.level_before = level_before
        self.level = level


class Mark:
    __slots__ = ("type", "width", "preceding_run", "level")

    def __init__(self, event_type, width, preceding_run, level):
        self.type = event_type
        self.width = width
        self.preceding_run = preceding_run
        self.level = level


class Classifier:
    def __init__(self):
        self.zone = UNKNOWN
        self.level = 0
        self.in_band = 0
        self.run = 0
        self.preceding_run = 0

    # Zone and mid-side loops
    def lane_states(self, comparisons, enabled):
        states = []
        zone = self.zone
        level = self.level
        for comparison in comparisons:
            zone_before = zone
            level_before = level
            if comparison.above_mid:
                level = 1
            elif comparison.below_mid:
                level = 0
            zone = next_zone(zone, comparison) if enabled else UNKNOWN
            states.append(LaneState(zone_before, zone, level_before, level))
        self.zone = zone
        self.level = level
        return states

    # In-band, run and preceding-run loops
    def lane_marks(self, states, dwell):
        marks = []
        for state in states:
            width = self.in_band
            if state.zone in BAND_STATES:
                self.in_band = min(self.in_band + 1, COUNT_MAX)
            else:
                self.in_band = 0

            run_before = self.run
            if state.level != state.level_before:
                self.run = 1
            else:
                self.run = min(self.run + 1, COUNT_MAX)

            if state.zone_before in LEVEL_STATES and state.zone != state.zone_before:
                self.preceding_run = run_before

            event_type = EVENT_OF_CHANGE.get((state.zone_before, state.zone), NONE)
            if event_type == NONE and dwell and self.in_band == dwell and width != dwell:
                event_type = DWELL
                width = dwell
            marks.append(Mark(event_type, width, self.preceding_run, state.level))
        return marks
