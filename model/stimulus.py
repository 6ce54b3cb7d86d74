# =============================================================================
# stimulus.py -- PRBS7 NRZ sample streams with noise and runts
# =============================================================================

from fractions import Fraction

CODE_MAX = 4095

# Standard deviation of a sum of four uniform 16-bit values
SUM_DEVIATION = 65536 / 3 ** 0.5


class NoiseGenerator:
    """Seeded xorshift32 source of Gaussian-like integer noise."""

    def __init__(self, seed=1):
        self.state = (seed & 0xFFFFFFFF) or 0x2545F491

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def gaussian(self, rms):
        if rms == 0:
            return 0
        total = 0
        for _ in range(4):
            total += self.next() >> 16
        return round(rms * (total - 2 * 65535) / SUM_DEVIATION)


def prbs7(count, seed=0x7F):
    state = (seed & 0x7F) or 0x7F
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def insert_runts(bits, spacing, height):
    """Turn one UI inside a run of three like bits into a runt every `spacing` UI.

    A runt from a 0 run rises to `height` of the swing, one from a 1 run falls
    to 1 - `height`, and the two kinds alternate. Returns the UI targets and
    the runt positions.
    """
    targets = [float(bit) for bit in bits]
    positions = []
    allowed = spacing
    polarity = 0
    for index in range(1, len(bits) - 1):
        if index < allowed or bits[index] != polarity:
            continue
        if bits[index - 1] == bits[index] == bits[index + 1]:
            targets[index] = height if polarity == 0 else 1.0 - height
            positions.append(index)
            allowed = index + spacing
            polarity = 1 - polarity
    return targets, positions


def sample_nrz(targets, base, swing, count=None, samples_per_ui=4, edge_ui=0.3,
               noise_rms=0, seed=1, phase=0):
    """Sample a waveform of UI targets (0 is base, 1 is base + swing).

    Edges are linear ramps of `edge_ui` centred on the UI boundary. Sample k
    lies at phase + k / samples_per_ui UI, with exact rational timing.
    """
    rate = Fraction(samples_per_ui).limit_denominator(1000)
    start = Fraction(phase).limit_denominator(1000000)
    denominator = rate.numerator * start.denominator
    step = rate.denominator * start.denominator
    origin = start.numerator * rate.numerator
    if count is None:
        count = int((len(targets) - 1 - start) * rate)

    noise = NoiseGenerator(seed)
    half = edge_ui / 2
    last = len(targets) - 1
    codes = []
    for sample in range(count):
        numerator = origin + sample * step
        index = min(numerator // denominator, last)
        offset = (numerator - index * denominator) / denominator
        level = targets[index]
        if edge_ui > 0:
            if offset < half and index > 0:
                previous = targets[index - 1]
                level = previous + (level - previous) * (0.5 + offset / edge_ui)
            elif offset >= 1 - half and index < last:
                following = targets[index + 1]
                level = level + (following - level) * ((offset - 1) / edge_ui + 0.5)
        code = round(base + swing * level) + noise.gaussian(noise_rms)
        codes.append(min(max(code, 0), CODE_MAX))
    return codes


def prbs_samples(count, base, swing, noise_rms=0, seed=1, samples_per_ui=4, edge_ui=0.3,
                 runt_spacing=0, runt_height=0.6, phase=0, prbs_seed=0x7F):
    """PRBS7 NRZ samples, with runts every `runt_spacing` UI when it is not 0.

    Returns the codes and the sample index at the centre of each runt.
    """
    units = int(count / samples_per_ui) + 3
    bits = prbs7(units, prbs_seed)
    if runt_spacing:
        targets, positions = insert_runts(bits, runt_spacing, runt_height)
    else:
        targets, positions = [float(bit) for bit in bits], []
    codes = sample_nrz(targets, base, swing, count, samples_per_ui, edge_ui, noise_rms, seed, phase)
    centres = [int((position + 0.5 - phase) * samples_per_ui) for position in positions]
    return codes, [centre for centre in centres if centre < count]


def cycles_of(codes, lanes=10):
    return [codes[index:index + lanes] for index in range(0, len(codes), lanes)]


def to_twos_complement(code):
    return (code & 0xFFF) ^ 0x800


def pulse(base, peak, start, width, length=10):
    """`length` samples at `base` with `width` samples at `peak` from `start`."""
    codes = [base] * length
    for index in range(start, start + width):
        codes[index] = peak
    return codes
