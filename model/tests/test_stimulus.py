# =============================================================================
# test_stimulus.py -- PRBS, noise and runt stimulus
# =============================================================================

from model.stimulus import (NoiseGenerator, cycles_of, insert_runts, prbs7, prbs_samples,
                            pulse, sample_nrz, to_twos_complement)


def longest_run(bits, value):
    longest = 0
    current = 0
    for bit in bits:
        current = current + 1 if bit == value else 0
        longest = max(longest, current)
    return longest


def test_prbs7_period_and_runs():
    bits = prbs7(254)
    assert bits[:127] == bits[127:]
    assert sum(bits[:127]) == 64
    assert longest_run(bits, 1) == 7
    assert longest_run(bits, 0) == 6


def test_noise_is_seeded_with_requested_rms():
    first = NoiseGenerator(11)
    second = NoiseGenerator(11)
    other = NoiseGenerator(12)
    values = [first.gaussian(10) for _ in range(20000)]
    assert values == [second.gaussian(10) for _ in range(20000)]
    assert values != [other.gaussian(10) for _ in range(20000)]

    mean = sum(values) / len(values)
    rms = (sum((value - mean) ** 2 for value in values) / len(values)) ** 0.5
    assert abs(mean) < 0.3
    assert 9.5 < rms < 10.5
    assert max(abs(value) for value in values) <= 35


def test_four_samples_per_ui_without_edges():
    bits = prbs7(40)
    codes = sample_nrz([float(bit) for bit in bits], 1000, 2000, count=4 * 39, edge_ui=0)
    expected = [1000 + 2000 * bit for bit in bits[:39] for _ in range(4)]
    assert codes == expected


def test_edge_ramp_crosses_mid_at_boundary():
    codes = sample_nrz([0.0, 0.0, 1.0, 1.0], 1000, 2000, count=12, edge_ui=1.0)
    assert codes[7] == 1500
    assert codes[8] == 2000
    assert codes[9] == 2500
    assert codes[10] == 3000


def test_runts_alternate_and_reach_height():
    bits = prbs7(400)
    targets, positions = insert_runts(bits, 30, 0.6)
    assert len(positions) >= 8
    for count, position in enumerate(positions):
        assert bits[position] == count % 2
        assert targets[position] == (0.6 if bits[position] == 0 else 0.4)
    codes, centres = prbs_samples(1200, 1000, 2000, runt_spacing=30, runt_height=0.6)
    assert codes[centres[0]] == 2200
    assert codes[centres[1]] == 1800


def test_ten_samples_per_cycle_and_bus_code():
    codes, _ = prbs_samples(100, 1000, 2000, noise_rms=4)
    cycles = cycles_of(codes)
    assert len(cycles) == 10
    assert all(len(cycle) == 10 for cycle in cycles)
    assert to_twos_complement(0) == 0x800
    assert to_twos_complement(2048) == 0
    assert to_twos_complement(4095) == 0x7FF
    assert pulse(1000, 2000, 2, 4) == [1000, 1000, 2000, 2000, 2000, 2000, 1000, 1000, 1000, 1000]
