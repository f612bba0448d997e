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
    """Threshold default, CORR_LEN / 12 in unsigned 4.4, rounded down."""
    return (4 * corr_len) // 3


# The floor register holds F / 16, so the compare uses P[16:4] alone.
FLOOR_UNIT       = 16
DEFAULT_FLOOR    = 0x40
GUARD_OFFSETS    = (3, 2)
SPAN_SAMPLES     = 3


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


def sample_power(history, n, subcarrier):
    return sum(v * v for v in history[n][subcarrier])


def below_floor(history, n, subcarrier, floor):
    """Samples before count 0 count as over the floor, so they never form a guard."""
    if n < 0:
        return False
    return sample_power(history, n, subcarrier) < FLOOR_UNIT * floor


def warm_metric(history, n, subcarrier, corr_len):
    """The metric is exact from count 2L-2 on and held at 0 before, because the delay lines have no reset."""
    return metric(history, n, subcarrier, corr_len) if n >= 2 * corr_len - 2 else 0


def last_step(corr_len):
    """Latest window index of a step that may open a span, 126 - 2L.

    A step is found at most three samples before the first preamble sample, so
    every span then belongs to a preamble whose last symbol-centred sample lies
    in the window.
    """
    return WINDOW_SAMPLES - 2 - 2 * corr_len


def detect_window(history, first, corr_len, threshold, floor=DEFAULT_FLOOR):
    """Step search over the window whose sample 0 is history[first].

    history starts at count 0 after the port reset. A step at window index s
    is confirmed by the guard samples s-3 and s-2 under the floor and the L-1
    samples s, s+2, ..., s+2L-4 on or over it, which have all arrived when the
    span opens. Sample s-1 is left out of the guard, because it carries the
    leading half of the pulse of the first symbol. A confirmed step at s from 1
    to 126-2L opens a span at e-1 to e+3, e = s+2L-2, cut at the window end,
    unless a span is open or an earlier span has passed the threshold. The
    span keeps its largest metric, the earliest on a tie.
    """
    result = []
    first_open = 2 * corr_len - 2
    last_open = last_step(corr_len) + 2 * corr_len - 3
    lowest = first + 1 - max(GUARD_OFFSETS)
    for k in range(SUBCARRIERS):
        below = {n: below_floor(history, n, k, floor) for n in range(lowest, first + WINDOW_SAMPLES)}
        passed = False
        index = 0
        best = -1
        span_left = 0
        for i in range(first_open, WINDOW_SAMPLES):
            n = first + i
            step = n - 2 * corr_len + 3
            start = (i <= last_open
                     and all(below[step - g] for g in GUARD_OFFSETS)
                     and not any(below[step + 2 * m] for m in range(corr_len - 1)))
            if start and span_left == 0 and not passed:
                best = warm_metric(history, n, k, corr_len)
                index = i
                passed = passes_threshold(best, energy(history, n, k, corr_len), threshold)
                span_left = SPAN_SAMPLES - 1
            elif span_left > 0:
                value = warm_metric(history, n, k, corr_len)
                if value > best:
                    best = value
                    index = i
                    passed = passes_threshold(value, energy(history, n, k, corr_len), threshold)
                span_left -= 1
        result.append((passed, index, max(best, 0)))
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

    def __init__(self, corr_len=DESIGN_CORR_LEN, threshold=None, floor=DEFAULT_FLOOR,
                 reload_span=16, grant_span=16, trailer_span=48):
        if corr_len not in CORR_LENGTHS:
            raise ValueError("CORR_LEN must be even, 6 to 18")
        self.corr_len = corr_len
        self.threshold = default_threshold(corr_len) if threshold is None else threshold
        self.floor = floor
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
            detection = detect_window(history, count, self.corr_len, self.threshold, self.floor)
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


class Pulse(list):
    """Burst samples whose first lead entries come before the first preamble sample."""
    lead = 1


def burst(corr_len, payload=64, amplitude=40.0, rotation=0.0, phase=0.0,
          offset=0.0, carrier_phase=0.0, noise=0.0, seed=1):
    """Complex (x, y) sample pairs of one burst, from the leading half sample of
    the first symbol's pulse (count -1 against the first preamble sample).

    offset is the frequency offset as a fraction of offset_limit(corr_len).
    rotation and phase set the unitary polarization matrix.
    """
    rng = random.Random(seed)
    pre_x, pre_y = preamble_symbols(corr_len)
    pay_x, pay_y = payload_symbols(payload, rng)
    tx_x = [pre_x[0] / 2] + upsample(pre_x + pay_x)
    tx_y = [pre_y[0] / 2] + upsample(pre_y + pay_y)

    a = math.cos(rotation) * cmath.exp(1j * phase)
    b = -math.sin(rotation)
    c = math.sin(rotation)
    d = math.cos(rotation) * cmath.exp(-1j * phase)
    step = 2 * math.pi * offset * offset_limit(corr_len)

    pairs = Pulse()
    for n, (sx, sy) in enumerate(zip(tx_x, tx_y), start=-Pulse.lead):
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

    bursts: list of (subcarrier, first_sample, pairs), with first_sample the
    first preamble sample. Background noise of the given deviation is added
    everywhere.
    """
    rng = random.Random(seed)
    grid = [[noise_pair(rng, noise) for _ in range(SUBCARRIERS)] for _ in range(length)]
    for subcarrier, first, pairs in bursts:
        for i, (x, y) in enumerate(pairs):
            n = first - getattr(pairs, "lead", 0) + i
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



def edge_windows(corr_len, positions, fractions, amplitude, noise, seed, rotation_step=0.3):
    """Windows with one burst on every subcarrier, its first preamble sample at window index position.

    Noise of the given deviation lies under the whole stream, guard samples included.

    Yields (position, fraction, samples, lead_in).
    """
    lead_in = 4 * corr_len
    length = lead_in + WINDOW_SAMPLES
    for fraction in fractions:
        for position in positions:
            pairs_list = []
            for k in range(SUBCARRIERS):
                pairs = burst(corr_len, payload=WINDOW_SAMPLES // 2 + corr_len, amplitude=amplitude,
                              rotation=rotation_step * k, phase=0.7 * k + 0.1 * position, offset=fraction,
                              carrier_phase=0.4 * k, seed=seed + 17 * position + k)
                pairs_list.append((k, lead_in + position, pairs))
            yield position, fraction, build_stream(length, pairs_list, noise=noise,
                                                   seed=seed + position), lead_in


def empty_windows(corr_len, amplitude, noise, seed, count=10):
    """Noise-only and payload-only windows, count of each, as (kind, samples, lead_in)."""
    lead_in = 4 * corr_len
    length = lead_in + WINDOW_SAMPLES
    fractions = (0.0, 0.5, -0.5, 0.95, -0.95)
    for number in range(count):
        yield "noise", build_stream(length, [], noise=noise, seed=seed + 1000 + number), lead_in
        pairs_list = []
        for k in range(SUBCARRIERS):
            pairs = burst(corr_len, payload=length, amplitude=amplitude, rotation=0.3 * k,
                          phase=0.5 * number, offset=fractions[k % len(fractions)],
                          seed=seed + 2000 + 16 * number + k)
            pairs_list.append((k, 0, pairs[2 * corr_len + Pulse.lead:]))
        yield "payload", build_stream(length, pairs_list, noise=noise, seed=seed + 3000 + number), lead_in


def edge_figures(corr_len=DESIGN_CORR_LEN, threshold=None, floor=DEFAULT_FLOOR,
                 fractions=(0.0, 0.5, -0.5, 0.95, -0.95), amplitude=40.0, noise=2.0, seed=500):
    """Flagged subcarriers by where the preamble starts.

    Groups: early (first preamble sample 1 to 2L-1 before the window), inside
    (index 1 to 126-2L), edge (index 0 and 127-2L to 129-2L, whole preamble in
    the window but outside the margin), cut (130-2L to 127, the preamble cut
    at the window end), and noise-only and payload-only windows. Each group
    gives (flagged, flagged at the true end, subcarriers) and the offsets of
    the inside bursts missed or misplaced.
    """
    threshold = default_threshold(corr_len) if threshold is None else threshold
    groups = {"early": range(-(2 * corr_len - 1), 0),
              "inside": range(1, last_step(corr_len) + 1),
              "edge": [0] + list(range(last_step(corr_len) + 1, WINDOW_SAMPLES + 2 - 2 * corr_len)),
              "cut": range(WINDOW_SAMPLES + 2 - 2 * corr_len, WINDOW_SAMPLES)}
    figures = {}
    misses = {}
    for name, positions in groups.items():
        flagged = at_end = bursts = 0
        for position, fraction, samples, lead_in in edge_windows(corr_len, positions, fractions,
                                                                 amplitude, noise, seed):
            for detected, index, _ in detect_window(samples, lead_in, corr_len, threshold, floor):
                right = detected and index == peak_position(position, corr_len)
                flagged += detected
                at_end += right
                bursts += 1
                if name == "inside" and not right:
                    misses[fraction] = misses.get(fraction, 0) + 1
        figures[name] = (flagged, at_end, bursts)
    for kind in ("noise", "payload"):
        figures[kind] = [0, 0, 0]
    for kind, samples, lead_in in empty_windows(corr_len, amplitude, noise, seed):
        for detected, _, _ in detect_window(samples, lead_in, corr_len, threshold, floor):
            figures[kind][0] += detected
            figures[kind][2] += 1
    figures["misses"] = misses
    return figures


def detection_figures(corr_len=DESIGN_CORR_LEN, floor=DEFAULT_FLOOR,
                      fractions=(0.0, 0.5, -0.5, 0.95, -0.95), amplitude=40.0, noise=2.0, seed=500,
                      step=4):
    """M/E at the true end of inside bursts, and at the span's choice where that differs.

    The threshold is set to 0 so that every confirmed span reports its choice.
    Returns the ratios at the true end of bursts whose span chose it, and the
    count of bursts with no span or another choice.
    """
    positions = range(1, last_step(corr_len) + 1, step)
    ratios = {}
    other = 0
    for position, fraction, samples, lead_in in edge_windows(corr_len, positions, fractions,
                                                             amplitude, noise, seed):
        for k, (detected, index, value) in enumerate(detect_window(samples, lead_in, corr_len, 0, floor)):
            if detected and index == peak_position(position, corr_len):
                n = lead_in + index
                ratios.setdefault(fraction, []).append(value / energy(samples, n, k, corr_len))
            else:
                other += 1
    return ratios, other


def fault_stream(corr_len, position, amplitude=40.0, noise=2.0, lead_in=None, rotation=0.4,
                 phase=0.3, offset=0.3, payload=80, seed=900):
    """One burst on subcarrier 0, its first preamble sample at window index position."""
    lead_in = 4 * corr_len if lead_in is None else lead_in
    pairs = burst(corr_len, payload=payload, amplitude=amplitude, rotation=rotation, phase=phase,
                  offset=offset, seed=seed)
    length = lead_in + WINDOW_SAMPLES + 8
    return build_stream(length, [(0, lead_in + position, pairs)], noise=noise, seed=seed + 1), lead_in


def set_power(samples, n, value):
    samples[n][0] = (value, value, value, value)


def fault_checks(corr_len=DESIGN_CORR_LEN):
    """Each fault of the step rule on subcarrier 0, as (name, expected, got, listed).

    expected is a set of acceptable (detected, index) results. A listed check
    is a known miss of the rule, kept to show its outcome.
    """
    threshold = default_threshold(corr_len)
    end = lambda position: peak_position(position, corr_len)
    checks = []

    def run(name, samples, first, expected, floor=DEFAULT_FLOOR, listed=False):
        detected, index, _ = detect_window(samples, first, corr_len, threshold, floor)[0]
        expected = expected if isinstance(expected, set) else {expected}
        checks.append((name, expected, (detected, index) if detected else (False, None), listed))

    # Floor at the smallest symbol power and one code over it
    samples, first = fault_stream(corr_len, 30, amplitude=20.0, noise=0.0, rotation=0.0, phase=0.0,
                                  offset=0.0)
    run("floor equal to the symbol power", samples, first, (True, end(30)), floor=100)
    run("symbol power one floor step under", samples, first, (False, None), floor=101)

    # First sample at index 0 and 1, at the last start of the margin, past it
    # with the whole preamble in the window, and cut at the window end
    last = last_step(corr_len)
    for position, expected in ((0, {(False, None), (True, end(0))}), (1, (True, end(1))),
                               (last, (True, end(last))),
                               (last + 1, {(False, None), (True, end(last + 1))}),
                               (WINDOW_SAMPLES + 1 - 2 * corr_len, {(False, None), (True, WINDOW_SAMPLES - 1)}),
                               (WINDOW_SAMPLES + 2 - 2 * corr_len, (False, None)),
                               (WINDOW_SAMPLES + 3 - 2 * corr_len, (False, None))):
        samples, first = fault_stream(corr_len, position)
        run("first preamble sample at %d" % position, samples, first, expected)

    # Cut preambles with one sample over the floor at 129-2L
    for position in (WINDOW_SAMPLES + 2 - 2 * corr_len, WINDOW_SAMPLES + 3 - 2 * corr_len):
        samples, first = fault_stream(corr_len, position)
        set_power(samples, first + WINDOW_SAMPLES + 1 - 2 * corr_len, 20)
        run("cut at %d, sample over the floor at %d" % (position, WINDOW_SAMPLES + 1 - 2 * corr_len),
            samples, first, (False, None))

    # One-sample dip in payload, and a dip of two that forms a guard
    samples, first = fault_stream(corr_len, -40)
    set_power(samples, first + 61, 0)
    run("one-sample dip in payload", samples, first, (False, None))
    samples, first = fault_stream(corr_len, -40)
    set_power(samples, first + 60, 0)
    set_power(samples, first + 61, 0)
    run("two-sample dip in payload opens a span", samples, first,
        {(True, end(62) + offset) for offset in (-1, 0, 1)} | {(False, None)})

    # Weak bursts, at twice the floor and near it
    samples, first = fault_stream(corr_len, 20, amplitude=23.0)
    run("symbol power 2,116, twice the floor", samples, first, (True, end(20)))
    samples, first = fault_stream(corr_len, 20, amplitude=16.5, noise=6.0)
    run("symbol power 1,089 in noise 6, near the floor", samples, first, (True, end(20)), listed=True)

    # A noise sample over the floor in the guard, one to four samples before the step
    for distance in (1, 2, 3, 4):
        samples, first = fault_stream(corr_len, 40)
        set_power(samples, first + 40 - distance, 20)
        run("noise sample over the floor %d before the step" % distance, samples, first,
            {(True, end(40)), (False, None)} if distance in (2, 3) else (True, end(40)),
            listed=distance in (2, 3))

    # A window opened at count 0 after a reset
    samples, first = fault_stream(corr_len, 1, lead_in=0)
    run("window at count 0, first preamble sample at 1", samples, first, (False, None))
    samples, first = fault_stream(corr_len, 3, lead_in=0)
    run("window at count 0, first preamble sample at 3", samples, first, (True, end(3)))
    samples, first = fault_stream(corr_len, 0, lead_in=0)
    run("window at count 0, first preamble sample at 0", samples, first, {(False, None), (True, end(0))})
    return checks


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------


def write_case(folder, corr_len, threshold, samples, entries, grants, words, events,
               gap_percent=0, reset=None, abandoned=0, floor=DEFAULT_FLOOR):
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
    header.append(floor)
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

    # Metrics just over 2^22 at the true end and under it beside the end, so
    # that every bit of the span compare decides the chosen index
    corr_len = 16
    rng = random.Random(610)
    bursts = []
    for k in range(SUBCARRIERS):
        amplitude = 92.0 + 0.5 * k
        payload, _ = payload_symbols(20, rng)
        symbols = upsample([complex(-p, -p) * amplitude for p in PREAMBLE_X[corr_len]]
                           + [s * amplitude for s in payload])
        turn = cmath.exp(0.4j * k)
        bursts.append((k, 104 + 5 * k, [(x * turn, x * turn * cmath.exp(0.9j)) for x in symbols]))
    cases["high_metric"] = dict(
        corr_len=corr_len, threshold=default_threshold(corr_len), length=400, bursts=bursts,
        entries=[(100, 0x0F22)], grants=[0], gap=10, noise=1.0)

    cases.update(detection_cases())
    return cases


def set_sample(samples, n, subcarrier, value):
    """Sets every component of one sample, so that its power is 4 value^2."""
    samples[n][subcarrier] = (value, value, value, value)


def detection_cases():
    """Cases for each fault of the step rule, at the design's CORR_LEN."""
    corr_len = DESIGN_CORR_LEN
    threshold = default_threshold(corr_len)
    last_start = WINDOW_SAMPLES + 1 - 2 * corr_len
    edges = (0.0, 0.5, 0.95, -0.95)
    by_group = tuple(offset for offset in edges for _ in range(4))
    cases = {}

    # Floor at the symbol power and one step over it, no rotation and no noise
    bursts = []
    for k in range(SUBCARRIERS):
        pairs = burst(corr_len, payload=40, amplitude=20.0, seed=400 + k)
        bursts.append((k, 200 + 1 + 7 * k, pairs))
    for floor, name in ((100, "floor_equal_6"), (101, "floor_over_6")):
        cases[name] = dict(
            corr_len=corr_len, threshold=threshold, floor=floor, length=400, bursts=bursts,
            entries=[(200, 0x4100 + floor)], grants=[0], gap=10, noise=0.0)

    # First preamble sample at 0, 1, the last start and one past it
    positions = [(k, (0, 1, last_step(corr_len), last_start + 1)[k % 4]) for k in range(SUBCARRIERS)]
    cases["step_edges_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400,
        bursts=spread_bursts(corr_len, 200, positions, seed=420, offsets=by_group),
        entries=[(200, 0x4200)], grants=[0], gap=10)

    # Offsets at the edge of the range against the threshold default
    cases["offset_range_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400,
        bursts=spread_bursts(corr_len, 100, [(k, 4 + 6 * k) for k in range(SUBCARRIERS)],
                             seed=440, offsets=(0.95, -0.95)),
        entries=[(100, 0x4300)], grants=[0], gap=10)

    # Dips of one and of two samples in payload
    bursts = spread_bursts(corr_len, 200, [(k, -40) for k in range(SUBCARRIERS)], seed=460,
                           offsets=edges, payload=120)
    edits = []
    for k in range(SUBCARRIERS):
        index = 21 + 5 * k
        edits.append((k, 200 + index, 0))
        if k >= 8:
            edits.append((k, 200 + index - 1, 0))
    cases["payload_dip_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400, bursts=bursts, edits=edits,
        entries=[(200, 0x4400)], grants=[0], gap=10)

    # Weak bursts, at twice the floor and near it in stronger noise
    positions = [(k, 20 + 6 * k) for k in range(SUBCARRIERS)]
    cases["weak_burst_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400,
        bursts=spread_bursts(corr_len, 200, positions, seed=480, offsets=edges, amplitude=23.0,
                             noise=0.0),
        entries=[(200, 0x4500)], grants=[0], gap=10)
    cases["weak_noisy_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400,
        bursts=spread_bursts(corr_len, 200, positions, seed=500, offsets=edges, amplitude=16.5,
                             noise=0.0),
        entries=[(200, 0x4600)], grants=[0], gap=10, noise=6.0)

    # One sample over the floor one to four samples before the first preamble sample
    positions = [(k, 20 + 6 * k) for k in range(SUBCARRIERS)]
    edits = [(k, 200 + 20 + 6 * k - (1 + k % 4), 20) for k in range(SUBCARRIERS)]
    cases["guard_noise_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=400,
        bursts=spread_bursts(corr_len, 200, positions, seed=520, offsets=by_group),
        edits=edits, entries=[(200, 0x4700)], grants=[0], gap=10)

    # A window at count 0 after the first reset
    positions = [(k, k % 4) for k in range(SUBCARRIERS)]
    cases["start_at_zero_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=300,
        bursts=spread_bursts(corr_len, 0, positions, seed=540, offsets=by_group),
        entries=[(0, 0x4800)], grants=[-100], gap=10)

    # A port reset in mid-window, then a window at count 0 whose guard reads
    # the flags of samples before the reset, with bursts that cross the reset
    split = 180
    first = spread_bursts(corr_len, 100, [(k, 10 + 3 * k) for k in range(SUBCARRIERS)], seed=560,
                          payload=4)
    second = spread_bursts(corr_len, split, [(k, (0, 1, 2, -3, -20)[k % 5]) for k in range(SUBCARRIERS)],
                           seed=580, offsets=edges, payload=80)
    cases["reset_to_zero_6"] = dict(
        corr_len=corr_len, threshold=threshold, length=split + 300, bursts=first + second,
        entries=[(100, 0x4901), (0, 0x4902)], grants=[0, -100], gap=10,
        reset=dict(count=split, kind=1, entries=1, grants=1))
    return cases


def build_cases(root):
    for name, case in sorted(case_definitions().items()):
        samples = build_stream(case["length"], case["bursts"], noise=case.get("noise", 2.0),
                               seed=len(name))
        for subcarrier, n, value in case.get("edits", []):
            set_sample(samples, n, subcarrier, value)
        floor = case.get("floor", DEFAULT_FLOOR)
        model = PartitionModel(case["corr_len"], case["threshold"], floor)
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
                   case["entries"], case["grants"], words, events, case["gap"], reset, abandoned,
                   floor)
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
    parser.add_argument("--faults", action="store_true")
    parser.add_argument("--cases", metavar="DIR")
    parser.add_argument("--corr-len", type=int, default=16)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--floor", type=lambda text: int(text, 0), default=DEFAULT_FLOOR)
    parser.add_argument("--amplitude", type=float, default=40.0)
    parser.add_argument("--noise", type=float, default=2.0)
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
    threshold = default_threshold(args.corr_len) if args.threshold is None else args.threshold
    settings = ("CORR_LEN %d, threshold 0x%02x (M/E %.4f), floor 0x%02x (P %d), amplitude %g, noise %g"
                % (args.corr_len, threshold, threshold / 16, args.floor, FLOOR_UNIT * args.floor,
                   args.amplitude, args.noise))
    if args.detection:
        ratios, other = detection_figures(args.corr_len, args.floor, amplitude=args.amplitude,
                                          noise=args.noise)
        print(settings)
        print("offset   bursts  smallest  1st pct   median    largest   under threshold")
        everything = []
        for fraction, values in sorted(ratios.items()):
            values.sort()
            everything += values
            print("%+.2f    %5d   %.3f     %.3f     %.3f     %.3f     %d"
                  % (fraction, len(values), values[0], values[len(values) // 100],
                     values[len(values) // 2], values[-1], sum(v < threshold / 16 for v in values)))
        everything.sort()
        print("all      %5d   %.3f     %.3f     %.3f     %.3f     %d"
              % (len(everything), everything[0], everything[len(everything) // 100],
                 everything[len(everything) // 2], everything[-1],
                 sum(v < threshold / 16 for v in everything)))
        print("bursts without a span at the true end: %d" % other)
    if args.edges:
        figures = edge_figures(args.corr_len, threshold, args.floor, amplitude=args.amplitude,
                               noise=args.noise)
        print(settings)
        for name, label in (("early", "preamble 1 to 2L-1 early"), ("inside", "preamble inside"),
                            ("edge", "preamble at 0 or past margin"),
                            ("cut", "preamble cut at the end"), ("noise", "noise only"),
                            ("payload", "payload only")):
            flagged, at_end, bursts = figures[name]
            print("%-28s subcarriers %5d  flagged %5d (%6.2f %%)  at the true end %5d (%6.2f %%)"
                  "  elsewhere %4d (%5.2f %% of flagged)"
                  % (label, bursts, flagged, 100.0 * flagged / bursts, at_end, 100.0 * at_end / bursts,
                     flagged - at_end, 100.0 * (flagged - at_end) / max(flagged, 1)))
        print("inside, missed or misplaced by offset: %s"
              % ", ".join("%+.2f: %d" % item for item in sorted(figures["misses"].items())))
    if args.faults:
        checks = fault_checks(args.corr_len)
        for name, expected, got, listed in checks:
            verdict = "pass" if got in expected else ("listed miss" if listed else "FAIL")
            print("%-48s expected %-30s got %-14s %s"
                  % (name, " or ".join(map(str, sorted(expected, key=str))), got, verdict))
        failed = [name for name, expected, got, listed in checks if got not in expected and not listed]
        listed = [name for name, expected, got, listed in checks if got not in expected and listed]
        print("%d of %d fault checks pass, %d listed misses, %d failures"
              % (len(checks) - len(failed) - len(listed), len(checks), len(listed), len(failed)))
        if failed:
            raise SystemExit(1)
    if args.cases:
        build_cases(args.cases)


if __name__ == "__main__":
    main()
