# =============================================================================
# partition.py : bit-exact model of the port partition
# =============================================================================

import argparse
import cmath
import math
import os
import random

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

SUBCARRIERS      = 16
WINDOW_SAMPLES   = 128
COUNTER_MODULUS  = 1 << 32
LATE_LIMIT       = 1 << 31
CORR_LENGTHS     = tuple(range(6, 20, 2))
DESIGN_CORR_LEN  = 6


def default_threshold(corr_len):
    """Threshold default, CORR_LEN / 8 in unsigned 4.4."""
    return 2 * corr_len

# -----------------------------------------------------------------------------
# Preamble tables
# -----------------------------------------------------------------------------

# One half of each preamble, by half length CORR_LEN / 2.
PREAMBLE_HALF_X = {
    3: (1, -1, 1),
    4: (1, -1, 1, 1),
    5: (1, -1, 1, 1, 1),
    6: (1, -1, -1, 1, 1, 1),
    7: (1, -1, 1, -1, -1, 1, 1),
    8: (1, 1, -1, 1, -1, 1, 1, 1),
    9: (1, -1, -1, -1, -1, 1, -1, -1, 1),
}

PREAMBLE_HALF_Y = {
    3: (1, 1, 1),
    4: (1, 1, -1, -1),
    5: (1, 1, -1, -1, 1),
    6: (1, -1, 1, -1, 1, -1),
    7: (1, 1, 1, 1, 1, 1, 1),
    8: (1, 1, -1, -1, 1, 1, -1, -1),
    9: (1, -1, 1, -1, 1, -1, 1, -1, 1),
}

PREAMBLE_X = {2 * half: list(seq) + list(seq) for half, seq in PREAMBLE_HALF_X.items()}
PREAMBLE_Y = {2 * half: list(seq) + list(seq) for half, seq in PREAMBLE_HALF_Y.items()}


def periodic_correlation(first, second, lag):
    length = len(first)
    return sum(first[m] * second[(m + lag) % length] for m in range(length))


def aperiodic_correlation(first, second, lag):
    length = len(first)
    return sum(first[m] * second[m + lag] for m in range(length) if 0 <= m + lag < length)


def table_figures(corr_len):
    half_x = PREAMBLE_HALF_X[corr_len // 2]
    half_y = PREAMBLE_HALF_Y[corr_len // 2]
    half = len(half_x)
    lags = range(1, half)
    return {
        "auto_periodic":  max(abs(periodic_correlation(half_x, half_x, k)) for k in lags),
        "auto_aperiodic": max(abs(aperiodic_correlation(half_x, half_x, k)) for k in lags),
        "cross_zero":     abs(periodic_correlation(half_x, half_y, 0)),
        "cross_periodic": max(abs(periodic_correlation(half_x, half_y, k)) for k in range(half)),
    }

# -----------------------------------------------------------------------------
# Sample words
# -----------------------------------------------------------------------------

# A sample is a list of 16 tuples (xi, xq, yi, yq) of signed 8-bit integers.


def pack_sample(sample):
    word = 0
    for k, (xi, xq, yi, yq) in enumerate(sample):
        lane = (xi & 0xFF) | (xq & 0xFF) << 8 | (yi & 0xFF) << 16 | (yq & 0xFF) << 24
        word |= lane << (32 * k)
    return word


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_sample(word):
    sample = []
    for k in range(SUBCARRIERS):
        lane = (word >> (32 * k)) & 0xFFFFFFFF
        sample.append(tuple(signed_byte(lane >> (8 * b)) for b in range(4)))
    return sample

# -----------------------------------------------------------------------------
# Correlator and detector arithmetic
# -----------------------------------------------------------------------------


def correlation(history, n, subcarrier, corr_len):
    """Return the four complex half sums (X0, X1, Y0, Y1) at sample n as integer pairs."""
    half = corr_len // 2
    pattern = PREAMBLE_X[corr_len]
    sums = []
    for pol in (0, 1):
        for h in (0, 1):
            re = 0
            im = 0
            for m in range(half):
                tap = history[n - 2 * (half - 1 - m) - (1 - h) * corr_len][subcarrier]
                re += pattern[m] * tap[2 * pol]
                im += pattern[m] * tap[2 * pol + 1]
            sums.append((re, im))
    return sums


def metric(history, n, subcarrier, corr_len):
    return sum(re * re + im * im for re, im in correlation(history, n, subcarrier, corr_len))


def energy(history, n, subcarrier, corr_len):
    total = 0
    for m in range(corr_len):
        if n - 2 * m < 0:
            break
        tap = history[n - 2 * m][subcarrier]
        total += sum(v * v for v in tap)
    return total


def passes_threshold(metric_value, energy_value, threshold):
    return energy_value > 0 and 16 * metric_value >= threshold * energy_value


def detect_window(history, first, corr_len, threshold):
    """Peak search over the window whose sample 0 is history[first].

    history starts at count 0 after the port reset. The metric is 0 during the
    warm-up (counts 0 to 2L-1), because the delay lines have no reset.
    """
    result = []
    for k in range(SUBCARRIERS):
        peak_index = 0
        peak_metric = -1
        peak_energy = 0
        for i in range(WINDOW_SAMPLES):
            n = first + i
            m = metric(history, n, k, corr_len) if n >= 2 * corr_len else 0
            if m > peak_metric:
                peak_index = i
                peak_metric = m
                peak_energy = energy(history, n, k, corr_len)
        detected = (peak_index >= 2 * corr_len - 1
                    and passes_threshold(peak_metric, peak_energy, threshold))
        result.append((detected, peak_index, peak_metric))
    return result


def trailer_word(tag, start, detection):
    word = 0
    for k, (detected, peak_index, _) in enumerate(detection):
        word |= (peak_index & 0x7F) << (8 * k)
        word |= int(detected) << (8 * k + 7)
    word |= (tag & 0xFFFF) << 128
    word |= (start & 0xFFFFFFFF) << 144
    return word


def schedule_word(start, tag, port=0):
    return (start & 0xFFFFFFFF) | (tag & 0xFFFF) << 32 | (port & 0x3) << 48

# -----------------------------------------------------------------------------
# Capture controller
# -----------------------------------------------------------------------------

EVENT_CAPTURED  = 0
EVENT_NO_CREDIT = 1
EVENT_LATE      = 2


class AmbiguousCase(Exception):
    pass


class PartitionModel:
    """Sample-level model of one partition from reset on.

    Timing that depends on clock crossings is kept as a span of sample counts.
    Entries after the first are compared from between 1 and reload_span samples
    after the previous entry leaves, a grant is usable from between its count
    and grant_span samples later, and a trailer is written between 0 and
    trailer_span samples after window sample 127. A case whose result depends
    on where in a span the design lands raises AmbiguousCase.
    """

    def __init__(self, corr_len=DESIGN_CORR_LEN, threshold=None,
                 reload_span=16, grant_span=16, trailer_span=48):
        if corr_len not in CORR_LENGTHS:
            raise ValueError("CORR_LEN must be even, 6 to 18")
        self.corr_len = corr_len
        self.threshold = default_threshold(corr_len) if threshold is None else threshold
        self.reload_span = reload_span
        self.grant_span = grant_span
        self.trailer_span = trailer_span

    def _credit_at(self, grants, last_open, count):
        """Credit state at sample count, as (certain, possible).

        The partition holds one credit at most, so only a grant after the
        last opening gives a new one.
        """
        sure = any(last_open < g and g + self.grant_span <= count for g in grants)
        maybe = any(last_open - self.grant_span <= g <= count for g in grants)
        return sure, maybe

    def run(self, samples, entries, grants):
        """samples: list of samples by count. entries: list of (start, tag).
        grants: sample counts at which the top toggles win_grant.

        Returns (words, events). words holds (last, first, data) for every
        window FIFO write, events holds (kind, count) in order.
        """
        history = samples
        self.abandoned = 0
        words = []
        events = []
        last_open = -(1 << 40)
        busy_until = -1
        busy_certain_until = -1
        lo = 0
        hi = 0
        for start, tag in entries:
            outcomes = set()
            for c0 in range(lo, hi + 1):
                d = (c0 - start) % COUNTER_MODULUS
                if 1 <= d < LATE_LIMIT:
                    outcomes.add(("late", c0))
                else:
                    outcomes.add(("open", c0 + (start - c0) % COUNTER_MODULUS))
            kinds = {kind for kind, _ in outcomes}
            if len(kinds) > 1:
                raise AmbiguousCase("entry %08x: late or waiting depends on timing" % start)
            kind = kinds.pop()
            counts = sorted(c for _, c in outcomes)

            if kind == "late":
                events.append((EVENT_LATE, counts[0]))
                lo, hi = counts[0] + 1, counts[-1] + self.reload_span
                continue

            count = counts[0]
            if len(counts) > 1:
                raise AmbiguousCase("entry %08x opens at several counts" % start)
            if count >= len(history):
                break
            credit_sure, credit_maybe = self._credit_at(grants, last_open, count)
            free_sure = count > busy_until
            free_maybe = count > busy_certain_until
            can_open_sure = credit_sure and free_sure
            can_open_maybe = credit_maybe and free_maybe
            if can_open_sure != can_open_maybe:
                raise AmbiguousCase("entry %08x: credit or trailer timing decides" % start)

            if not can_open_sure:
                events.append((EVENT_NO_CREDIT, count))
                lo, hi = count + 1, count + self.reload_span
                continue

            last_open = count
            if count + WINDOW_SAMPLES > len(history):
                self.abandoned += 1
                break
            if count + WINDOW_SAMPLES + self.trailer_span > len(history):
                raise AmbiguousCase("entry %08x: the stream ends near its trailer" % start)
            for i in range(WINDOW_SAMPLES):
                words.append((0, int(i == 0), pack_sample(history[count + i])))
            detection = detect_window(history, count, self.corr_len, self.threshold)
            words.append((1, 0, trailer_word(tag, start, detection)))
            events.append((EVENT_CAPTURED, count + WINDOW_SAMPLES - 1))
            busy_certain_until = count + WINDOW_SAMPLES - 1
            busy_until = busy_certain_until + self.trailer_span
            lo, hi = count + 1, count + self.reload_span
        return words, events

# -----------------------------------------------------------------------------
# Burst generator
# -----------------------------------------------------------------------------

# Symbols are placed at 2 samples per symbol. The even sample holds the symbol
# itself, and the odd sample after it is the mean of that symbol and the next,
# which is a triangular pulse two symbols wide.


def offset_limit(corr_len):
    """Largest |frequency offset| in cycles per sample, fs / (2 CORR_LEN)."""
    return 1.0 / (2 * corr_len)


def preamble_symbols(corr_len):
    x = [complex(p, p) for p in PREAMBLE_X[corr_len]]
    y = [complex(p, p) for p in PREAMBLE_Y[corr_len]]
    return x, y


def payload_symbols(count, rng):
    points = (complex(1, 1), complex(1, -1), complex(-1, 1), complex(-1, -1))
    x = [rng.choice(points) for _ in range(count)]
    y = [rng.choice(points) for _ in range(count)]
    return x, y


def upsample(symbols):
    padded = list(symbols) + [0j]
    samples = []
    for m in range(len(symbols)):
        samples.append(padded[m])
        samples.append((padded[m] + padded[m + 1]) / 2)
    return samples


def burst(corr_len, payload=64, amplitude=40.0, rotation=0.0, phase=0.0,
          offset=0.0, carrier_phase=0.0, noise=0.0, seed=1):
    """Complex (x, y) sample pairs of one burst, preamble first.

    offset is the frequency offset as a fraction of offset_limit(corr_len).
    rotation and phase set the unitary polarization matrix.
    """
    rng = random.Random(seed)
    pre_x, pre_y = preamble_symbols(corr_len)
    pay_x, pay_y = payload_symbols(payload, rng)
    tx_x = upsample(pre_x + pay_x)
    tx_y = upsample(pre_y + pay_y)

    a = math.cos(rotation) * cmath.exp(1j * phase)
    b = -math.sin(rotation)
    c = math.sin(rotation)
    d = math.cos(rotation) * cmath.exp(-1j * phase)
    step = 2 * math.pi * offset * offset_limit(corr_len)

    pairs = []
    for n, (sx, sy) in enumerate(zip(tx_x, tx_y)):
        turn = cmath.exp(1j * (carrier_phase + step * n))
        rx = (a * sx + b * sy) * turn * amplitude
        ry = (c * sx + d * sy) * turn * amplitude
        if noise > 0:
            rx += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            ry += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        pairs.append((rx, ry))
    return pairs


def quantize(value):
    return max(-128, min(127, int(round(value))))


def noise_pair(rng, noise):
    if noise <= 0:
        return 0j, 0j
    return (complex(rng.gauss(0, noise), rng.gauss(0, noise)),
            complex(rng.gauss(0, noise), rng.gauss(0, noise)))


def build_stream(length, bursts, noise=0.0, seed=7):
    """Port samples of the given length.

    bursts: list of (subcarrier, first_sample, pairs). Background noise of the
    given deviation is added everywhere.
    """
    rng = random.Random(seed)
    grid = [[noise_pair(rng, noise) for _ in range(SUBCARRIERS)] for _ in range(length)]
    for subcarrier, first, pairs in bursts:
        for i, (x, y) in enumerate(pairs):
            n = first + i
            if 0 <= n < length:
                old_x, old_y = grid[n][subcarrier]
                grid[n][subcarrier] = (old_x + x, old_y + y)
    samples = []
    for row in grid:
        sample = []
        for x, y in row:
            sample.append((quantize(x.real), quantize(x.imag), quantize(y.real), quantize(y.imag)))
        samples.append(sample)
    return samples


def peak_position(first_sample, corr_len):
    """Sample index of the last symbol-centred preamble sample."""
    return first_sample + 2 * corr_len - 2

# -----------------------------------------------------------------------------
# Offset check
# -----------------------------------------------------------------------------


def offset_check(corr_len=16, fractions=(0.0, 0.5, -0.5, 0.95, -0.95), amplitude=40.0, seed=3):
    """True peak against the rest of the metric, noise-free, one subcarrier.

    Returns rows of (fraction, true, side, preamble, payload): the metric at the
    last symbol-centred preamble sample, the largest at a distance of CORR_LEN
    samples (the half-period side peak), the largest elsewhere while any tap
    still holds a preamble sample, and the largest once every tap holds payload.
    """
    rows = []
    lead_in = 4 * corr_len
    for fraction in fractions:
        pairs = burst(corr_len, payload=6 * corr_len, amplitude=amplitude,
                      rotation=0.4, phase=0.3, offset=fraction, seed=seed)
        length = lead_in + len(pairs)
        samples = build_stream(length, [(0, lead_in, pairs)], seed=5)
        peak = peak_position(lead_in, corr_len)
        values = {n: metric(samples, n, 0, corr_len) for n in range(2 * corr_len, length)}
        side = max(values[peak - corr_len], values[peak + corr_len])
        preamble = max(v for n, v in values.items() if n != peak and abs(n - peak) < 2 * corr_len)
        payload = max(v for n, v in values.items() if n - peak >= 2 * corr_len)
        rows.append((fraction, values[peak], side, preamble, payload))
    return rows

def offset_sweep(corr_len=16, fractions=(0.0, 0.5, -0.5, 0.95, -0.95), seeds=20,
                 rotations=(0.0, 0.4, 0.8, 1.2), amplitude=40.0):
    """Count the bursts whose true peak is not the largest metric.

    Returns rows of (fraction, bursts, worst ratio to the side peak, losses to
    the side peak, worst ratio to any other sample, losses to any other sample).
    """
    rows = []
    lead_in = 4 * corr_len
    for fraction in fractions:
        worst_side = worst_any = float("inf")
        lost_side = lost_any = 0
        count = 0
        for seed in range(seeds):
            for rotation in rotations:
                pairs = burst(corr_len, payload=6 * corr_len, amplitude=amplitude,
                              rotation=rotation, phase=0.3 * seed, offset=fraction, seed=seed + 11)
                samples = build_stream(lead_in + len(pairs), [(0, lead_in, pairs)], seed=seed)
                peak = peak_position(lead_in, corr_len)
                values = {n: metric(samples, n, 0, corr_len)
                          for n in range(2 * corr_len, lead_in + len(pairs))}
                side = max(values[peak - corr_len], values[peak + corr_len])
                other = max(v for n, v in values.items() if n != peak)
                worst_side = min(worst_side, values[peak] / side)
                worst_any = min(worst_any, values[peak] / other)
                lost_side += values[peak] <= side
                lost_any += values[peak] <= other
                count += 1
        rows.append((fraction, count, worst_side, lost_side, worst_any, lost_any))
    return rows



def window_ratios(samples, corr_len, subcarriers=range(SUBCARRIERS)):
    """Ratios M/E of each subcarrier at every sample whose taps all lie in samples."""
    windows = []
    for k in subcarriers:
        ratios = []
        for n in range(2 * corr_len - 1, len(samples)):
            e = energy(samples, n, k, corr_len)
            if e > 0:
                ratios.append(metric(samples, n, k, corr_len) / e)
        windows.append(ratios)
    return windows


def detection_figures(corr_len=DESIGN_CORR_LEN, fractions=(0.0, 0.5, -0.5, 0.95, -0.95),
                      seeds=10, rotations=(0.0, 0.4, 0.8, 1.2), amplitude=40.0, noise=2.0):
    """Ratio M/E at the true peak of bursts against noise-only and payload-only windows.

    The detector takes a sample when M/E >= threshold / 16. Bursts carry the
    unit bench cases' amplitude and noise. Noise-only windows have the same
    noise and no burst, and payload-only windows are bursts with the preamble
    cut off. Returns the peak ratios and the two lists of windows, each a list
    of ratios.
    """
    lead_in = 4 * corr_len
    peaks = []
    for fraction in fractions:
        for seed in range(seeds):
            for rotation in rotations:
                pairs = burst(corr_len, payload=2 * corr_len, amplitude=amplitude,
                              rotation=rotation, phase=0.3 * seed, offset=fraction,
                              noise=noise, seed=seed + 11)
                samples = build_stream(lead_in + len(pairs), [(0, lead_in, pairs)], seed=seed)
                n = peak_position(lead_in, corr_len)
                peaks.append(metric(samples, n, 0, corr_len) / energy(samples, n, 0, corr_len))
    noise_only = []
    payload_only = []
    for seed in range(seeds):
        samples = build_stream(WINDOW_SAMPLES, [], noise=noise, seed=100 + seed)
        noise_only += window_ratios(samples, corr_len)
        pairs = burst(corr_len, payload=WINDOW_SAMPLES, amplitude=amplitude,
                      rotation=0.3 * seed, phase=0.5 * seed, offset=0.5, noise=noise, seed=200 + seed)
        samples = build_stream(WINDOW_SAMPLES, [(0, 0, pairs[2 * corr_len:])], seed=300 + seed)
        payload_only += window_ratios(samples, corr_len, subcarriers=(0,))
    return peaks, noise_only, payload_only


def edge_figures(corr_len=DESIGN_CORR_LEN, fractions=(0.0, 0.5, -0.5, 0.95, -0.95),
                 amplitude=40.0, noise=2.0, seed=500):
    """Flagged windows by where the preamble starts, at the default threshold.

    Each window carries one burst on every subcarrier, the first preamble
    sample at window index position. Returns a dict of (flagged, at the true
    peak, bursts) for the positions before the window (1 to 2L-1 samples early)
    and inside it (1 to 129-2L), and of (flagged, windows) for noise-only and
    payload-only subcarrier windows.
    """
    threshold = default_threshold(corr_len)
    lead_in = 4 * corr_len
    length = lead_in + WINDOW_SAMPLES
    groups = {"early": range(-(2 * corr_len - 1), 0),
              "inside": range(1, WINDOW_SAMPLES + 2 - 2 * corr_len)}
    figures = {}
    for name, positions in groups.items():
        flagged = at_peak = bursts = 0
        for fraction in fractions:
            for position in positions:
                pairs_list = []
                for k in range(SUBCARRIERS):
                    pairs = burst(corr_len, payload=WINDOW_SAMPLES // 2 + corr_len, amplitude=amplitude,
                                  rotation=0.3 * k, phase=0.7 * k + 0.1 * position, offset=fraction,
                                  carrier_phase=0.4 * k, noise=noise, seed=seed + 17 * position + k)
                    pairs_list.append((k, lead_in + position, pairs))
                samples = build_stream(length, pairs_list, seed=seed + position)
                for detected, peak, _ in detect_window(samples, lead_in, corr_len, threshold):
                    flagged += detected
                    at_peak += detected and peak == position + 2 * corr_len - 2
                    bursts += 1
        figures[name] = (flagged, at_peak, bursts)
    noise_flagged = noise_windows = 0
    payload_flagged = payload_windows = 0
    for number in range(10):
        samples = build_stream(length, [], noise=noise, seed=seed + 1000 + number)
        for detected, _, _ in detect_window(samples, lead_in, corr_len, threshold):
            noise_flagged += detected
            noise_windows += 1
        pairs_list = []
        for k in range(SUBCARRIERS):
            pairs = burst(corr_len, payload=length, amplitude=amplitude, rotation=0.3 * k,
                          phase=0.5 * number, offset=fractions[k % len(fractions)], noise=noise,
                          seed=seed + 2000 + 16 * number + k)
            pairs_list.append((k, 0, pairs[2 * corr_len:]))
        samples = build_stream(length, pairs_list, seed=seed + 3000 + number)
        for detected, _, _ in detect_window(samples, lead_in, corr_len, threshold):
            payload_flagged += detected
            payload_windows += 1
    figures["noise"] = (noise_flagged, noise_windows)
    figures["payload"] = (payload_flagged, payload_windows)
    return figures


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------


def write_case(folder, corr_len, threshold, samples, entries, grants, words, events,
               gap_percent=0, reset=None, abandoned=0):
    """Hex files read by the partition unit testbench."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        for sample in samples:
            handle.write("%0128x\n" % pack_sample(sample))
    with open(os.path.join(folder, "entries.hex"), "w") as handle:
        for start, tag in entries:
            handle.write("%016x\n" % schedule_word(start, tag))
    with open(os.path.join(folder, "grants.hex"), "w") as handle:
        for count in grants:
            handle.write("%08x\n" % (count & 0xFFFFFFFF))
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for last, first, data in words:
            handle.write("%0129x\n" % (last << 513 | first << 512 | data))
    counts = [sum(1 for kind, _ in events if kind == k) for k in range(3)]
    header = [corr_len, threshold, len(samples), len(entries), len(grants), len(words),
              counts[EVENT_CAPTURED], counts[EVENT_NO_CREDIT], counts[EVENT_LATE], gap_percent]
    if reset:
        header += [reset["count"], reset["kind"], reset["entries"], reset["grants"], abandoned]
    else:
        header += [0, 0, len(entries), len(grants), abandoned]
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for value in header:
            handle.write("%08x\n" % value)


# -----------------------------------------------------------------------------
# Unit bench cases
# -----------------------------------------------------------------------------


def spread_bursts(corr_len, window_start, positions, seed, offsets=(0.0,), amplitude=40.0,
                  noise=2.0, payload=None):
    """One burst per listed subcarrier, its first preamble sample at window index position."""
    bursts = []
    for k, position in positions:
        fraction = offsets[k % len(offsets)]
        pairs = burst(corr_len, payload=payload if payload else 40, amplitude=amplitude,
                      rotation=0.3 * k, phase=0.7 * k, offset=fraction,
                      carrier_phase=0.4 * k, noise=noise, seed=seed + k)
        bursts.append((k, window_start + position, pairs))
    return bursts


def case_definitions():
    cases = {}

    # Two windows, preambles at many positions
    corr_len = 16
    positions = [(k, 1 + 6 * k) for k in range(SUBCARRIERS)]
    bursts = spread_bursts(corr_len, 200, positions, seed=10, offsets=(0.0, 0.3, -0.3))
    bursts += spread_bursts(corr_len, 700, [(k, 40) for k in range(0, SUBCARRIERS, 3)], seed=40)
    cases["window_basic"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=1100, bursts=bursts,
        entries=[(200, 0x1111), (700, 0x2222)], grants=[0, 450], gap=20)

    # Preamble before and at the window start
    early = [(0, -12), (1, -1), (2, 0), (3, 1), (4, 2), (5, -30), (6, 97), (7, 98),
             (8, -12), (9, 0), (10, 1), (11, 50), (12, -2), (13, 3), (14, 60), (15, 96)]
    cases["early_preamble"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=600,
        bursts=spread_bursts(corr_len, 300, early, seed=70, noise=1.0),
        entries=[(300, 0x5151)], grants=[0], gap=10)

    # The same at the design's CORR_LEN, from 2L-1 samples early to one past the latest start
    corr_len = 6
    early = [(k, k - 11) for k in range(11)] + [(11, 0), (12, 1), (13, 50), (14, 117), (15, 118)]
    cases["early_preamble_6"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=400,
        bursts=spread_bursts(corr_len, 200, early, seed=75, noise=1.0),
        entries=[(200, 0x5656)], grants=[0], gap=10)

    # Late entries, the modular compare and a waiting entry
    corr_len = 16
    entries = [
        (0xFFFFFFF0, 0x0A01),
        (0x80000000 + 600, 0x0A02),
        (0xFFFF0000, 0x0A03),
        (0x80000000 + 900, 0x0A04),
        (400, 0x0A05),
        (0x80000000 - 200, 0x0A06),
    ]
    cases["late_and_wrap"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=700,
        bursts=spread_bursts(corr_len, 400, [(k, 20 + 3 * k) for k in range(SUBCARRIERS)], seed=90),
        entries=entries, grants=[0], gap=0)

    # Windows without credit
    entries = [(100, 0x0C01), (300, 0x0C02), (380, 0x0C03), (700, 0x0C04), (1000, 0x0C05)]
    cases["no_credit"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=1200,
        bursts=spread_bursts(corr_len, 300, [(k, 10 + 5 * k) for k in range(SUBCARRIERS)], seed=120)
        + spread_bursts(corr_len, 700, [(k, 30) for k in range(0, SUBCARRIERS, 2)], seed=150),
        entries=entries, grants=[150, 560], gap=30)

    # Two grants before a window still give one credit
    cases["double_grant"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=600,
        bursts=spread_bursts(corr_len, 100, [(k, 10 + 2 * k) for k in range(SUBCARRIERS)], seed=390),
        entries=[(100, 0x0B01), (350, 0x0B02)], grants=[-100, 40], gap=10)

    # Frequency offset across the specified range
    offsets = (0.0, 0.5, -0.5, 0.95, -0.95)
    cases["offset_range"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=500,
        bursts=spread_bursts(corr_len, 100, [(k, 4 + 2 * k) for k in range(SUBCARRIERS)],
                             seed=170, offsets=offsets, noise=0.0),
        entries=[(100, 0x0F0F)], grants=[0], gap=0)

    # Every other correlation length
    for corr_len in (6, 8, 10, 12, 14, 18):
        threshold = default_threshold(corr_len)
        positions = [(k, 1 + 5 * k) for k in range(SUBCARRIERS) if 1 + 5 * k + 2 * corr_len < 128]
        cases["corr_len_%d" % corr_len] = dict(
            corr_len=corr_len, threshold=threshold, length=500,
            bursts=spread_bursts(corr_len, 150, positions, seed=200 + corr_len),
            entries=[(150, 0x0600 + corr_len)], grants=[0], gap=15)
    # Reset of either domain in the middle of a window
    corr_len = 16
    for kind, name in ((1, "port_reset"), (2, "core_reset")):
        first = spread_bursts(corr_len, 100, [(k, 5 + 4 * k) for k in range(SUBCARRIERS)], seed=230)
        second = spread_bursts(corr_len, 760 + 150, [(k, 60 - 3 * k) for k in range(SUBCARRIERS)],
                               seed=260)
        cases[name] = dict(
            corr_len=corr_len, threshold=default_threshold(corr_len), length=1200, bursts=first + second,
            entries=[(100, 0x0D01), (700, 0x0D02), (150, 0x0D03)], grants=[0, 300, 50], gap=10,
            reset=dict(count=760, kind=kind, entries=2, grants=2))

    # A window from the first sample after reset, with the grant before it
    cases["start_at_zero"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=300,
        bursts=spread_bursts(corr_len, 0, [(k, 1 + 2 * k) for k in range(SUBCARRIERS)], seed=360),
        entries=[(0, 0x0000)], grants=[-100], gap=20)

    # Two identical preambles in one window, so that the metric ties
    bursts = []
    for k in range(SUBCARRIERS):
        pairs = burst(corr_len, payload=0, rotation=0.2 * k, phase=0.5 * k, offset=0.1, seed=330 + k)
        bursts += [(k, 100 + 1 + k, pairs), (k, 100 + 50 + k, pairs)]
    cases["equal_peaks"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=400, bursts=bursts,
        entries=[(100, 0x0E0E)], grants=[0], gap=10, noise=0.0)

    # Full-scale preambles, the largest sums the datapath must hold
    for corr_len in (16, 18):
        bursts = []
        symbols = upsample([complex(-p, -p) * 400.0 for p in PREAMBLE_X[corr_len]])
        for k in range(SUBCARRIERS):
            bursts.append((k, 120 + 2 * k, [(x, x) for x in symbols]))
        cases["full_scale_%d" % corr_len] = dict(
            corr_len=corr_len, threshold=default_threshold(corr_len), length=400, bursts=bursts,
            entries=[(100, 0x0F5F)], grants=[0], gap=5)
    return cases


def build_cases(root):
    for name, case in sorted(case_definitions().items()):
        samples = build_stream(case["length"], case["bursts"], noise=case.get("noise", 2.0),
                               seed=len(name))
        model = PartitionModel(case["corr_len"], case["threshold"])
        reset = case.get("reset")
        if reset:
            # The stream restarts from count 0 after the reset.
            split = reset["count"]
            words, events = model.run(samples[:split], case["entries"][:reset["entries"]],
                                      case["grants"][:reset["grants"]])
            abandoned = model.abandoned
            more_words, more_events = model.run(samples[split:], case["entries"][reset["entries"]:],
                                                case["grants"][reset["grants"]:])
            words += more_words
            events += more_events
            abandoned += model.abandoned
        else:
            words, events = model.run(samples, case["entries"], case["grants"])
            abandoned = model.abandoned
        write_case(os.path.join(root, name), case["corr_len"], case["threshold"], samples,
                   case["entries"], case["grants"], words, events, case["gap"], reset, abandoned)
        trailers = [data for last, _, data in words if last]
        detected = [bin(t & int("80" * 16, 16)).count("1") for t in trailers]
        print("%-16s L=%2d windows %d detected %s events %s"
              % (name, case["corr_len"], len(trailers), detected,
                 [("captured", "no_credit", "late")[kind] + "@%d" % count for kind, count in events]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", action="store_true")
    parser.add_argument("--offset", action="store_true")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--detection", action="store_true")
    parser.add_argument("--edges", action="store_true")
    parser.add_argument("--cases", metavar="DIR")
    parser.add_argument("--corr-len", type=int, default=16)
    args = parser.parse_args()
    if args.tables:
        for corr_len in CORR_LENGTHS:
            figures = table_figures(corr_len)
            print(corr_len,
                  "".join("+" if p > 0 else "-" for p in PREAMBLE_X[corr_len]),
                  "".join("+" if p > 0 else "-" for p in PREAMBLE_Y[corr_len]),
                  figures)
    if args.offset:
        print("offset   true     side     preamble payload  true/side true/preamble true/payload")
        for fraction, true_metric, side, preamble, payload in offset_check(args.corr_len):
            print("%+.2f  %8d %8d %8d %8d  %5.2f     %5.2f         %5.2f"
                  % (fraction, true_metric, side, preamble, payload,
                     true_metric / side, true_metric / preamble, true_metric / payload))
    if args.sweep:
        print("offset  bursts  side worst  side lost  any worst  any lost")
        for fraction, count, worst_side, lost_side, worst_any, lost_any in offset_sweep(args.corr_len):
            print("%+.2f   %4d    %5.2f      %4d       %5.2f      %4d"
                  % (fraction, count, worst_side, lost_side, worst_any, lost_any))
    if args.detection:
        peaks, noise_only, payload_only = detection_figures(args.corr_len)
        threshold = default_threshold(args.corr_len) / 16
        peaks.sort()
        print("CORR_LEN %d, threshold default 0x%02x (ratio %.3f)"
              % (args.corr_len, default_threshold(args.corr_len), threshold))
        print("true peak     bursts  %4d  smallest %.3f  median %.3f  largest %.3f  detected %5.1f %%"
              % (len(peaks), peaks[0], peaks[len(peaks) // 2], peaks[-1],
                 100.0 * sum(r >= threshold for r in peaks) / len(peaks)))
        for name, windows in (("noise only", noise_only), ("payload only", payload_only)):
            largest = [max(ratios) for ratios in windows]
            print("%-12s  windows %4d  largest %.3f  median window largest %.3f  windows at default %5.1f %%"
                  % (name, len(windows), max(largest), sorted(largest)[len(largest) // 2],
                     100.0 * sum(r >= threshold for r in largest) / len(largest)))
    if args.edges:
        figures = edge_figures(args.corr_len)
        print("CORR_LEN %d, threshold default 0x%02x" % (args.corr_len, default_threshold(args.corr_len)))
        for name, label in (("early", "preamble 1 to 2L-1 early"), ("inside", "preamble inside")):
            flagged, at_peak, bursts = figures[name]
            print("%-26s bursts %5d  flagged %5d (%5.1f %%)  at the true peak %5d"
                  % (label, bursts, flagged, 100.0 * flagged / bursts, at_peak))
        for name, label in (("noise", "noise only"), ("payload", "payload only")):
            flagged, windows = figures[name]
            print("%-26s windows %4d  flagged %5d (%5.1f %%)"
                  % (label, windows, flagged, 100.0 * flagged / windows))
    if args.cases:
        build_cases(args.cases)


if __name__ == "__main__":
    main()
