#!/usr/bin/env python3
"""Writes the vectors of the lane's divider bench, with quotients from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dre_model as model

CASES = os.path.join(ROOT, "tests", "cases")

NUMERATOR_BITS = 46
NUMERATOR_LOW = -(1 << (NUMERATOR_BITS - 1))
NUMERATOR_HIGH = (1 << (NUMERATOR_BITS - 1)) - 1

# The lane's two uses: the matrix inverse (wide) and the Gauss-Newton steps (narrow)
MODES = {
    "wide": {"flag": 1, "digits": 8, "low": -32768, "high": 32767, "divisor_bits": 32},
    "narrow": {"flag": 0, "digits": 6, "low": -2047, "high": 2047, "divisor_bits": 36},
}

# Frames and settings whose fits supply the step divisions
STEP_CASES = ["work0.work", "work1.work_b", "work2.wide", "work0.narrow", "work1.exact",
              "work0.exact_b", "lattice.overlap", "edge.edge", "clip.clip", "corner.corner"]

CLASSES = ["model_inverse", "model_step", "exact", "remainder_low", "remainder_high",
           "digit_boundary", "saturation", "extreme", "random"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def settings_of(name):
    writes = [(value >> 32, value & 0xFFFFFFFF)
              for value in read_hex(os.path.join(CASES, "settings", name + ".hex"))
              if value != 0xFFFFFFFFFF]
    return model.Settings.from_writes(writes)


def expected(mode, numerator, divisor):
    return model.clamp(model.divide(numerator, divisor), MODES[mode]["low"], MODES[mode]["high"])


class Recorder:
    """Catches every division of the model, marked wide inside the matrix inverse."""

    def __init__(self):
        self.divide = model.divide
        self.matrix_inverse = model.matrix_inverse
        self.wide = False
        self.calls = []

    def __enter__(self):
        def divide(numerator, denominator):
            self.calls.append(("wide" if self.wide else "narrow", numerator, denominator))
            return self.divide(numerator, denominator)

        def matrix_inverse(matrix):
            self.wide = True
            try:
                return self.matrix_inverse(matrix)
            finally:
                self.wide = False

        model.divide = divide
        model.matrix_inverse = matrix_inverse
        return self

    def __exit__(self, *exc):
        model.divide = self.divide
        model.matrix_inverse = self.matrix_inverse


def log_uniform(rng, low, high):
    """Integer in [low, high] with its bit length drawn evenly."""
    bits = rng.randint(low.bit_length(), high.bit_length())
    value = rng.randint(1 << (bits - 1), (1 << bits) - 1)
    return min(max(value, low), high)


class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.seen = set()
        self.counts = {(name, mode): 0 for name in CLASSES for mode in MODES}

    def add(self, kind, mode, numerator, divisor):
        if not NUMERATOR_LOW <= numerator <= NUMERATOR_HIGH:
            return
        if not 1 <= divisor < 1 << MODES[mode]["divisor_bits"]:
            return
        key = (mode, numerator, divisor)
        if key in self.seen:
            return
        self.seen.add(key)
        self.rows.append((kind, mode, numerator, divisor, expected(mode, numerator, divisor)))
        self.counts[(kind, mode)] += 1

    def add_quotient(self, kind, mode, quotient, remainder, divisor):
        """Both signs of quotient * divisor + remainder, with 0 <= remainder < divisor."""
        if not 0 <= remainder < divisor:
            return
        magnitude = abs(quotient) * divisor + remainder
        self.add(kind, mode, magnitude, divisor)
        self.add(kind, mode, -magnitude, divisor)


def divisor_sets(rng, step_divisors):
    """Divisors of each mode: the lane's own range first, then small and random ones."""
    inverse = [1 << 27, (1 << 27) + 1, (1 << 28) - 1, 1 << 28, (1 << 28) + 1, 3 << 29,
               1 << 31, (1 << 32) - 1]
    inverse += [log_uniform(rng, 1 << 27, (1 << 32) - 1) for _ in range(24)]
    small = [1, 2, 3, 5, 7, 64, 65, 0xFFFF]
    wide = inverse + small + [log_uniform(rng, 8, 1 << 27) for _ in range(8)]

    steps = sorted(step_divisors)
    picked = [steps[0], steps[-1]] + rng.sample(steps, min(22, len(steps)))
    narrow = picked + [1 << 35, (1 << 36) - 1] + small
    narrow += [log_uniform(rng, 8, (1 << 36) - 1) for _ in range(8)]
    return {"wide": wide, "narrow": narrow}


def build(rng):
    vectors = Vectors(rng)

    # Matrix inverses of the case settings, the exact_b family and random matrices
    matrices = [settings_of(name[:-4]).loaded().matrix
                for name in sorted(os.listdir(os.path.join(CASES, "settings")))]
    matrices += [(16384 + k, -k, k, 16384 - k) for k in range(1, 161)]
    while len(matrices) < 16 + 160 + 300:
        matrix = tuple(rng.randint(-32768, 32767) for _ in range(4))
        if rng.random() < 0.5:
            matrix = (16384 + rng.randint(-2048, 2048), rng.randint(-1024, 1024),
                      rng.randint(-1024, 1024), 16384 + rng.randint(-2048, 2048))
        matrices.append(matrix)
    with Recorder() as recorder:
        for matrix in matrices:
            model.matrix_inverse(matrix)

        # Step divisions of the model's fits on the listed cases
        for name in STEP_CASES:
            frame, settings = name.split(".")
            pixels = read_hex(os.path.join(CASES, "frames", frame + ".hex"))
            model.records(pixels, settings_of(settings))
    step_divisors = []
    for mode, numerator, divisor in recorder.calls:
        if mode == "wide":
            vectors.add("model_inverse", mode, numerator, divisor)
        else:
            vectors.add("model_step", mode, numerator, divisor)
            step_divisors.append(divisor)
    if not step_divisors:
        sys.exit("div_vectors: the model's fits gave no step division")
    divisors = divisor_sets(rng, step_divisors)

    for mode, settings in MODES.items():
        digits = settings["digits"]
        limit = settings["high"]

        # Exact quotients and remainders near zero and near the divisor
        for divisor in divisors[mode]:
            quotients = [0, 1, 2, 3, 4, 5, limit - 1, limit]
            quotients += [rng.randint(0, limit) for _ in range(8)]
            quotients += [int("3" * rng.randint(1, digits), 4) for _ in range(4)]
            for quotient in quotients:
                vectors.add_quotient("exact", mode, quotient, 0, divisor)
                for remainder in sorted({1, 2, 41, 42, 43, 64, rng.randint(1, 64)}):
                    vectors.add_quotient("remainder_low", mode, quotient, remainder, divisor)
                    vectors.add_quotient("remainder_high", mode, quotient, divisor - remainder,
                                         divisor)

        # Quotients next to every radix-4 digit boundary
        boundaries = set()
        for place in range(digits):
            for digit in (1, 2, 3):
                for offset in (-1, 0, 1):
                    boundaries.add(digit * 4 ** place + offset)
            boundaries.add(4 ** (place + 1) - 1)
        for quotient in sorted(boundaries):
            for divisor in rng.sample(divisors[mode], 8):
                for remainder in (0, 1, divisor - 1, rng.randrange(divisor)):
                    vectors.add_quotient("digit_boundary", mode, quotient, remainder, divisor)

        # Quotients next to the saturation limits and past the digits
        overflow = 4 ** digits
        for quotient in (limit - 1, limit, limit + 1, limit + 2, 3 * 4 ** (digits - 1) - 1,
                         3 * 4 ** (digits - 1), overflow - 1, overflow, overflow + 1, 2 * overflow,
                         32768, 32769):
            for divisor in rng.sample(divisors[mode], 12):
                for remainder in (0, 1, divisor - 1):
                    vectors.add_quotient("saturation", mode, quotient, remainder, divisor)

        # Numerator and divisor extremes
        largest = (1 << settings["divisor_bits"]) - 1
        for numerator in (NUMERATOR_LOW, NUMERATOR_LOW + 1, NUMERATOR_HIGH, -1, 0, 1):
            for divisor in (1, 2, 3, largest - 1, largest):
                vectors.add("extreme", mode, numerator, divisor)

        # Random operands, and random quotients with random remainders
        for _ in range(1500):
            divisor = rng.choice(divisors[mode])
            vectors.add("random", mode, rng.randint(NUMERATOR_LOW, NUMERATOR_HIGH), divisor)
            quotient = log_uniform(rng, 1, 2 * limit)
            vectors.add_quotient("random", mode, quotient, rng.randrange(divisor), divisor)
        for _ in range(500):
            divisor = log_uniform(rng, 1, (1 << settings["divisor_bits"]) - 1)
            numerator = rng.choice((-1, 1)) * log_uniform(rng, 1, NUMERATOR_HIGH)
            vectors.add("random", mode, numerator, divisor)

    rng.shuffle(vectors.rows)
    return vectors, step_divisors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    vectors, step_divisors = build(random.Random(args.seed))

    # One line a division: wide, numerator, divisor and quotient in hexadecimal, then the class
    with open(args.out, "w") as handle:
        handle.write("%d\n" % len(vectors.rows))
        for kind, mode, numerator, divisor, quotient in vectors.rows:
            handle.write("%d %012x %09x %04x %s\n" % (
                MODES[mode]["flag"], numerator & ((1 << NUMERATOR_BITS) - 1), divisor,
                quotient & 0xFFFF, kind))

    print("div_vectors: seed %d, %d vectors in %s" % (args.seed, len(vectors.rows), args.out))
    print("div_vectors: step divisors from %d to %d (%d divisions of the model's fits)"
          % (min(step_divisors), max(step_divisors), len(step_divisors)))
    print("div_vectors: %-16s %7s %7s" % ("class", "wide", "narrow"))
    for kind in CLASSES:
        print("div_vectors: %-16s %7d %7d"
              % (kind, vectors.counts[(kind, "wide")], vectors.counts[(kind, "narrow")]))


if __name__ == "__main__":
    main()
