"""Self-test of the softmax model: python3 -m unittest model.test_kvb_softmax"""

import math
import random
import unittest
from decimal import Decimal, getcontext
from pathlib import Path

from model import kvb_softmax as sm
from model.kvb_softmax import bits_of, value_of

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def reference_round(value):
    """FP32 rounding of a double through the C cast, with FTZ after rounding.

    Doubles carry more than twice the FP32 precision, so rounding a sum or a
    product of two FP32 numbers first to double and then to FP32 gives the
    correctly rounded result. Near the subnormal range the value is scaled up
    first, which rounds it to 24 bits with an unbounded exponent.
    """
    if value != 0 and abs(value) < 2.0 ** -100:
        rounded = value_of(bits_of(value * 2.0 ** 100)) * 2.0 ** -100
        if abs(rounded) < 2.0 ** -126:
            return sm.SIGN_BIT if value < 0 else 0
        return bits_of(rounded)
    try:
        return bits_of(value)
    except OverflowError:
        return sm.POSITIVE_INFINITY if value > 0 else sm.NEGATIVE_INFINITY


def random_normal(generator, low=-30, high=30, negative=True):
    exponent = generator.randint(low, high) + 127
    sign = generator.randint(0, 1) if negative else 0
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


class Table(unittest.TestCase):

    def test_table_matches_high_precision(self):
        getcontext().prec = 60
        for n in range(65):
            exact = Decimal(2) ** (Decimal(n) / 64) * 2 ** 23
            self.assertEqual(sm.TABLE[n], int(exact.to_integral_value()), n)
            self.assertGreater(abs(exact - int(exact) - Decimal("0.5")), Decimal("1e-6"))
        self.assertEqual(sm.TABLE[0], 8388608)
        self.assertEqual(sm.TABLE[64], 16777216)


class Arithmetic(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(7)

    def test_multiply_matches_rounding(self):
        for _ in range(20000):
            x = random_normal(self.generator, -70, 70)
            y = random_normal(self.generator, -70, 70)
            expected = reference_round(value_of(x) * value_of(y))
            self.assertEqual(sm.fp32_multiply(x, y), expected, (hex(x), hex(y)))

    def test_add_matches_rounding(self):
        for _ in range(20000):
            x = random_normal(self.generator, -126, -90)
            y = random_normal(self.generator, -126, -90) if self.generator.random() < 0.5 \
                else (x ^ sm.SIGN_BIT) + self.generator.randint(-3, 3)
            expected = reference_round(value_of(x) + value_of(y))
            self.assertEqual(sm.fp32_add(x, y), expected, (hex(x), hex(y)))
        for _ in range(20000):
            x = random_normal(self.generator)
            y = random_normal(self.generator)
            expected = reference_round(value_of(x) + value_of(y))
            self.assertEqual(sm.fp32_add(x, y), expected, (hex(x), hex(y)))

    def test_overflow_and_flush(self):
        largest = 0x7F7FFFFF
        self.assertEqual(sm.fp32_add(largest, largest), sm.POSITIVE_INFINITY)
        self.assertEqual(sm.fp32_multiply(largest, bits_of(2.0)), sm.POSITIVE_INFINITY)
        self.assertEqual(sm.fp32_multiply(0x00800000, bits_of(0.5)), 0)
        self.assertEqual(sm.fp32_multiply(0x00400000, bits_of(1.0)), 0)
        self.assertEqual(sm.fp32_add(0x00400000, 0x00400000), 0)
        self.assertEqual(sm.fp32_subtract(0x00C00000, 0x00800000), 0)
        self.assertEqual(sm.fp32_multiply(sm.POSITIVE_INFINITY, 0), 0)

    def test_tininess_after_rounding(self):
        below = 0x3F7FFFFF
        self.assertEqual(sm.fp32_multiply(0x00800001, below), 0x00800000)
        self.assertEqual(sm.fp32_multiply(0x00800000, below), 0)


class PowerOfTwo(unittest.TestCase):

    def test_against_exponential(self):
        generator = random.Random(11)
        worst = 0.0
        for _ in range(20000):
            d = -generator.uniform(0.0, 126.0)
            if generator.random() < 0.2:
                d = -generator.uniform(0.0, 1.0)
            d_bits = bits_of(d)
            got = value_of(sm.p(d_bits))
            worst = max(worst, abs(got - 2.0 ** value_of(d_bits)) / 2.0 ** value_of(d_bits))
        self.assertLess(worst, 4e-5)

    def test_monotonic(self):
        previous = 0.0
        for step in range(126 * 1024, -1, -1):
            got = value_of(sm.p(bits_of(-step / 1024)))
            self.assertGreaterEqual(got, previous)
            previous = got

    def test_special_values(self):
        self.assertEqual(sm.p(sm.NEGATIVE_INFINITY), 0)
        self.assertEqual(sm.p(sm.NEGATIVE_ZERO), sm.ONE)
        self.assertEqual(sm.p(sm.POSITIVE_ZERO), sm.ONE)
        self.assertEqual(sm.p(bits_of(-126.0)), 0x00800000)
        self.assertEqual(sm.p(0xC2FC0001), 0)
        self.assertEqual(sm.p(bits_of(-127.0)), 0)
        self.assertEqual(sm.p(bits_of(-1.0)), bits_of(0.5))
        self.assertEqual(sm.p(bits_of(-20.0)), bits_of(2.0 ** -20))
        self.assertEqual(sm.p(0x80000001), sm.ONE)
        self.assertEqual(sm.p(0x80800000), 0x3F7FFF4F)
        with self.assertRaises(ValueError):
            sm.p(bits_of(1.0))


class Update(unittest.TestCase):

    def test_against_float(self):
        generator = random.Random(5)
        for _ in range(20000):
            m = bits_of(generator.uniform(-40.0, 40.0))
            t = bits_of(generator.uniform(-40.0, 40.0))
            l = bits_of(generator.uniform(0.0, 1000.0))
            s = bits_of(generator.uniform(0.0, 16.0))
            new_m, new_l, a, b = sm.update(m, l, t, s, 0)
            mv, lv, tv, sv = (value_of(x) for x in (m, l, t, s))
            factor = 2.0 ** -abs(mv - tv)
            expected_a, expected_b = (1.0, factor) if mv >= tv else (factor, 1.0)
            self.assertEqual(new_m, m if mv >= tv else t)
            self.assertTrue(math.isclose(value_of(a), expected_a, rel_tol=4e-5, abs_tol=1e-30))
            self.assertTrue(math.isclose(value_of(b), expected_b, rel_tol=4e-5, abs_tol=1e-30))
            self.assertTrue(math.isclose(value_of(new_l), lv * expected_a + sv * expected_b,
                                         rel_tol=1e-4, abs_tol=1e-30))

    def test_rules(self):
        three, two, half = bits_of(3.0), bits_of(2.0), bits_of(0.5)
        infinity = sm.NEGATIVE_INFINITY

        # first page, masked row on the first page
        self.assertEqual(sm.update(0x7FC00000, 0x7FC00000, three, two, 1), (three, two, 0, sm.ONE))
        self.assertEqual(sm.update(infinity, 0, infinity, 0, 1), (infinity, 0, 0, 0))

        # masked first page after a head that left m = 9, l = 40: s is ignored, even NaN
        nine, forty = bits_of(9.0), bits_of(40.0)
        for s in (0x7FC00000, 0xFFFFFFFF, sm.POSITIVE_INFINITY, bits_of(15.0), 0):
            self.assertEqual(sm.update(nine, forty, infinity, s, 1), (infinity, 0, 0, 0))
        self.assertEqual(sm.update(infinity, 0, infinity, two, 0), (infinity, 0, sm.ONE, 0))
        self.assertEqual(sm.update(infinity, 0, half, three, 0), (half, three, 0, sm.ONE))

        # masked row on a later page, and after a masked first page
        self.assertEqual(sm.update(three, two, infinity, 0, 0), (three, two, sm.ONE, 0))
        self.assertEqual(sm.update(infinity, 0, infinity, 0, 0), (infinity, 0, sm.ONE, 0))
        self.assertEqual(sm.update(infinity, 0, three, two, 0), (three, two, 0, sm.ONE))

        # m >= t and m < t
        self.assertEqual(sm.update(three, two, two, two, 0), (three, bits_of(3.0), sm.ONE, half))
        self.assertEqual(sm.update(two, two, three, two, 0), (three, bits_of(3.0), half, sm.ONE))
        self.assertEqual(sm.update(two, two, two, two, 0), (two, bits_of(4.0), sm.ONE, sm.ONE))

        # far apart, sign of s, subnormal inputs
        self.assertEqual(sm.update(bits_of(200.0), two, bits_of(50.0), two, 0),
                         (bits_of(200.0), two, sm.ONE, 0))
        self.assertEqual(sm.update(two, two, three, two | sm.SIGN_BIT, 0),
                         (three, bits_of(3.0), half, sm.ONE))
        self.assertEqual(sm.update(two, two, three, 0x00000001, 0), (three, sm.ONE, half, sm.ONE))
        self.assertEqual(sm.update(0x00000001, two, sm.NEGATIVE_ZERO, two, 0),
                         (0, bits_of(4.0), sm.ONE, sm.ONE))

        # overflowed sum meets a zero factor
        self.assertEqual(sm.update(two, sm.POSITIVE_INFINITY, bits_of(200.0), two, 0),
                         (bits_of(200.0), two, 0, sm.ONE))

    def test_score_values(self):
        three, two, nine, forty = bits_of(3.0), bits_of(2.0), bits_of(9.0), bits_of(40.0)
        infinity = sm.NEGATIVE_INFINITY
        returns = [(0x7FC00000, two), (0xFFC00000, two), (0x7F800001, two), (0xFFFFFFFF, two),
                   (sm.POSITIVE_INFINITY, two), (three, 0x7FC00000), (three, 0xFFC00001),
                   (infinity, 0x7FC00000), (0x7FC00000, 0x7FC00000)]

        # first page: the row starts empty, whatever an earlier head left
        for t, s in returns:
            self.assertTrue(sm.score_value_error(t, s), (hex(t), hex(s)))
            self.assertEqual(sm.update(nine, forty, t, s, 1), (infinity, 0, 0, 0), (hex(t), hex(s)))

        # later page: the row keeps its state, also when it is still empty
        for t, s in returns:
            self.assertEqual(sm.update(nine, forty, t, s, 0), (nine, forty, sm.ONE, 0), (hex(t), hex(s)))
            self.assertEqual(sm.update(infinity, 0, t, s, 0), (infinity, 0, sm.ONE, 0), (hex(t), hex(s)))

        # minus infinity as t and plus infinity as s stay inside the contract
        for t, s in ((infinity, two), (infinity, sm.POSITIVE_INFINITY), (three, sm.POSITIVE_INFINITY),
                     (three, sm.NEGATIVE_INFINITY), (sm.bits_of(-1e30), two)):
            self.assertFalse(sm.score_value_error(t, s), (hex(t), hex(s)))
        self.assertEqual(sm.update(nine, forty, three, sm.POSITIVE_INFINITY, 0),
                         (nine, sm.POSITIVE_INFINITY, sm.ONE, sm.p(bits_of(-6.0))))

    def test_score_value_case(self):
        """The committed case replayed row by row, each row's state carried from its last return."""
        state = {}
        replayed = 0
        for line in (CASES / "score_values.hex").read_text().splitlines():
            if line.startswith("//"):
                continue
            words = [int(word, 16) for word in line.split()]
            first_page, tile, row, t, s = words[1], words[4], words[5], words[6], words[7]
            m, l = state.get((tile, row), (0, 0))
            new_m, new_l, a, b = sm.update(m, l, t, s, first_page)
            self.assertEqual((a, b, new_l), tuple(words[9:12]), line)
            self.assertFalse(sm.is_nan(new_m) or new_m == sm.POSITIVE_INFINITY or sm.is_nan(new_l), line)
            state[(tile, row)] = (new_m, new_l)
            replayed += 1
        self.assertEqual(replayed, 160)

    def test_state_outside_contract(self):
        with self.assertRaises(ValueError):
            sm.update(0x7FC00000, 0, 0, 0, 0)
        with self.assertRaises(ValueError):
            sm.update(sm.POSITIVE_INFINITY, 0, 0, 0, 0)
        with self.assertRaises(ValueError):
            sm.update(0, 0x7FC00000, 0, 0, 0)


if __name__ == "__main__":
    unittest.main()
