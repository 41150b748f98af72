"""Self-test of the block model: python3 -m unittest model.test_kvb_model"""

import unittest
from pathlib import Path

from model import kvb_model as kvb
from model import score_values
from model.kvb_softmax import NEGATIVE_INFINITY, ONE, POSITIVE_INFINITY, bits_of

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def addressed_memory(bad_bursts=()):
    """Each 32-bit word holds its own address; bursts listed by address answer SLVERR."""
    def read_beat(address):
        data = sum((address + 4 * word) << (32 * word) for word in range(8))
        response = 2 if address & ~0x7FF in bad_bursts else 0
        return data, response
    return read_beat


def steady_scores(pass_, k_beats):
    return kvb.tagged_returns(pass_, [(bits_of(pass_.page + row / 16), bits_of(2.0))
                                      for row in range(16)])


HEAD = [
    kvb.Descriptor(k_block=0x100, v_block=0x200, tiles=4, first_page=True),
    kvb.Descriptor(k_block=0x101, v_block=0x201, tiles=2),
    kvb.Descriptor(k_block=0x102, v_block=0x202, tiles=1, last_page=True),
]


class Descriptors(unittest.TestCase):

    def test_field_positions(self):
        word = kvb.Descriptor(k_block=1, v_block=1, tiles=3, first_page=True).pack()
        self.assertEqual(word, 1 | 1 << 29 | 2 << 58 | 1 << 60)
        descriptor = kvb.Descriptor.unpack(0xFFFF_FFFF_FFFF_FFFF)
        self.assertEqual(descriptor, kvb.Descriptor(2 ** 29 - 1, 2 ** 29 - 1, 4, True, True))


class Streams(unittest.TestCase):

    def setUp(self):
        self.result = kvb.run(HEAD, addressed_memory(), steady_scores)

    def test_bursts(self):
        addresses = [burst.address for burst in self.result.bursts]
        self.assertEqual(addresses, [0x80000, 0x100000, 0x80800, 0x100800, 0x81000, 0x101000])
        self.assertTrue(all(burst.length == 63 and burst.size == 5 for burst in self.result.bursts))

    def test_beat_counts_and_tags(self):
        self.assertEqual(len(self.result.k_beats), 32 * 7)
        self.assertEqual(len(self.result.v_beats), 32 * 7)
        self.assertEqual(len(self.result.rescale_rows), 16 * 7)
        contexts = [beat.context for beat in self.result.k_beats[::32]]
        tiles = [beat.tile for beat in self.result.k_beats[::32]]
        self.assertEqual(contexts, [0, 1, 2, 3, 0, 1, 2])
        self.assertEqual(tiles, [0, 1, 2, 3, 0, 1, 0])
        self.assertTrue(all(beat.first == (n % 32 == 0) for n, beat in enumerate(self.result.v_beats)))
        self.assertTrue(all(beat.last == (n % 32 == 31) for n, beat in enumerate(self.result.k_beats)))
        self.assertEqual([beat.last_page for beat in self.result.v_beats[::32]], [False] * 6 + [True])
        self.assertEqual(self.result.retired, 3)
        self.assertFalse(self.result.return_tag or self.result.axi_resp)

    def test_byte_order(self):
        beat = self.result.k_beats[32 * 4 + 5]
        for word in range(16):
            self.assertEqual((beat.data >> (32 * word)) & 0xFFFFFFFF, 0x80800 + 64 * 5 + 4 * word)
        beat = self.result.v_beats[31]
        self.assertEqual(beat.data & 0xFFFFFFFF, 0x100000 + 64 * 31)

    def test_rescale_rows(self):
        first_page = self.result.rescale_rows[0]
        self.assertEqual((first_page.a, first_page.b, first_page.total), (0, ONE, bits_of(2.0)))
        second_page = self.result.rescale_rows[16 * 4]
        self.assertEqual((second_page.context, second_page.tile, second_page.row), (0, 0, 0))
        self.assertEqual(second_page.a, bits_of(0.5))
        self.assertEqual(second_page.total, bits_of(3.0))
        self.assertEqual(second_page.data >> 64, bits_of(3.0))


class Errors(unittest.TestCase):

    def test_error_marks_one_half(self):
        result = kvb.run(HEAD, addressed_memory({0x100800}), steady_scores)
        self.assertTrue(result.axi_resp)
        self.assertFalse(any(beat.error for beat in result.k_beats))
        flagged = [n // 32 for n, beat in enumerate(result.v_beats) if beat.error]
        self.assertEqual(sorted(set(flagged)), [4, 5])
        self.assertEqual(len(flagged), 64)

        result = kvb.run(HEAD, addressed_memory({0x81000}), steady_scores)
        self.assertFalse(any(beat.error for beat in result.v_beats))
        self.assertEqual([n for n, beat in enumerate(result.k_beats) if beat.error], list(range(192, 224)))

    def test_wrong_tag_is_applied_to_expected_row(self):
        def scores(pass_, k_beats):
            returns = steady_scores(pass_, k_beats)
            if pass_.number == 5:
                returns[3] = kvb.Return(returns[3].maximum, returns[3].total, 3, 3, 9)
            return returns
        result = kvb.run(HEAD, addressed_memory(), scores)
        reference = kvb.run(HEAD, addressed_memory(), steady_scores)
        self.assertTrue(result.return_tag)
        self.assertEqual(result.rescale_rows, reference.rescale_rows)

    def test_masked_rows(self):
        def scores(pass_, k_beats):
            return kvb.tagged_returns(pass_, [(NEGATIVE_INFINITY, 0)] * 16)
        result = kvb.run(HEAD, addressed_memory(), scores)
        self.assertEqual({(row.a, row.b, row.total) for row in result.rescale_rows[:64]}, {(0, 0, 0)})
        self.assertEqual({(row.a, row.b, row.total) for row in result.rescale_rows[64:]}, {(ONE, 0, 0)})

    def test_masked_first_page_after_another_head(self):
        first_head = [kvb.Descriptor(k_block=0x300, v_block=0x400, tiles=1, first_page=True, last_page=True)]
        left = kvb.run(first_head, addressed_memory(), lambda pass_, k_beats: kvb.tagged_returns(
            pass_, [(bits_of(9.0), bits_of(40.0))] * 16))
        self.assertEqual(left.state[(0, 3)], (bits_of(9.0), bits_of(40.0)))

        def scores(pass_, k_beats):
            if pass_.page == 0:
                return kvb.tagged_returns(pass_, [(NEGATIVE_INFINITY, 0x7FC00000)] * 16)
            return steady_scores(pass_, k_beats)
        result = kvb.run(HEAD, addressed_memory(), scores, state=left.state)
        row = result.rescale_rows[3]
        self.assertEqual((row.tile, row.row, row.a, row.b, row.total), (0, 3, 0, 0, 0))
        row = result.rescale_rows[64 + 3]
        self.assertEqual((row.a, row.b, row.total), (0, ONE, bits_of(2.0)))
        self.assertEqual(result.state[(0, 3)], (bits_of(2 + 3 / 16), bits_of(3.0)))

    def test_score_values_set_status(self):
        def scores(pass_, k_beats):
            returns = steady_scores(pass_, k_beats)
            if pass_.number == 0:
                returns[2] = kvb.Return(0x7FC00000, returns[2].total, pass_.context, pass_.tile, 2)
            if pass_.number == 4:
                returns[2] = kvb.Return(POSITIVE_INFINITY, returns[2].total, pass_.context, pass_.tile, 2)
            if pass_.number == 6:
                returns[2] = kvb.Return(returns[2].maximum, 0xFFC00000, pass_.context, pass_.tile, 2)
            return returns
        result = kvb.run(HEAD, addressed_memory(), scores)
        reference = kvb.run(HEAD, addressed_memory(), steady_scores)
        self.assertEqual(result.status, kvb.STATUS_SCORE_VALUE)
        self.assertEqual(reference.status, 0)

        # empty on the first page, kept twice, then started from t
        rows = [row for row in result.rescale_rows if (row.tile, row.row) == (0, 2)]
        self.assertEqual([(row.a, row.b, row.total) for row in rows],
                         [(0, 0, 0), (ONE, 0, 0), (ONE, 0, 0)])
        self.assertEqual(result.state[(0, 2)], (NEGATIVE_INFINITY, 0))
        self.assertEqual(result.rescale_rows[:2], reference.rescale_rows[:2])

    def test_plus_infinity_sum_is_no_score_value(self):
        def scores(pass_, k_beats):
            return kvb.tagged_returns(pass_, [(NEGATIVE_INFINITY, POSITIVE_INFINITY), (ONE, POSITIVE_INFINITY)] * 8)
        self.assertFalse(kvb.run(HEAD, addressed_memory(), scores).score_value)

    def test_missing_returns_hold_the_page(self):
        def scores(pass_, k_beats):
            return [] if pass_.number == 6 else steady_scores(pass_, k_beats)
        result = kvb.run(HEAD, addressed_memory(), scores)
        self.assertEqual(len(result.v_beats), 32 * 6)
        self.assertEqual(result.retired, 2)

    def test_state_before_first_page_is_refused(self):
        with self.assertRaises(ValueError):
            kvb.run(HEAD[1:], addressed_memory(), steady_scores)


class Contexts(unittest.TestCase):

    def test_held_until_last_v_credit(self):
        result = kvb.run(HEAD, addressed_memory(), steady_scores)
        self.assertEqual(result.credits_before, [0, 0, 0, 0, 32, 64, 96])
        self.assertEqual(kvb.credits_before_pass(9, 8), 64)

    def test_trace_check(self):
        credits = [("v_credit",)] * 32
        self.assertEqual(kvb.context_violations([("k_first", n) for n in range(4)] + credits + [("k_first", 4)], 4), [])
        # the last V beat of pass 0 granted but its credit not back
        self.assertEqual(kvb.context_violations([("k_first", n) for n in range(4)] + credits[:31] + [("k_first", 4)], 4),
                         [4])


class Registers(unittest.TestCase):

    def test_version_and_status_bits(self):
        self.assertEqual(kvb.VERSION, 2)
        self.assertEqual(kvb.config_word(8), 0x208)
        self.assertEqual([kvb.STATUS_AXI_RESP, kvb.STATUS_AXI_STRAY, kvb.STATUS_RETURN_TAG, kvb.STATUS_SCORE_VALUE],
                         [1, 2, 4, 8])


class Cases(unittest.TestCase):

    def test_score_value_case_is_current(self):
        committed = (CASES / "score_values.hex").read_text().splitlines()
        self.assertEqual(committed, score_values.lines())

    def test_score_value_case_covers_each_kind(self):
        kinds = set()
        for line in score_values.lines():
            if line.startswith("//"):
                continue
            words = line.split()
            first_page, t, s, flagged = int(words[1]), int(words[6], 16), int(words[7], 16), words[8] == "1"
            if flagged:
                kind = "t NaN" if (t & 0x7F800000) == 0x7F800000 and t & 0x7FFFFF else \
                    "t +inf" if t == POSITIVE_INFINITY else "s NaN"
                kinds.add((kind, first_page))
        self.assertEqual(kinds, {(kind, page) for kind in ("t NaN", "t +inf", "s NaN") for page in (0, 1)})


class PageTime(unittest.TestCase):

    def test_figures(self):
        self.assertEqual(kvb.hold_cycles(24), 129)
        self.assertEqual(kvb.hold_cycles(24, credit_latency=1), 130)
        self.assertEqual(kvb.hold_cycles(28, credit_latency=8), 141)
        self.assertEqual(kvb.page_cycles(23), 128)
        self.assertEqual(kvb.page_cycles(24), 129)
        self.assertEqual(kvb.page_cycles(64), 169)
        self.assertGreater(kvb.page_cycles(24, contexts=3), 140)
        self.assertLessEqual(kvb.page_cycles(35), 140)
        self.assertGreater(kvb.page_cycles(36), 140)
        self.assertEqual(kvb.page_cycles(100, contexts=8, credit_latency=51), 128)
        self.assertGreater(kvb.page_cycles(100, contexts=8, credit_latency=52), 128)


if __name__ == "__main__":
    unittest.main()
