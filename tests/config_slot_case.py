#!/usr/bin/env python3
# =============================================================================
# config_slot_case.py : windows and model words for config_slot_tb
# =============================================================================

import argparse
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

import estimator

CORR_LEN = 6
SEED     = 23

# Step and forgetting pairs that the bench can meet in a slot, in file order
SETTINGS = ((0xC8, 3), (0x40, 3), (0x40, 1), (0xC8, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases", "config_slot"))
    arguments = parser.parse_args()
    rng = random.Random(SEED)

    # One burst of amplitude 40 on every subcarrier of every port
    buffers = []
    trailers = []
    inputs = []
    for port in range(4):
        tag = rng.randrange(1 << 16)
        start = rng.randrange(1 << 32)
        macros = [[0] * estimator.WINDOW_SAMPLES for _ in range(8)]
        peaks = []
        for k in range(16):
            window, peak, _ = estimator.burst_case(CORR_LEN, rng, amplitude=40.0)
            for i, sample in enumerate(window):
                macros[k // 2][i] |= estimator.pack_sample(sample) << (32 * (k % 2))
            peaks.append(peak)
            inputs.append((window, peak, tag, 16 * port + k))
        buffers.extend(macros)
        trailers.append(estimator.trailer_bits(tag, start, [1] * 16, peaks))

    # Model words under each setting
    expected = []
    for mu0, shift in SETTINGS:
        for window, peak, tag, index in inputs:
            expected.append(estimator.estimate(window, True, peak, tag, index, mu0, shift, CORR_LEN))

    # A slot that tears between two settings must not match either of them
    for index in range(64):
        words = [expected[64 * s + index] for s in range(len(SETTINGS))]
        if len(set(words)) != len(words):
            sys.exit("error: two settings give one word for subcarrier %d" % index)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "settings.hex"), "w") as handle:
        handle.write("%08x\n" % CORR_LEN)
        handle.write("%08x\n" % len(SETTINGS))
        for mu0, shift in SETTINGS:
            handle.write("%08x\n" % (shift << 8 | mu0))
    with open(os.path.join(arguments.out, "buffers.hex"), "w") as handle:
        for macro in buffers:
            for word in macro:
                handle.write("%016x\n" % word)
    with open(os.path.join(arguments.out, "trailers.hex"), "w") as handle:
        for trailer in trailers:
            handle.write("%044x\n" % trailer)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write("%064x\n" % word)
    print("wrote", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
