import cmath
import math
import random

import pytest

import homespun_cal_model as model
from homespun_cal_model import NO_ESTIMATE

GAIN = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(16))
UNIT_CORRELATION = model.CHIPS * 2 * model.CHIP_AMPLITUDE**2


def to_units(degrees):
    return round(degrees * 65536 / 360)


def to_degrees(units):
    return model.wrap16(units) * 360 / 65536


def branch_estimates(magnitude, offset_deg, delay_deg=0.0):
    estimates = []
    for subband in range(model.SUBBANDS):
        angle = math.radians(offset_deg + delay_deg * (subband - 3.5))
        estimates.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    return estimates


def factor_of(word):
    return complex(word[0], word[1]) / 16384


# cordic

def test_angle_table_matches_plan():
    plan_table = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                  652, 326, 163, 81, 41, 20, 10, 5]
    assert model.ANGLES == plan_table


def test_cordic_vector_against_math():
    # magnitude within 8 LSB after the gain, phase within 2 units of 2^-16 turn
    generator = random.Random(11)
    points = [(2**30, 0), (-2**30, 0), (0, 2**30), (0, -2**30), (-2**30, -1), (-2**30, 1)]
    for _ in range(3000):
        radius = 2 ** generator.uniform(14, 30)
        angle = generator.uniform(-math.pi, math.pi)
        points.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))

    for i, q in points:
        magnitude, theta = model.cordic_vector(i, q)
        assert abs(magnitude / GAIN - math.hypot(i, q)) <= 8, (i, q)
        expected = round(math.atan2(q, i) * 65536 / (2 * math.pi))
        assert abs(model.wrap16(theta - expected)) <= 2, (i, q)
        assert 0 <= theta < 65536


def test_cordic_rotate_against_math():
    # truncating shifts leave up to 12 LSB whatever the gain
    for g in (1000, 10000, 32767):
        for angle in range(0, 65536, 97):
            x, y = model.cordic_rotate(g, angle)
            expected = g * GAIN * cmath.exp(2j * math.pi * angle / 65536)
            assert abs(complex(x, y) - expected) <= 12, (g, angle)


# fit

@pytest.mark.parametrize("offset_deg", [0.0, 37.5, 100.0, 179.9, -170.0])
@pytest.mark.parametrize("delay_deg", [0.0, 12.0, -40.0, 150.0])
def test_fit_recovers_offset_and_delay(offset_deg, delay_deg):
    offset = offset_deg * 65536 / 360
    delay = delay_deg * 65536 / 360
    thetas = [round(offset + delay * (subband - 3.5)) % 65536 for subband in range(model.SUBBANDS)]

    theta_fit, tau_fit = model.fit(thetas)
    assert abs(model.wrap16(theta_fit - round(offset))) <= 1
    assert abs(tau_fit - delay) <= 1 + abs(delay) / 2000


# solve

def test_gain_of_cordic_cancels():
    for magnitude in (2**14, 3_000_000, UNIT_CORRELATION * 8, 2**30):
        for offset_deg in (-135.0, -10.0, 0.0, 60.0, 179.0):
            word = model.solve_branch(branch_estimates(magnitude, offset_deg), model.UNITY_WORD,
                                      False, magnitude, 0, 0)
            assert abs(abs(complex(word[0], word[1])) - 16384) <= 16, (magnitude, offset_deg)
            assert abs(math.degrees(cmath.phase(factor_of(word))) + offset_deg) < 0.05


def test_half_gain_for_double_magnitude():
    word = model.solve_branch(branch_estimates(4_000_000, 20.0), model.UNITY_WORD, False, 2_000_000, 0, 0)
    assert abs(abs(complex(word[0], word[1])) - 8192) <= 8


def test_no_estimate_skips():
    good = branch_estimates(UNIT_CORRELATION, 30.0)
    assert model.solve_branch(good, model.UNITY_WORD, False, UNIT_CORRELATION, 0, 0) is not None
    for subband in (0, 7):
        for hole in ((NO_ESTIMATE, NO_ESTIMATE), (NO_ESTIMATE, 5), (5, NO_ESTIMATE)):
            estimates = list(good)
            estimates[subband] = hole
            assert model.solve_branch(estimates, model.UNITY_WORD, True, UNIT_CORRELATION, 0, 2) is None


def test_minimum_magnitude_skips():
    estimates = branch_estimates(UNIT_CORRELATION, -75.0)
    mean = sum(model.cordic_vector(i, q)[0] for i, q in estimates) >> 3
    assert model.solve_branch(estimates, model.UNITY_WORD, False, 10**6, mean, 0) is not None
    assert model.solve_branch(estimates, model.UNITY_WORD, False, 10**6, mean + 1, 0) is None
    assert model.solve_branch([(0, 0)] * 8, model.UNITY_WORD, False, 10**6, 0, 0) is None


@pytest.mark.parametrize("centre_deg", [180.0, 0.0])
def test_smoothing_crosses_the_short_way(centre_deg):
    word = model.UNITY_WORD
    solved = False
    for step in range(-8, 9):
        channel_deg = centre_deg + 5.0 * step
        estimates = branch_estimates(UNIT_CORRELATION, channel_deg, 3.0)
        word = model.solve_branch(estimates, word, solved, UNIT_CORRELATION, 0, 2)
        solved = True

        assert abs(to_degrees(word[2] - to_units(centre_deg))) <= 45, (step, word)
        factor = factor_of(word)
        assert abs(factor) > 0.9
        assert abs(math.remainder(math.degrees(cmath.phase(factor)) + to_degrees(word[2]), 360)) < 5


def test_first_solve_after_reset_is_not_smoothed():
    estimates = branch_estimates(UNIT_CORRELATION, 120.0, 8.0)
    direct = model.solve_branch(estimates, model.UNITY_WORD, False, UNIT_CORRELATION, 0, 0)
    first = model.solve_branch(estimates, model.UNITY_WORD, False, UNIT_CORRELATION, 0, 5)
    later = model.solve_branch(estimates, model.UNITY_WORD, True, UNIT_CORRELATION, 0, 5)
    assert first == direct
    assert later != direct


# renormalization

def test_renormalized_peak_is_full_scale():
    generator = random.Random(5)
    nominal = model.make_nominal(3)
    for beam in range(model.BEAMS):
        factors = []
        for _ in range(model.BRANCHES):
            factor = 16384 * generator.uniform(0.5, 1.9) * cmath.exp(1j * generator.uniform(-math.pi, math.pi))
            factors.append((model.sat16(round(factor.real)), model.sat16(round(factor.imag))))
        weights = model.renorm_beam(nominal[beam * 64:(beam + 1) * 64], factors)
        assert 32766 <= max(max(abs(i), abs(q)) for i, q in weights) <= 32767

        products = [complex(*weight) * complex(*factor) for weight, factor in zip(nominal[beam * 64:], factors)]
        ratios = [complex(*weight) / product for weight, product in zip(weights, products)
                  if abs(product) > 2**26]
        assert max(abs(ratio - ratios[0]) for ratio in ratios) < 2e-3 * abs(ratios[0])


def test_renormalized_peak_of_a_large_beam():
    # beyond P = 98,304 the rounding can leave the peak two below full scale
    weights = model.renorm_beam([(32767, 32767)] * 64, [(24806, -24806)] * 64)
    assert weights[0] == (32765, 0)


def test_renormalized_zero_beam():
    assert model.renorm_beam([(0, 0)] * 64, [(16384, 0)] * 64) == [(0, 0)] * 64


# calibrator

def synthesized_setup(seed, clip=False):
    codes = model.make_codes(seed)
    channels = model.make_channels(seed + 1, 6.0, 180.0, 10.0)
    calibrator = model.Calibrator(lanes=4, clip=clip)
    calibrator.load_codes(codes)
    calibrator.load_nominal(model.make_nominal(seed + 2))
    return calibrator, codes, channels


def centre_channel(channels, branch):
    values = channels[branch // model.CODES][branch % model.CODES]
    magnitude = sum(abs(value) for value in values) / len(values)
    phase = sum(cmath.phase(values[subband] / values[0]) for subband in range(8)) / 8
    return magnitude * cmath.exp(1j * (cmath.phase(values[0]) + phase))


def test_codes_are_orthogonal():
    codes = model.make_codes(4)
    for first in range(model.CODES):
        for second in range(model.CODES):
            total = sum(complex(*a) * complex(*b).conjugate() for a, b in zip(codes[first], codes[second]))
            assert total == (UNIT_CORRELATION if first == second else 0)
    assert all(-128 <= part <= 127 for code in codes for chip in code for part in chip)


def test_run_pass_undoes_the_channels():
    calibrator, codes, channels = synthesized_setup(20)
    amplitude = 8.0
    blocks = [model.make_block(codes, channels[port], 4.0, 30 + port, amplitude) for port in range(2)]
    result = calibrator.run_pass(*blocks, round(amplitude * UNIT_CORRELATION), 1000, 0)
    assert result.skip_count == 0
    assert calibrator.solved == [True] * 64

    for beam in range(model.BEAMS):
        ratios = []
        for branch in range(model.BRANCHES):
            index = beam * model.BRANCHES + branch
            sent = complex(*result.weights[index]) * centre_channel(channels, branch)
            ratios.append(sent / complex(*calibrator.nominal[index]))
        reference = sorted(abs(ratio) for ratio in ratios)[32]
        for ratio in ratios:
            assert abs(math.degrees(cmath.phase(ratio))) < 0.2
            assert abs(20 * math.log10(abs(ratio) / reference)) < 0.02


def test_reset_keeps_codes_and_nominal():
    calibrator, codes, channels = synthesized_setup(40)
    blocks = [model.make_block(codes, channels[port], 4.0, 50 + port, 8.0) for port in range(2)]
    calibrator.run_pass(*blocks, 8 * UNIT_CORRELATION, 0, 3)
    nominal = list(calibrator.nominal)
    calibrator.reset()
    assert calibrator.estimates == [(NO_ESTIMATE, NO_ESTIMATE)] * 512
    assert calibrator.corrections == [(16384, 0, 0, 0)] * 64
    assert calibrator.solved == [False] * 64
    assert calibrator.codes == codes and calibrator.nominal == nominal


def test_clipped_subband_keeps_old_estimates():
    calibrator, codes, channels = synthesized_setup(60, clip=True)
    clean = [model.make_block(codes, channels[port], 4.0, 70 + port, 8.0) for port in range(2)]
    clipped_block = list(clean[1])
    clipped_block[2 * 128 + 17] = (1000, -32768)
    target = 8 * UNIT_CORRELATION

    first = calibrator.run_pass(clean[0], clipped_block, target, 0, 2)
    assert first.clipped == [[False] * 8, [False, False, True] + [False] * 5]
    assert first.skip_count == 32
    assert first.corrections[32:] == [model.UNITY_WORD] * 32
    assert all(first.estimates[branch * 8 + 2] == (NO_ESTIMATE, NO_ESTIMATE) for branch in range(32, 64))

    second = calibrator.run_pass(*clean, target, 0, 2)
    assert second.skip_count == 0
    third = calibrator.run_pass(clean[0], clipped_block, target, 0, 2)
    assert third.skip_count == 0
    for branch in range(32, 64):
        assert third.estimates[branch * 8 + 2] == second.estimates[branch * 8 + 2]

    base = model.Calibrator(clip=False)
    base.load_codes(codes)
    assert base.run_pass(clean[0], clipped_block, target, 0, 2).skip_count == 0


# register images

def test_register_words():
    codes = [[(0, 0)] * 128 for _ in range(32)]
    codes[1][2] = (-1, 5)
    codes[1][3] = (127, -128)
    words = model.code_words(codes)
    assert len(words) == 32 * 64 and min(words) == 0x800 and max(words) == 0xFFF
    assert words[0x800 + 64 + 1] == 0x7F80FF05

    weights = [(0, 0)] * 512
    weights[3 * 64 + 9] = (-2, 32767)
    assert model.nominal_words(weights)[0x400 + 3 * 64 + 9] == 0xFFFE7FFF

    corrections = [model.UNITY_WORD] * 64
    corrections[5] = (-16384, 200, 49152, -3)
    words = model.correction_words(corrections)
    assert words[0x100] == 0x40000000 and words[0x101] == 0
    assert words[0x10A] == 0xC00000C8 and words[0x10B] == 0xC000FFFD
