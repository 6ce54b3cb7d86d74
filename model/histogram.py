# =============================================================================
# histogram.py -- above and below level histograms
# =============================================================================

COUNT_LIMIT = 0xFFFF
NEAR_FULL   = 0x8000


def bin_index(code, offset, shift, bins):
    if code < offset:
        return 0
    return min((code - offset) >> shift, bins - 1)


def bin_centre(index, offset, shift):
    centre = offset + (index << shift) + ((1 << shift) >> 1)
    return min(centre, 4095)


class Mode:
    __slots__ = ("index", "count")

    def __init__(self, index, count):
        self.index = index
        self.count = count


class Histograms:
    def __init__(self, bins):
        self.bins = bins
        self.above = [0] * bins
        self.below = [0] * bins
        self.halvings = 0

    def modes(self):
        above_count = max(self.above)
        below_count = max(self.below)
        above = Mode(self.above.index(above_count), above_count)
        below = Mode(self.below.index(below_count), below_count)
        return above, below

    def edge(self, above_hits, below_hits, clear, freeze, halve):
        if clear:
            self.above = [0] * self.bins
            self.below = [0] * self.bins
            self.halvings = 0
            return

        if freeze:
            return

        if halve:
            self.above = [count >> 1 for count in self.above]
            self.below = [count >> 1 for count in self.below]
            self.halvings = (self.halvings + 1) & 0xFFFF

        # Hits of one input cycle
        for index, hits in above_hits.items():
            self.above[index] += hits
            if self.above[index] > COUNT_LIMIT:
                raise OverflowError("above bin %d passed 16 bits" % index)
        for index, hits in below_hits.items():
            self.below[index] += hits
            if self.below[index] > COUNT_LIMIT:
                raise OverflowError("below bin %d passed 16 bits" % index)
