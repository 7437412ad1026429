"""Unit tests of the reference model against small hand-worked examples."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dunkeld_im as dim  # noqa: E402


def words_from_matrix(diagonal, off_diagonal):
    """Covariance words from a diagonal and a dict {(j, k): (re, im)} with j < k."""
    words = []
    for n in range(4):
        words.append(diagonal[2 * n] | diagonal[2 * n + 1] << 32)
    for e in dim.OFF_DIAGONAL:
        re, im = off_diagonal.get(dim.PAIRS[e], (0, 0))
        words.append((re & 0xFFFFFFFF) | (im & 0xFFFFFFFF) << 32)
    return words


def run_votes(votes, length, config, timing=dim.Timing()):
    """Segments of one chirp at full rate with the given voting positions."""
    tracker = dim.BurstTracker()
    closed = []
    for index in range(length):
        def close(kind, first, last, count, burst_first, index=index):
            closed.append((kind, first, last, count, index))
        tracker.step(index, index in votes, index == length - 1, config, lambda: None, close)
    return closed


class Detector(unittest.TestCase):
    def test_envelope(self):
        self.assertEqual(dim.envelope(3, -7), 8)
        self.assertEqual(dim.envelope(-32768, 100), 32818)
        self.assertEqual(dim.envelope(-32768, -32768), 49152)
        self.assertEqual(dim.envelope(0, -1), 1)

    def test_hit_is_strict(self):
        # floor 25.0, threshold 4.0: the envelope must exceed 100
        floor = 25 << 8
        self.assertFalse(dim.channel_hit(100, 0, floor, 0x40, 0x40))
        self.assertTrue(dim.channel_hit(101, 0, floor, 0x40, 0x40))
        self.assertTrue(dim.channel_hit(0, 101, floor, 0x40, 0x40))
        # fractional floor bits are dropped before the compare
        self.assertFalse(dim.channel_hit(100, 0, floor + 0xFF, 0x40, 0x40))

    def test_floor_rounds_down(self):
        self.assertEqual(dim.next_floor(1000, 0, 6), 984)
        self.assertEqual(dim.next_floor(0xFFFF00, 0, 6), 0xFFFF00 - 262140)
        self.assertEqual(dim.next_floor(0, 100, 10), 25)
        self.assertEqual(dim.next_floor(0, 100, 0), 25600)

    def test_vote_counts_and_reset_floor(self):
        model = dim.DunkeldIM()
        loud = dim.pack([(30000, 0)] * 8)
        model.push(loud, 1, 1, 1)
        self.assertEqual(model.stats["votes"], 0)
        self.assertEqual(model.floors[0], 0xFFFF00 + (((30000 << 8) - 0xFFFF00) >> 6))

    def test_k_zero_votes_on_silence(self):
        model = dim.DunkeldIM()
        model.push(dim.Config(k=0).to_word(), 2, 1, 1)
        model.push(0, 1, 1, 2)
        self.assertEqual(model.stats["votes"], 1)


class Bursts(unittest.TestCase):
    def test_cut_at_512(self):
        config = dim.Config(d_pre=0, d_post=0)
        closed = run_votes(set(range(600)), 700, config)
        self.assertEqual(closed, [("cut", 0, 511, 512, 512), ("gap", 512, 599, 88, 664)])

    def test_merge_at_gap_63(self):
        config = dim.Config(d_pre=0, d_post=0)
        self.assertEqual(run_votes({10, 74}, 200, config), [("gap", 10, 74, 2, 139)])

    def test_no_merge_at_gap_64(self):
        config = dim.Config(d_pre=0, d_post=0)
        self.assertEqual(run_votes({10, 75}, 200, config),
                         [("gap", 10, 10, 1, 75), ("gap", 75, 75, 1, 140)])

    def test_dilation_clipped_and_tlast(self):
        config = dim.Config(d_pre=8, d_post=8)
        self.assertEqual(run_votes({3, 95}, 100, config),
                         [("gap", 0, 11, 1, 84), ("tlast", 87, 99, 1, 99)])

    def test_tail_without_vote(self):
        # 520 positions with D_POST 20: the tail after the cut holds dilation only
        config = dim.Config(d_pre=8, d_post=20)
        closed = run_votes(set(range(8, 500)), 700, config)
        self.assertEqual(closed, [("cut", 0, 511, 492, 512), ("gap", 512, 519, 0, 592)])


class Covariance(unittest.TestCase):
    def test_outer_terms(self):
        terms = dim.outer_terms([(1, 2), (3, -1)] + [(0, 0)] * 6)
        # x0 conj(x0) = 5, x0 conj(x1) = (1 + 2j)(3 + 1j) = 1 + 7j, x1 conj(x1) = 10
        self.assertEqual(terms[0], (5, 0))
        self.assertEqual(terms[1], (1, 7))
        self.assertEqual(terms[dim.PAIRS.index((1, 1))], (10, 0))

    def test_full_scale_drain(self):
        acc = dim.zero_accumulators()
        x = [(-32768, -32768)] * 8
        for _ in range(512):
            acc = dim.accumulate(acc, x)
        self.assertEqual(acc[0], (1 << 40, 0))
        shift, words = dim.drain_words(acc)
        self.assertEqual(shift, 10)
        self.assertEqual(words[0], (1 << 30) | (1 << 30) << 32)
        self.assertEqual(words[4], 1 << 30)

    def test_shift_rounds_down(self):
        acc = dim.zero_accumulators()
        acc[0] = (3 << 31, 0)
        acc[1] = (5, -5)
        shift, words = dim.drain_words(acc)
        self.assertEqual(shift, 2)
        self.assertEqual(words[0] & 0xFFFFFFFF, 3 << 29)
        self.assertEqual(words[4], 1 | (0xFFFFFFFE << 32))


class Solver(unittest.TestCase):
    def test_toy_three_channels(self):
        # R = [[2, 1, 0], [1, 2, 0], [0, 0, 1]]: start in channel 0, the lowest
        # of the two largest diagonal entries, and converge towards (1, 1, 0).
        words = words_from_matrix([2, 2, 1, 0, 0, 0, 0, 0], {(0, 1): (1, 0)})
        trace = []
        v = dim.solve(words, trace)
        first = [w[0][0] for w in trace], [w[1][0] for w in trace]
        self.assertEqual(first[0], [16384, 20480, 28672, 20992, 31232, 23360, 17504, 26248])
        self.assertEqual(first[1], [8192, 16384, 26624, 20480, 30976, 23296, 17488, 26240])
        # q = isqrt(26248^2 + 26240^2) = 37114, r = floor(2^32 / 37114) = 115723
        self.assertEqual(v[:3], [(23174, 0), (23167, 0), (0, 0)])
        self.assertEqual(v[3:], [(0, 0)] * 5)

    def test_complex_first_iteration(self):
        # R[0][1] = 3 + 4j: u = R w with w = 16384 in channel 1 (diagonal 9)
        words = words_from_matrix([5, 9, 0, 0, 0, 0, 0, 0], {(0, 1): (3, 4)})
        trace = []
        dim.solve(words, trace)
        # u = (16384 (3 + 4j), 9 * 16384); M = 147456, n = 3
        self.assertEqual(trace[0][:2], [(6144, 8192), (18432, 0)])

    def test_single_channel_saturates(self):
        words = words_from_matrix([0, 0, 0, 9, 0, 0, 0, 0], {})
        v = dim.solve(words)
        self.assertEqual(v[3], (32767, 0))
        self.assertEqual(sum(1 for c in v if c != (0, 0)), 1)

    def test_zero_covariance(self):
        self.assertTrue(dim.is_zero(dim.solve([0] * 32)))


class Projection(unittest.TestCase):
    def test_rounding(self):
        v = [(16384, 0)] + [(0, 0)] * 7
        # s = (49152 + 16384) >> 15 = 2, v s = (32768 + 16384) >> 15 = 1
        z, _ = dim.project([(3, 0)] + [(0, 0)] * 7, v)
        self.assertEqual(z[0], (2, 0))
        # s = (-49152 + 16384) >> 15 = -1, v s = (-16384 + 16384) >> 15 = 0
        z, _ = dim.project([(-3, 0)] + [(0, 0)] * 7, v)
        self.assertEqual(z[0], (-3, 0))

    def test_saturation(self):
        v = [(11585, 0)] * 8
        y = [(-32768, 0)] + [(32767, 0)] * 7
        # s = (11585 * 196601 + 16384) >> 15 = 69508, v s = 24574
        z, saturated = dim.project(y, v)
        self.assertEqual(z[0], (-32768, 0))
        self.assertEqual(z[1], (8193, 0))
        self.assertEqual(saturated, 1)

    def test_zero_vector_passes(self):
        y = [(123, -456)] * 8
        self.assertEqual(dim.project(y, dim.ZERO_VECTOR)[0], y)


class DrainOccupancy(unittest.TestCase):
    def chirp(self, model, length, slot):
        for index in range(length):
            slot += 1
            data = dim.pack([(2000, 0)] * 8)
            model.push(data, int(index == 0), int(index == length - 1), slot)
        return slot

    def test_continuation_reuses_vector(self):
        # K = 0: one 1,026-position burst, the last segment closes one slot
        # after the cut that took the drain copy
        model = dim.DunkeldIM()
        model.push(dim.Config(k=0).to_word(), 2, 1, 1)
        self.chirp(model, 1026, 1)
        segments = [(s.first, s.last, s.kind, s.mode) for s in model.segments]
        self.assertEqual(segments, [(0, 511, "cut", "own"), (512, 1023, "cut", "own"),
                                    (1024, 1025, "tlast", "reuse")])
        self.assertIs(model.segments[2].vector, model.segments[1].vector)
        self.assertEqual(model.segments[2].margin,
                         dim.LOAD_CYCLES + 1 + dim.DRAIN_CYCLES - dim.SLOT_CYCLES)

    def test_first_segment_unrepaired(self):
        # votes at 35 and 100 without dilation: the gap closing of the first
        # burst and the TLAST closing of the second fall on position 100
        model = dim.DunkeldIM()
        config = dim.Config(k=8, thr_env=0x14, thr_slope=0xFF, tau=0, d_pre=0, d_post=0)
        model.push(config.to_word(), 2, 1, 1)
        quiet = dim.pack([(100, 0)] * 8)
        loud = dim.pack([(20000, 0)] * 8)
        model.push(quiet, 1, 1, 2)
        slot = 2
        for index in range(101):
            slot += 1
            model.push(loud if index in (35, 100) else quiet,
                       int(index == 0), int(index == 100), slot)
        segments = [(s.first, s.last, s.kind, s.mode) for s in model.segments]
        self.assertEqual(segments, [(35, 35, "gap", "own"), (100, 100, "tlast", "unrepaired")])
        beats = model.output()
        self.assertEqual(beats[1 + 35][1], 0xFF << 1)
        self.assertEqual(beats[1 + 100][1], 1 << 9)
        self.assertEqual(beats[1 + 100][0], loud)
        self.assertEqual(beats[1 + 100][2], 1)


class Beats(unittest.TestCase):
    def test_chirp_tracking(self):
        model = dim.DunkeldIM()
        model.push(5, 0, 0, 1)
        model.push(dim.Config(k=9, bypass=1).to_word() | 1 << 200, 3, 0, 2)
        model.push(6, 1, 0, 3)
        model.push(7, 1, 0, 4)
        model.push(dim.Config().to_word(), 2, 1, 5)
        model.push(8, 0, 1, 6)
        model.push(9, 0, 1, 7)
        self.assertEqual(model.output(), [(6, 1, 0), (7, 0, 0), (8, 0, 1)])
        self.assertEqual(model.chirps[0].config, dim.Config(k=9, bypass=1))
        self.assertEqual(model.stats["dropped"], 2)


if __name__ == "__main__":
    unittest.main()
