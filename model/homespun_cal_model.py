import cmath
import math
from dataclasses import dataclass
from numbers import Integral

import numpy

CHIPS = 128
CODES = 32
SUBBANDS = 8
BRANCHES = 64
BEAMS = 8
PORTS = 2
NO_ESTIMATE = -2**31

UNITY_WORD = (16384, 0, 0, 0)
CHIP_AMPLITUDE = 90
NOMINAL_AMPLITUDE = 16384

CORRECTION_BASE = 0x100
NOMINAL_BASE = 0x400
CODE_BASE = 0x800

ANGLES = [round(math.atan(2.0 ** -step) * 2**20 / (2 * math.pi)) for step in range(16)]
HALF_TURN = 1 << 19


def wrap(value, bits):
    half = 1 << (bits - 1)
    return (value + half) % (1 << bits) - half


def wrap16(value):
    return wrap(value, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def as_pairs(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    pairs = []
    for pair in values:
        if len(pair) != 2 or not all(isinstance(part, Integral) and low <= part <= high for part in pair):
            raise ValueError(f"{what} {pair!r} is not a pair of {bits}-bit integers")
        pairs.append((int(pair[0]), int(pair[1])))
    return pairs


# correlation

def correlate(block, codes):
    if len(block) != SUBBANDS * CHIPS:
        raise ValueError(f"a block holds {SUBBANDS * CHIPS} samples, not {len(block)}")
    estimates = []
    for subband in range(SUBBANDS):
        samples = block[subband * CHIPS:(subband + 1) * CHIPS]
        row = []
        for chips in codes:
            total_i = 0
            total_q = 0
            for (sample_i, sample_q), (chip_i, chip_q) in zip(samples, chips, strict=True):
                total_i += sample_i * chip_i + sample_q * chip_q
                total_q += sample_q * chip_i - sample_i * chip_q
            row.append((total_i, total_q))
        estimates.append(row)
    return estimates


# cordic

def cordic_vector(i, q):
    if i < 0:
        x, y, z = -i, -q, HALF_TURN
    else:
        x, y, z = i, q, 0

    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x, y, z = wrap(x, 34), wrap(y, 34), z % (1 << 20)

    return x, ((z + 8) >> 4) % 65536


def cordic_rotate(g, angle16):
    # angle16 is the rotation itself, so the solver passes -theta_fit
    a = angle16 % 65536
    if (a >> 15) & 1 == (a >> 14) & 1:
        x, z = g, wrap(16 * a, 20)
    else:
        x, z = -g, wrap(16 * ((a + 32768) % 65536), 20)
    y = 0

    for step, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        x, y, z = wrap(x, 34), wrap(y, 34), wrap(z, 20)

    return x, y


# fit and solve

def fit(thetas):
    unwrapped = [wrap16(thetas[0])]
    for previous, theta in zip(thetas, thetas[1:]):
        unwrapped.append(unwrapped[-1] + wrap16(theta - previous))

    s0 = sum(unwrapped)
    s1 = sum((2 * subband - 7) * phi for subband, phi in enumerate(unwrapped))
    return (s0 >> 3) % 65536, sat16((780 * s1 + 32768) >> 16)


def solve_branch(estimates8, old_word, solved_before, target, min_mag, smooth):
    # register widths: TARGET and MIN_MAG 32 bits, SMOOTH[2:0]
    target &= 0xFFFFFFFF
    min_mag &= 0xFFFFFFFF
    k = smooth & 7

    if any(NO_ESTIMATE in estimate for estimate in estimates8):
        return None
    magnitudes, thetas = zip(*(cordic_vector(i, q) for i, q in estimates8))
    mean = sum(magnitudes) >> 3
    if mean == 0 or mean < min_mag:
        return None

    theta_fit, tau_fit = fit(thetas)
    g = min(32767, (target << 14) // mean)
    x, y = cordic_rotate(g, -theta_fit)
    fit_i, fit_q = sat16(x), sat16(y)
    if k == 0 or not solved_before:
        return fit_i, fit_q, theta_fit, tau_fit

    # smoothing
    factor_i, factor_q, theta, tau = old_word
    return (
        factor_i + ((fit_i - factor_i) >> k),
        factor_q + ((fit_q - factor_q) >> k),
        (theta + (wrap16(theta_fit - theta) >> k)) % 65536,
        tau + ((tau_fit - tau) >> k),
    )


# renormalization

def renorm_beam(nominal64, factors64):
    products = []
    for (weight_i, weight_q), (factor_i, factor_q) in zip(nominal64, factors64, strict=True):
        products.append((
            (weight_i * factor_i - weight_q * factor_q) >> 14,
            (weight_i * factor_q + weight_q * factor_i) >> 14,
        ))

    # the peak lands within one of 32,767 only for P up to 98,304, and within two above
    peak = max(max(abs(p_i), abs(p_q)) for p_i, p_q in products)
    scale = 0 if peak == 0 else min(2**24 - 1, (32767 << 16) // peak)
    return [
        (sat16((p_i * scale + 32768) >> 16), sat16((p_q * scale + 32768) >> 16))
        for p_i, p_q in products
    ]


# calibrator state

@dataclass
class PassResult:
    weights: list
    skip_count: int
    estimates: list
    corrections: list
    clipped: list


class Calibrator:
    def __init__(self, lanes=4, clip=False):
        if not 2 <= lanes <= 6:
            raise ValueError(f"LANES must be 2 to 6, not {lanes}")
        self.lanes = lanes
        self.clip = clip
        # code and nominal memories have no reset, zero stands for unknown
        self.codes = [[(0, 0)] * CHIPS for _ in range(CODES)]
        self.nominal = [(0, 0)] * (BEAMS * BRANCHES)
        self.reset()

    def reset(self):
        self.estimates = [(NO_ESTIMATE, NO_ESTIMATE)] * (BRANCHES * SUBBANDS)
        self.corrections = [UNITY_WORD] * BRANCHES
        self.solved = [False] * BRANCHES
        self.pass_count = 0

    def load_codes(self, codes):
        if len(codes) != CODES or any(len(chips) != CHIPS for chips in codes):
            raise ValueError(f"codes must be {CODES} lists of {CHIPS} chips")
        self.codes = [as_pairs(chips, 8, "chip") for chips in codes]

    def load_nominal(self, weights):
        if len(weights) != BEAMS * BRANCHES:
            raise ValueError(f"nominal holds {BEAMS * BRANCHES} weights, not {len(weights)}")
        self.nominal = as_pairs(weights, 16, "weight")

    def run_pass(self, block0, block1, target, min_mag, smooth):
        clipped = [[False] * SUBBANDS for _ in range(PORTS)]

        # capture and correlation
        for port, block in enumerate((block0, block1)):
            block = as_pairs(block, 16, "sample")
            if self.clip:
                for subband in range(SUBBANDS):
                    samples = block[subband * CHIPS:(subband + 1) * CHIPS]
                    clipped[port][subband] = any(
                        part in (32767, -32768) for sample in samples for part in sample
                    )
            estimates = correlate(block, self.codes)
            for subband in range(SUBBANDS):
                if clipped[port][subband]:
                    continue
                for code in range(CODES):
                    branch = CODES * port + code
                    self.estimates[branch * SUBBANDS + subband] = estimates[subband][code]

        # solve
        skip_count = 0
        for branch in range(BRANCHES):
            word = solve_branch(
                self.estimates[branch * SUBBANDS:(branch + 1) * SUBBANDS],
                self.corrections[branch], self.solved[branch], target, min_mag, smooth,
            )
            if word is None:
                skip_count += 1
            else:
                self.corrections[branch] = word
                self.solved[branch] = True

        # weights
        factors = [word[:2] for word in self.corrections]
        weights = []
        for beam in range(BEAMS):
            weights += renorm_beam(self.nominal[beam * BRANCHES:(beam + 1) * BRANCHES], factors)

        self.pass_count = (self.pass_count + 1) % 65536
        return PassResult(weights, skip_count, list(self.estimates), list(self.corrections), clipped)


# register images

def pack16(high, low):
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def code_words(codes):
    words = {}
    for code, chips in enumerate(codes):
        halves = [(chip_i & 0xFF) << 8 | (chip_q & 0xFF) for chip_i, chip_q in chips]
        for pair in range(CHIPS // 2):
            words[CODE_BASE + 64 * code + pair] = pack16(halves[2 * pair + 1], halves[2 * pair])
    return words


def nominal_words(weights):
    return {NOMINAL_BASE + index: pack16(*weight) for index, weight in enumerate(weights)}


def correction_words(corrections):
    words = {}
    for branch, (factor_i, factor_q, theta, tau) in enumerate(corrections):
        words[CORRECTION_BASE + 2 * branch] = pack16(factor_i, factor_q)
        words[CORRECTION_BASE + 2 * branch + 1] = pack16(theta, tau)
    return words


# signal synthesis

def hadamard(size):
    rows = [[1]]
    while len(rows) < size:
        rows = [row + row for row in rows] + [row + [-part for part in row] for row in rows]
    return rows


def make_codes(seed):
    random = numpy.random.RandomState(seed)
    walsh = hadamard(CHIPS)
    rows = random.permutation(CHIPS)[:CODES]
    scramble_i = random.choice((-1, 1), CHIPS)
    scramble_q = random.choice((-1, 1), CHIPS)
    return [
        [
            (CHIP_AMPLITUDE * walsh[row][chip] * int(scramble_i[chip]),
             CHIP_AMPLITUDE * walsh[row][chip] * int(scramble_q[chip]))
            for chip in range(CHIPS)
        ]
        for row in rows
    ]


def make_channels(seed, gain_db_spread, phase_deg, delay_per_subband_deg):
    random = numpy.random.RandomState(seed)
    channels = []
    for port in range(PORTS):
        port_channels = []
        for code in range(CODES):
            gain = 10 ** (random.uniform(-0.5, 0.5) * gain_db_spread / 20)
            phase = math.radians(random.uniform(-phase_deg, phase_deg))
            delay = math.radians(random.uniform(-delay_per_subband_deg, delay_per_subband_deg))
            port_channels.append([
                gain * cmath.exp(1j * (phase + delay * (subband - 3.5)))
                for subband in range(SUBBANDS)
            ])
        channels.append(port_channels)
    return channels


def make_block(codes, channels_of_port, noise_rms, seed, amplitude=1.0):
    random = numpy.random.RandomState(seed)
    noise = random.standard_normal((SUBBANDS, CHIPS, 2)) * noise_rms
    chips = [[complex(*chip) for chip in code] for code in codes]
    block = []
    for subband in range(SUBBANDS):
        gains = [amplitude * channels_of_port[code][subband] for code in range(CODES)]
        for chip in range(CHIPS):
            # summed in plain floats, so every machine rounds alike
            value = sum(gain * code[chip] for gain, code in zip(gains, chips))
            sample_i = round(value.real + float(noise[subband, chip, 0]))
            sample_q = round(value.imag + float(noise[subband, chip, 1]))
            block.append((sat16(sample_i), sat16(sample_q)))
    return block


def make_nominal(seed):
    random = numpy.random.RandomState(seed)
    weights = []
    for beam in range(BEAMS):
        azimuth = math.radians(random.uniform(-50, 50))
        elevation = math.radians(random.uniform(-10, 10))
        u = math.sin(azimuth) * math.cos(elevation)
        v = math.sin(elevation)
        for branch in range(BRANCHES):
            column, row = branch % 8, branch // 8
            phase = math.pi * (column * u + row * v)
            weights.append((round(NOMINAL_AMPLITUDE * math.cos(phase)),
                            round(NOMINAL_AMPLITUDE * math.sin(phase))))
    return weights
