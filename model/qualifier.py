# =============================================================================
# qualifier.py -- unit-interval limits and event tests
# =============================================================================

from .classifier import NONE


def minimum_samples(limit_ui, unit_interval):
    if limit_ui == 0:
        return None
    return -(-((2 * limit_ui - 1) * unit_interval) // 512)


def maximum_samples(limit_ui, unit_interval):
    if limit_ui == 0:
        return None
    return -(-((2 * limit_ui + 1) * unit_interval) // 512) - 1


class Limits:
    __slots__ = ("width_minimum", "width_maximum", "run_minimum", "run_maximum")

    def __init__(self, unit_interval, width_limit, run_limit):
        self.width_minimum = minimum_samples(width_limit & 0xFF, unit_interval)
        self.width_maximum = maximum_samples(width_limit >> 8, unit_interval)
        self.run_minimum   = minimum_samples(run_limit & 0xFF, unit_interval)
        self.run_maximum   = maximum_samples(run_limit >> 8, unit_interval)


def within(samples, minimum, maximum):
    if minimum is not None and samples < minimum:
        return False
    if maximum is not None and samples > maximum:
        return False
    return True


def qualifies(mark, qualify, limits):
    if mark.type == NONE:
        return False

    bit = 1 << (mark.type - 1)
    if not qualify & bit:
        return False
    if qualify & (bit << 8) and not within(mark.width, limits.width_minimum, limits.width_maximum):
        return False
    if qualify & (bit << 16) and not within(mark.preceding_run, limits.run_minimum, limits.run_maximum):
        return False
    return True
