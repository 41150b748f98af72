"""Writes the softmax update vectors: python3 -m model.softmax_vectors tests/cases/softmax_vectors.hex"""

import random
import sys

from model.kvb_softmax import (NEGATIVE_INFINITY, NEGATIVE_ZERO, ONE, POSITIVE_INFINITY, bits_of, fp32_subtract,
                               p, update)

COMMAND = "python3 -m model.softmax_vectors tests/cases/softmax_vectors.hex"


def product_tie(factor):
    """An s whose product with the factor lies exactly halfway between two FP32 numbers."""
    significand = (factor & 0x7FFFFF) | 0x800000
    zeros = (significand & -significand).bit_length() - 1
    odd = significand >> zeros
    for dropped in (23, 24):
        width = dropped - zeros
        candidate = ((1 << (width - 1)) * pow(odd, -1, 1 << width)) % (1 << width)
        while candidate < 1 << 24:
            if candidate >= 1 << 23 and (candidate * significand).bit_length() == dropped + 24:
                return (127 << 23) | (candidate - (1 << 23))
            candidate += 1 << width
    raise ValueError("no tie for this factor")


def special_cases():
    two, three = bits_of(2.0), bits_of(3.0)
    largest = 0x7F7FFFFF
    cases = []

    # first page, including a masked row and a stale state
    cases += [
        (0x7FC00000, 0x7FC00000, three, two, 1),
        (three, two, bits_of(-5.5), bits_of(7.25), 1),
        (NEGATIVE_INFINITY, 0, NEGATIVE_INFINITY, 0, 1),
        (three, two, NEGATIVE_INFINITY, 0, 1),
        (three, two, 0x00000001, 0x807FFFFF, 1),
    ]

    # masked first page after a head that left state, s ignored
    nine, forty = bits_of(9.0), bits_of(40.0)
    cases += [(nine, forty, NEGATIVE_INFINITY, s, 1)
              for s in (0x7FC00000, 0xFFFFFFFF, POSITIVE_INFINITY, bits_of(15.0))]

    # masked row on a later page
    cases += [
        (three, two, NEGATIVE_INFINITY, 0, 0),
        (NEGATIVE_INFINITY, 0, NEGATIVE_INFINITY, 0, 0),
        (bits_of(-90.0), POSITIVE_INFINITY, NEGATIVE_INFINITY, two, 0),
    ]

    # state still minus infinity
    cases += [
        (NEGATIVE_INFINITY, 0, three, two, 0),
        (NEGATIVE_INFINITY, 0, bits_of(-100.0), bits_of(0.125), 0),
    ]

    # equal maxima, signed zeros, subnormal inputs
    cases += [
        (two, two, two, two, 0),
        (0, two, NEGATIVE_ZERO, two, 0),
        (NEGATIVE_ZERO, two, 0, two, 0),
        (0x00000001, two, NEGATIVE_ZERO, two, 0),
        (two, two, three, 0x00000001, 0),
        (two, two, three, 0x80400000, 0),
    ]

    # d at and beyond -126
    cases += [
        (bits_of(126.0), ONE, 0, ONE, 0),
        (0, ONE, bits_of(126.0), ONE, 0),
        (bits_of(63.0), ONE, bits_of(-63.0), ONE, 0),
        (bits_of(63.0), ONE, bits_of(-63.00001), ONE, 0),
        (bits_of(126.5), ONE, 0, ONE, 0),
        (bits_of(-200.0), bits_of(5.0), bits_of(200.0), ONE, 0),
        (largest, ONE, largest ^ 0x80000000, ONE, 0),
        (largest ^ 0x80000000, ONE, largest, ONE, 0),
    ]

    # d near zero
    cases += [
        (0x00C00000, ONE, 0x00800000, ONE, 0),
        (bits_of(1.0), ONE, 0x3F7FFFFF, ONE, 0),
        (0x3F7FFFFF, ONE, bits_of(1.0), ONE, 0),
        (bits_of(1.0 + 2 ** -16), ONE, bits_of(1.0), ONE, 0),
    ]

    # sums that overflow, underflow or meet a zero factor
    cases += [
        (two, largest, two, largest, 0),
        (two, POSITIVE_INFINITY, bits_of(200.0), two, 0),
        (bits_of(200.0), two, two, POSITIVE_INFINITY, 0),
        (two, POSITIVE_INFINITY, three, two, 0),
        (three, 0x00800000, bits_of(4.0), 0, 0),
        (three, 0x00800000, bits_of(3.0 + 2 ** -22), 0, 0),
        (bits_of(126.0), 0, 0, 0x00800001, 0),
        (bits_of(10.0), bits_of(2.0 ** -120), 0, bits_of(2.0 ** -100), 0),
    ]

    # rounding ties in the sum and in the product
    cases += [
        (0, bits_of(16777216.0), 0, ONE, 0),
        (0, 0x4B800001, 0, ONE, 0),
        (0, ONE, 0, 0x4B800001, 0),
    ]
    for m in (bits_of(0.3), bits_of(5.7), bits_of(17.9), bits_of(100.1)):
        factor = p(fp32_subtract(0, m) | 0x80000000)
        cases.append((m, 0, 0, product_tie(factor), 0))
        cases.append((0, product_tie(factor), m, 0, 0))
    return cases


def random_cases(generator, count):
    cases = []
    for _ in range(count):
        spread = generator.choice([1.0, 8.0, 40.0, 150.0])
        m = bits_of(generator.uniform(-spread, spread))
        t = bits_of(generator.uniform(-spread, spread))
        l = bits_of(generator.uniform(0.0, 4096.0))
        s = bits_of(generator.uniform(0.0, 16.0))
        cases.append((m, l, t, s, 0))
    return cases


def row_sequences(generator, rows, pages):
    cases = []
    for _ in range(rows):
        m = l = 0
        for page in range(pages):
            if generator.random() < 0.15:
                t, s = NEGATIVE_INFINITY, 0
            else:
                t = bits_of(generator.gauss(0.0, 6.0))
                s = bits_of(generator.uniform(1.0, 16.0))
            first_page = 1 if page == 0 else 0
            cases.append((m, l, t, s, first_page))
            m, l, _, _ = update(m, l, t, s, first_page)
    return cases


def main():
    generator = random.Random(2024)
    cases = special_cases() + random_cases(generator, 300) + row_sequences(generator, 8, 12)

    with open(sys.argv[1], "w") as out:
        out.write(f"// generated by: {COMMAND}\n")
        out.write("// first_page m l t s m' l' a b, FP32 patterns, one vector a line\n")
        for m, l, t, s, first_page in cases:
            result = update(m, l, t, s, first_page)
            words = [first_page, m, l, t, s, *result]
            out.write(" ".join(f"{word:08x}" for word in words) + "\n")


if __name__ == "__main__":
    main()
