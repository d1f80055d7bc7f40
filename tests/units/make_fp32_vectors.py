#!/usr/bin/env python3
"""Write FP32 multiplier and adder test vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from fp32 import add, multiply  # noqa: E402

CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x01800000, 0x80FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001, 0x3F7FFFFF, 0x3FFFFFFF, 0x3F000000,
    0x3EFFFFFF, 0x40000000, 0x40400000, 0x33800000, 0x34000000, 0x4B000000, 0x4B800000,
    0x1F800000, 0x20000000, 0x1F7FFFFF, 0x5F800000, 0x5F7FFFFF, 0x5F000000, 0x7F000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFF800001, 0x7FBFFFFF, 0xFFFFFFFF,
]


def word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def sparse_fraction(rng):
    # Keep only the top bits so that rounding ties come often
    kept = rng.randint(0, 14)
    return (rng.getrandbits(kept) << (23 - kept)) if kept else 0


def random_pair(rng, kind):
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    a = word(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
    exponent_a = (a >> 23) & 0xFF
    if kind == 1:
        # Exponents close together, both signs, for the near and far adder paths
        exponent_b = max(1, min(254, exponent_a + rng.randint(-4, 4)))
        return a, word(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
    if kind == 2:
        # Cancellation within a few units in the last place
        return a, (a ^ 0x80000000) + rng.randint(-3, 3)
    if kind == 3:
        # Products and sums at the edges of the exponent range
        edge = rng.choice([127, 128, 126, 381, 380, 382, 2, 255, 508])
        total = edge + rng.randint(-3, 3)
        exponent_a = max(1, min(254, total // 2 + rng.randint(-40, 40)))
        exponent_b = max(1, min(254, total - exponent_a))
        return (word(rng.getrandbits(1), exponent_a, rng.getrandbits(23)),
                word(rng.getrandbits(1), exponent_b, rng.getrandbits(23)))
    if kind == 4:
        # Sparse mantissas for rounding ties
        exponent_b = max(1, min(254, exponent_a + rng.randint(-30, 30)))
        return (word(rng.getrandbits(1), exponent_a, sparse_fraction(rng)),
                word(rng.getrandbits(1), exponent_b, sparse_fraction(rng)))
    # Small exponents, where sums and products flush to zero
    return (word(rng.getrandbits(1), rng.randint(1, 6), rng.getrandbits(23)),
            word(rng.getrandbits(1), rng.randint(0, 6), rng.getrandbits(23)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    pairs = [(a, b) for a in CORNERS for b in CORNERS]
    pairs += [random_pair(rng, index % 6) for index in range(arguments.count)]

    with open(arguments.output, "w") as handle:
        for a, b in pairs:
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            handle.write(f"{a:08x} {b:08x} {multiply(a, b):08x} {add(a, b):08x}\n")
    print(f"wrote {len(pairs)} vectors to {arguments.output}")


if __name__ == "__main__":
    main()
