#!/usr/bin/env python3
# =============================================================================
# estimator.py : bit-exact model of the shared estimator
# =============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import partition

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

WINDOW_SAMPLES       = 128
CORR_LENGTHS         = tuple(range(6, 20, 2))

PHASE_BITS           = 20
CORDIC_ITERATIONS    = 19
RECIPROCAL_SHIFT     = 16

SINE_INDEX_BITS      = 10
SINE_AMPLITUDE       = 2047
SINE_SHIFT           = 11

POWER_FRACTION       = 7
POWER_FLOOR          = 8 << POWER_FRACTION
MU_FRACTION          = 7
STEP_INDEX_BITS      = 6
STEP_TABLE_FRACTION  = 15
STEP_BITS            = 16
STEP_FRACTION        = 16

WEIGHT_BITS          = 22
WEIGHT_FRACTION      = 18
PRODUCT_FRACTION     = 13
ERROR_BITS           = 10
ERROR_FRACTION       = 2
TARGET_AMPLITUDE     = 64
OUTPUT_BITS          = 16
OUTPUT_FRACTION      = 13
RESIDUAL_BITS        = 24

DEFAULT_MU0          = 0x40
DEFAULT_LAMBDA_SHIFT = 3

# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    """Arithmetic right shift with the half added first (round half up)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value

# -----------------------------------------------------------------------------
# Constant tables
# -----------------------------------------------------------------------------


def sine_table():
    """SIN[k] = round(2047 sin(2 pi k / 1024)), k = 0..1023."""
    size = 1 << SINE_INDEX_BITS
    return tuple(int(round(SINE_AMPLITUDE * math.sin(2 * math.pi * k / size))) for k in range(size))


def cosine(index, table):
    return table[(index + (1 << (SINE_INDEX_BITS - 2))) % (1 << SINE_INDEX_BITS)]


def angle_table():
    """round(atan(2^-i) / (2 pi) * 2^20) for the CORDIC iterations."""
    scale = (1 << PHASE_BITS) / (2 * math.pi)
    return tuple(int(round(math.atan(2.0 ** -i) * scale)) for i in range(CORDIC_ITERATIONS))


def step_table():
    """RT[j] = round(2^22 / (2j + 129)), the reciprocal of 1 + (j + 0.5) / 64 in U1.15."""
    size = 1 << STEP_INDEX_BITS
    scale = 1 << (STEP_TABLE_FRACTION + STEP_INDEX_BITS + 1)
    return tuple(int(round(scale / (2 * j + 2 * size + 1))) for j in range(size))


def reciprocal(corr_len):
    """round(2^16 / CORR_LEN), exact for 16 and never a tie for even 6..18."""
    return ((1 << RECIPROCAL_SHIFT) + corr_len // 2) // corr_len


SINE  = sine_table()
ANGLE = angle_table()
STEP  = step_table()

# -----------------------------------------------------------------------------
# Preamble
# -----------------------------------------------------------------------------


def preamble(corr_len):
    return list(partition.PREAMBLE_X[corr_len]), list(partition.PREAMBLE_Y[corr_len])

# -----------------------------------------------------------------------------
# Frequency offset
# -----------------------------------------------------------------------------


def window_sample(samples, index):
    return samples[index % WINDOW_SAMPLES]


def autocorrelation(samples, peak, corr_len):
    """Lag-CORR_LEN sum of r(i) conj(r(i - L)) over both polarizations, and the power sum."""
    acc_re = 0
    acc_im = 0
    power = 0
    for pair in range(corr_len):
        older = window_sample(samples, peak - 2 * corr_len + 1 + pair)
        newer = window_sample(samples, peak - corr_len + 1 + pair)
        for pol in (0, 2):
            a_re, a_im = older[pol], older[pol + 1]
            b_re, b_im = newer[pol], newer[pol + 1]
            acc_re += b_re * a_re + b_im * a_im
            acc_im += b_im * a_re - b_re * a_im
            power += a_re * a_re + a_im * a_im + b_re * b_re + b_im * b_im
    return acc_re, acc_im, power


def cordic_angle(x, y):
    """Angle of x + jy in units of 2^-20 turn, by CORDIC vectoring."""
    quarter = 1 << (PHASE_BITS - 2)
    if x >= 0:
        z = 0
    elif y >= 0:
        x, y, z = y, -x, quarter
    else:
        x, y, z = -y, x, -quarter
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE[i]
    return z


def phase_increment(angle, corr_len):
    return round_shift(angle * reciprocal(corr_len), RECIPROCAL_SHIFT)


def preamble_power(power, corr_len):
    """Mean |x|^2 per sample (both polarizations) in U17.7."""
    return round_shift(power * reciprocal(corr_len), RECIPROCAL_SHIFT + 1 - POWER_FRACTION)

# -----------------------------------------------------------------------------
# Front end of one training symbol
# -----------------------------------------------------------------------------


def training_samples(samples, peak, corr_len):
    return [window_sample(samples, peak - 2 * (corr_len - 1 - m)) for m in range(corr_len)]


def derotate(sample, phase):
    index = wrap(round_shift(phase, PHASE_BITS - SINE_INDEX_BITS), SINE_INDEX_BITS)
    c = cosine(index, SINE)
    s = SINE[index]
    out = []
    for pol in (0, 2):
        re, im = sample[pol], sample[pol + 1]
        out.append(complex(round_shift(re * c - im * s, SINE_SHIFT),
                           round_shift(re * s + im * c, SINE_SHIFT)))
    return out


def sample_power(vector):
    return sum(int(v.real) ** 2 + int(v.imag) ** 2 for v in vector)


def power_update(previous, energy, shift):
    return previous - (previous >> shift) + ((energy << POWER_FRACTION) >> shift)


def step_scale(power, mu0):
    """mu0 * RT[j] and the right shift that turns mu * x into units of 2^-16."""
    power = max(power, POWER_FLOOR)
    lead = power.bit_length() - 1
    index = (power >> (lead - STEP_INDEX_BITS)) & ((1 << STEP_INDEX_BITS) - 1)
    shift = lead + STEP_TABLE_FRACTION + MU_FRACTION - POWER_FRACTION - STEP_FRACTION
    return mu0 * STEP[index], shift


def scaled_sample(vector, mantissa, shift):
    out = []
    for v in vector:
        re = saturate(round_shift(mantissa * int(v.real), shift), STEP_BITS)
        im = saturate(round_shift(mantissa * -int(v.imag), shift), STEP_BITS)
        out.append(complex(re, im))
    return out


def front_end(symbols, increment, start_power, mu0, lambda_shift):
    """Derotated samples x(m), their mu(m) conj(x(m)), and P(m), for one pass."""
    out = []
    phase = 0
    power = start_power
    for sample in symbols:
        vector = derotate(sample, phase)
        power = power_update(power, sample_power(vector), lambda_shift)
        mantissa, shift = step_scale(power, mu0)
        out.append((vector, scaled_sample(vector, mantissa, shift), power))
        phase = wrap(phase - 2 * increment, PHASE_BITS)
    return out

# -----------------------------------------------------------------------------
# NLMS
# -----------------------------------------------------------------------------


def lane_error(weights, vector, target):
    """Error d - W x of one row, in 2 fractional bits, saturated to 10 bits.

    The output product takes W floored to 13 fractional bits.
    """
    y_re = 0
    y_im = 0
    drop = WEIGHT_FRACTION - PRODUCT_FRACTION
    for (w_re, w_im), v in zip(weights, vector):
        x_re, x_im = int(v.real), int(v.imag)
        w_re >>= drop
        w_im >>= drop
        y_re += w_re * x_re - w_im * x_im
        y_im += w_re * x_im + w_im * x_re
    d = target * TARGET_AMPLITUDE << PRODUCT_FRACTION
    shift = PRODUCT_FRACTION - ERROR_FRACTION
    return (saturate(round_shift(d - y_re, shift), ERROR_BITS),
            saturate(round_shift(d - y_im, shift), ERROR_BITS))


def lane_update(weights, error, scaled):
    e_re, e_im = error
    out = []
    for (w_re, w_im), v in zip(weights, scaled):
        v_re, v_im = int(v.real), int(v.imag)
        out.append((saturate(w_re + e_re * v_re - e_im * v_im, WEIGHT_BITS),
                    saturate(w_im + e_re * v_im + e_im * v_re, WEIGHT_BITS)))
    return out


def train(pass_data, preamble_x, preamble_y, passes=2):
    """Two NLMS lanes over the training symbols. Returns W, the residual and the error trace."""
    weights = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
    residual = 0
    trace = []
    for pass_index in range(passes):
        for m, (vector, scaled, _) in enumerate(pass_data):
            for row, table in enumerate((preamble_x, preamble_y)):
                error = lane_error(weights[row], vector, table[m])
                weights[row] = lane_update(weights[row], error, scaled)
                if pass_index == passes - 1:
                    residual += error[0] ** 2 + error[1] ** 2
                trace.append((pass_index, m, row, error))
    return weights, min(residual, (1 << RESIDUAL_BITS) - 1), trace


def output_weight(value):
    return saturate(round_shift(value, WEIGHT_FRACTION - OUTPUT_FRACTION), OUTPUT_BITS)

# -----------------------------------------------------------------------------
# Estimate word
# -----------------------------------------------------------------------------

FIELDS = (
    # name         low  bits
    ("weights",      0, 128),
    ("increment",  128,  24),
    ("power",      152,  24),
    ("residual",   176,  24),
    ("tag",        200,  16),
    ("index",      216,   6),
    ("fresh",      222,   1),
    ("detected",   223,   1),
    ("peak",       224,   7),
)


def pack_word(fields):
    word = 0
    for name, low, bits in FIELDS:
        word |= wrap(fields.get(name, 0), bits) << low
    return word


def unpack_word(word):
    fields = {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in FIELDS}
    fields["increment"] = signed(fields["increment"], 24)
    fields["matrix"] = [signed(word >> (16 * k), 16) for k in range(8)]
    return fields


def estimate(samples, detected, peak, tag, index, mu0=DEFAULT_MU0,
             lambda_shift=DEFAULT_LAMBDA_SHIFT, corr_len=16, fresh=True, detail=False):
    """Estimate word of one subcarrier from the 128 window samples (XI, XQ, YI, YQ)."""
    fields = {"index": index, "fresh": int(fresh)}
    if not fresh:
        return (pack_word(fields), None) if detail else pack_word(fields)
    fields.update(tag=tag, detected=int(detected), peak=peak)
    if not detected:
        return (pack_word(fields), None) if detail else pack_word(fields)

    acc_re, acc_im, power_sum = autocorrelation(samples, peak, corr_len)
    angle = cordic_angle(acc_re, acc_im)
    increment = phase_increment(angle, corr_len)
    start_power = preamble_power(power_sum, corr_len)

    symbols = training_samples(samples, peak, corr_len)
    pass_data = front_end(symbols, increment, start_power, mu0, lambda_shift)
    preamble_x, preamble_y = preamble(corr_len)
    weights, residual, trace = train(pass_data, preamble_x, preamble_y)

    packed = 0
    for k, value in enumerate(v for row in weights for pair in row for v in pair):
        packed |= wrap(output_weight(value), OUTPUT_BITS) << (OUTPUT_BITS * k)
    fields.update(weights=packed, increment=increment, power=pass_data[-1][2], residual=residual)
    word = pack_word(fields)
    if not detail:
        return word
    return word, {"autocorrelation": (acc_re, acc_im), "power_sum": power_sum, "angle": angle,
                  "increment": increment, "start_power": start_power, "pass": pass_data,
                  "weights": weights, "residual": residual, "trace": trace}

# -----------------------------------------------------------------------------
# Test bursts
# -----------------------------------------------------------------------------


def window_from_pairs(pairs, lead, noise=0.0, rng=None):
    window = []
    first = lead - getattr(pairs, "lead", 0)
    for n in range(WINDOW_SAMPLES):
        x, y = pairs[n - first] if 0 <= n - first < len(pairs) else (0j, 0j)
        if noise > 0:
            x += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            y += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        window.append(tuple(partition.quantize(v) for v in (x.real, x.imag, y.real, y.imag)))
    return window


def channel_matrix(rotation, phase):
    return [[math.cos(rotation) * cmath.exp(1j * phase), -math.sin(rotation)],
            [math.sin(rotation), math.cos(rotation) * cmath.exp(-1j * phase)]]


def quality(word, detail, corr_len, amplitude, rotation, phase, offset):
    """Frequency error in 2^-20 turn, residual against target power, and channel inversion error."""
    fields = unpack_word(word)
    w = [[complex(fields["matrix"][4 * r + 2 * c], fields["matrix"][4 * r + 2 * c + 1]) / 8192
          for c in range(2)] for r in range(2)]
    true_increment = offset * partition.offset_limit(corr_len) * (1 << PHASE_BITS)
    preamble_x, preamble_y = preamble(corr_len)
    error = 0.0
    target = 0.0
    for m, (vector, _, _) in enumerate(detail["pass"]):
        for r, table in enumerate((preamble_x, preamble_y)):
            d = complex(TARGET_AMPLITUDE, TARGET_AMPLITUDE) * table[m]
            y = w[r][0] * vector[0] + w[r][1] * vector[1]
            error += abs(d - y) ** 2
            target += abs(d) ** 2
    h = channel_matrix(rotation, phase)
    product = [[sum(w[r][k] * h[k][c] for k in range(2)) * amplitude / TARGET_AMPLITUDE
                for c in range(2)] for r in range(2)]
    diagonal = (product[0][0] + product[1][1]) / 2
    inversion = math.sqrt(sum(abs(product[r][c] - (diagonal if r == c else 0)) ** 2
                              for r in range(2) for c in range(2)))
    return fields["increment"] - true_increment, error / target, inversion, abs(diagonal)


def decibel(ratio):
    return 10 * math.log10(max(ratio, 1e-12))


def burst_case(corr_len, rng, amplitude=None, offset=None, noise=0.0):
    """One detected subcarrier: window samples, peak and the burst settings."""
    amplitude = rng.uniform(40, 90) if amplitude is None else amplitude
    offset = rng.uniform(-0.95, 0.95) if offset is None else offset
    rotation = rng.uniform(0, math.pi)
    phase = rng.uniform(-math.pi, math.pi)
    carrier = rng.uniform(-math.pi, math.pi)
    lead = rng.randrange(0, WINDOW_SAMPLES - 2 * corr_len)
    pairs = partition.burst(corr_len, payload=WINDOW_SAMPLES, amplitude=amplitude, rotation=rotation,
                            phase=phase, offset=offset, carrier_phase=carrier,
                            seed=rng.randrange(1 << 30))
    window = window_from_pairs(pairs, lead, noise, rng)
    peak = partition.peak_position(lead, corr_len)
    return window, peak, (amplitude, rotation, phase, offset)


def self_test(corr_lengths=CORR_LENGTHS, bursts=200, mu0=DEFAULT_MU0, lambda_shift=DEFAULT_LAMBDA_SHIFT,
              seed=1, noise=0.0, out=sys.stdout):
    rng = random.Random(seed)
    worst = {}
    for corr_len in corr_lengths:
        offsets = [0.0, 0.5, -0.5, 0.95, -0.95]
        rows = []
        for k in range(bursts):
            offset = offsets[k] if k < len(offsets) else None
            window, peak, setting = burst_case(corr_len, rng, offset=offset, noise=noise)
            word, detail = estimate(window, True, peak, 0, 0, mu0, lambda_shift, corr_len, detail=True)
            rows.append(quality(word, detail, corr_len, *setting))
        frequency = max(abs(r[0]) for r in rows)
        residual = max(r[1] for r in rows)
        median = sorted(r[1] for r in rows)[len(rows) // 2]
        inversion = max(r[2] for r in rows)
        gain = min(r[3] for r in rows), max(r[3] for r in rows)
        worst[corr_len] = (frequency, residual, inversion)
        out.write("L=%2d  frequency error %7.1f  residual median %6.1f dB  largest %6.1f dB"
                  "  inversion %6.4f  gain %.3f..%.3f\n"
                  % (corr_len, frequency, decibel(median), decibel(residual), inversion, gain[0], gain[1]))
    return worst

# -----------------------------------------------------------------------------
# Testbench cases
# -----------------------------------------------------------------------------


def pack_sample(sample):
    return sum((value & 0xFF) << (8 * k) for k, value in enumerate(sample))


def trailer_bits(tag, start, detected, peaks):
    word = (tag & 0xFFFF) << 128 | (start & 0xFFFFFFFF) << 144
    for k in range(16):
        word |= (peaks[k] & 0x7F | (detected[k] & 1) << 7) << (8 * k)
    return word


def subcarrier_window(corr_len, rng, kind):
    """Window samples, detected flag and peak index of one subcarrier of a case."""
    if kind == "burst":
        window, peak, _ = burst_case(corr_len, rng, noise=rng.choice((0.0, 0.0, 2.0, 6.0)))
        return window, 1, peak
    if kind == "edge":
        offset = rng.choice((0.95, -0.95))
        window, peak, _ = burst_case(corr_len, rng, amplitude=rng.uniform(80, 127), offset=offset)
        return window, 1, peak
    if kind == "wrap":
        window = [tuple(rng.randrange(-128, 128) for _ in range(4)) for _ in range(WINDOW_SAMPLES)]
        return window, 1, rng.randrange(0, 2 * corr_len - 1)
    if kind == "noise":
        window = [tuple(rng.randrange(-128, 128) for _ in range(4)) for _ in range(WINDOW_SAMPLES)]
        return window, 1, rng.randrange(2 * corr_len - 1, WINDOW_SAMPLES)
    if kind == "full":
        value = rng.choice((-128, 127))
        window = [(value, value, -value - 1, value) for _ in range(WINDOW_SAMPLES)]
        return window, 1, rng.randrange(2 * corr_len - 1, WINDOW_SAMPLES)
    if kind == "quiet":
        window = [tuple(rng.randrange(-2, 3) for _ in range(4)) for _ in range(WINDOW_SAMPLES)]
        return window, 1, rng.randrange(2 * corr_len - 1, WINDOW_SAMPLES)
    window = [tuple(rng.randrange(-128, 128) for _ in range(4)) for _ in range(WINDOW_SAMPLES)]
    return window, 0, 0


KINDS = ("burst",) * 10 + ("edge", "wrap", "noise", "full", "quiet", "none")


def port_round(corr_len, rng, port):
    """Buffer words (8 macros x 128), trailer bits and the 16 subcarrier inputs of one port."""
    kinds = list(KINDS)
    rng.shuffle(kinds)
    tag = rng.randrange(1 << 16)
    start = rng.randrange(1 << 32)
    macros = [[0] * WINDOW_SAMPLES for _ in range(8)]
    detected = []
    peaks = []
    inputs = []
    for k in range(16):
        window, flag, peak = subcarrier_window(corr_len, rng, kinds[k])
        for i, sample in enumerate(window):
            macros[k // 2][i] |= pack_sample(sample) << (32 * (k % 2))
        detected.append(flag)
        peaks.append(peak)
        inputs.append((window, flag, peak, tag, 16 * port + k))
    return macros, trailer_bits(tag, start, detected, peaks), inputs


def write_case(folder, corr_len, rounds, seed, mu0, lambda_shift, held_masks, waits):
    """Hex files for the estimator unit testbench, one block per round."""
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    buffers = []
    trailers = []
    expected = []
    for r in range(rounds):
        for port in range(4):
            macros, trailer, inputs = port_round(corr_len, rng, port)
            held = held_masks[r] >> port & 1
            buffers.extend(macros)
            trailers.append(trailer)
            for window, flag, peak, tag, index in inputs:
                expected.append(estimate(window, flag, peak, tag, index, mu0, lambda_shift, corr_len,
                                         fresh=bool(held)))
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        for value in (corr_len, mu0, lambda_shift, rounds):
            handle.write("%08x\n" % value)
        for r in range(rounds):
            handle.write("%08x\n" % held_masks[r])
        for r in range(rounds):
            handle.write("%08x\n" % waits[r])
    with open(os.path.join(folder, "buffers.hex"), "w") as handle:
        for macro in buffers:
            for word in macro:
                handle.write("%016x\n" % word)
    with open(os.path.join(folder, "trailers.hex"), "w") as handle:
        for trailer in trailers:
            handle.write("%044x\n" % trailer)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write("%064x\n" % word)

# -----------------------------------------------------------------------------
# Generated RTL tables
# -----------------------------------------------------------------------------

GENERATED = "// Generated by model/estimator.py tables. Do not edit.\n"


def banner(name, text):
    rule = "// " + "=" * 77 + "\n"
    return rule + "// %s : %s\n" % (name, text) + rule + GENERATED + "\n"


def quarter_sine():
    quarter = 1 << (SINE_INDEX_BITS - 2)
    values = [SINE[k] for k in range(quarter + 1)]
    for k in range(1 << SINE_INDEX_BITS):
        offset = k % quarter
        quadrant = k // quarter
        value = values[quarter - offset] if quadrant % 2 else values[offset]
        assert SINE[k] == (-value if quadrant >= 2 else value)
    return values


def sine_rtl():
    values = quarter_sine()
    lines = [banner("estimator_sine_table.sv", "quarter-wave sine of the derotator"),
             "module estimator_sine_table (\n",
             "  input  logic [8:0]  index,\n",
             "  output logic [10:0] value\n",
             ");\n\n",
             "  always_comb begin\n",
             "    case (index)\n"]
    for k, value in enumerate(values):
        lines.append("      9'd%-3d : value = 11'd%d;\n" % (k, value))
    lines += ["      default : value = 11'd0;\n",
              "    endcase\n",
              "  end\n\n",
              "endmodule\n"]
    return "".join(lines)


def step_rtl():
    lines = [banner("estimator_step_table.sv", "reciprocal table of the step normalization"),
             "module estimator_step_table (\n",
             "  input  logic [5:0]  index,\n",
             "  output logic [14:0] value\n",
             ");\n\n",
             "  always_comb begin\n",
             "    case (index)\n"]
    for k, value in enumerate(STEP):
        lines.append("      6'd%-2d : value = 15'd%d;\n" % (k, value))
    lines += ["      default : value = 15'd0;\n",
              "    endcase\n",
              "  end\n\n",
              "endmodule\n"]
    return "".join(lines)


def angle_rtl():
    lines = [banner("estimator_angle_table.sv", "CORDIC angles in 2^-20 turn"),
             "module estimator_angle_table (\n",
             "  input  logic [4:0]  iteration,\n",
             "  output logic [17:0] angle\n",
             ");\n\n",
             "  always_comb begin\n",
             "    case (iteration)\n"]
    for k, value in enumerate(ANGLE):
        lines.append("      5'd%-2d : angle = 18'd%d;\n" % (k, value))
    lines += ["      default : angle = 18'd0;\n",
              "    endcase\n",
              "  end\n\n",
              "endmodule\n"]
    return "".join(lines)


def preamble_rtl():
    lines = [banner("estimator_preamble.sv", "preamble signs of the NLMS targets"),
             "module estimator_preamble #(\n",
             "  parameter int CORR_LEN = %d\n" % partition.DESIGN_CORR_LEN,
             ") (\n",
             "  output logic [CORR_LEN-1:0] negative_x,\n",
             "  output logic [CORR_LEN-1:0] negative_y\n",
             ");\n\n",
             "  // Bit m is set where symbol m of the preamble is -1\n"]
    for n, corr_len in enumerate(CORR_LENGTHS):
        preamble_x, preamble_y = preamble(corr_len)
        mask_x = sum(1 << m for m, p in enumerate(preamble_x) if p < 0)
        mask_y = sum(1 << m for m, p in enumerate(preamble_y) if p < 0)
        keyword = "if" if n == 0 else "end else if"
        lines.append("  %s (CORR_LEN == %d) begin : gen_length_%d\n" % (keyword, corr_len, corr_len))
        lines.append("    assign negative_x = %d'h%0*x;\n" % (corr_len, (corr_len + 3) // 4, mask_x))
        lines.append("    assign negative_y = %d'h%0*x;\n" % (corr_len, (corr_len + 3) // 4, mask_y))
    lines += ["  end else begin : gen_length_unsupported\n",
              "    assign negative_x = '0;\n",
              "    assign negative_y = '0;\n",
              "  end\n\n",
              "endmodule\n"]
    return "".join(lines)


def table_files():
    return {"estimator_sine_table.sv": sine_rtl(),
            "estimator_step_table.sv": step_rtl(),
            "estimator_angle_table.sv": angle_rtl(),
            "estimator_preamble.sv": preamble_rtl()}


def write_tables(folder):
    for name, text in table_files().items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def stale_tables(folder):
    """Names of the generated files that are missing or differ from the tables."""
    stale = []
    for name, text in table_files().items():
        path = os.path.join(folder, name)
        if not os.path.exists(path) or open(path).read() != text:
            stale.append(name)
    return stale

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

CASES = {
    # name           corr_len rounds seed mu0   shift held masks             waits
    "length16":      (16,     3,     11,  0x40, 3,    (0xF, 0x5, 0xA),      (0, 37, 0)),
    "length6":       (6,      1,     12,  0x40, 3,    (0xF,),               (0,)),
    "length8":       (8,      1,     13,  0x40, 3,    (0xF,),               (0,)),
    "length10":      (10,     1,     14,  0x40, 3,    (0xF,),               (0,)),
    "length12":      (12,     1,     15,  0x40, 3,    (0xF,),               (0,)),
    "length14":      (14,     1,     16,  0x40, 3,    (0xF,),               (0,)),
    "length18":      (18,     2,     17,  0x40, 3,    (0xF, 0x9),           (5, 0)),
    "settings16":    (16,     2,     18,  0xFF, 0,    (0xF, 0xF),           (0, 0)),
    "settings18":    (18,     1,     20,  0xFF, 0,    (0xF,),               (0,)),
    "slow16":        (16,     1,     19,  0x01, 7,    (0x6,),               (0,)),
}


def main():
    parser = argparse.ArgumentParser(description="Estimator model: self-test, testbench cases, RTL tables")
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--bursts", type=int, default=200)
    test.add_argument("--noise", type=float, default=0.0)
    test.add_argument("--mu0", type=lambda text: int(text, 0), default=DEFAULT_MU0)
    test.add_argument("--lambda-shift", type=int, default=DEFAULT_LAMBDA_SHIFT)
    case = commands.add_parser("cases")
    case.add_argument("--out", default="tests/cases/estimator")
    case.add_argument("names", nargs="*")
    tables = commands.add_parser("tables")
    tables.add_argument("--out", default="rtl/top")
    tables.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    if args.command == "selftest":
        worst = self_test(bursts=args.bursts, noise=args.noise, mu0=args.mu0, lambda_shift=args.lambda_shift)
        limit = 0.05
        failed = [corr_len for corr_len, (_, residual, _) in worst.items() if residual > limit]
        print("SELFTEST %s (largest residual limit %.2f)" % ("FAIL" if failed else "PASS", limit))
        return 1 if failed else 0
    if args.command == "cases":
        for name in args.names or CASES:
            corr_len, rounds, seed, mu0, shift, held, waits = CASES[name]
            write_case(os.path.join(args.out, name), corr_len, rounds, seed, mu0, shift, held, waits)
            print("wrote", os.path.join(args.out, name))
        return 0
    if args.check:
        stale = stale_tables(args.out)
        for name in stale:
            print("stale:", os.path.join(args.out, name))
        print("TABLES %s" % ("FAIL" if stale else "PASS"))
        return 1 if stale else 0
    write_tables(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
