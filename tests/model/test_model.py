"""Reference model self-test"""

import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import vdet_model as vm  # noqa: E402

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases"))


def flat_entry(**fields):
    values = dict(last=0, ax=0, ay=0, aw=0, ah=0, bx=0, by=0, bw=0, bh=0,
                  shift=0, t=0, vote_lo=0, vote_hi=0)
    values.update(fields)
    return vm.Entry(**values)


def frame_words(image):
    words = []
    for y, row in enumerate(image):
        for x, pixel in enumerate(row):
            flags = 0
            if x == 0:
                flags = 0x200 if y == 0 else 0x100
            words.append(flags | int(pixel))
    return words


class Sampling(unittest.TestCase):
    def test_mirror_symmetry_all_widths(self):
        for w in range(12, 65):
            rows, columns = vm.patch_coordinates(0, w, 40)
            for u in range(64):
                self.assertEqual(columns[u] + columns[63 - u], w - 1, "w=%d u=%d" % (w, u))
            top = 40 - (w >> 1) + 1
            for v in range(32):
                self.assertEqual((rows[v] - top) + (rows[31 - v] - top), (w >> 1) - 1,
                                 "w=%d v=%d" % (w, v))
            self.assertEqual(min(columns), 0)
            self.assertEqual(max(columns), w - 1)
            self.assertEqual(max(rows), 40)
            self.assertEqual(min(rows), top)


class Symmetry(unittest.TestCase):
    def test_symmetric_patch_scores_zero(self):
        rng = random.Random(5)
        profile = [rng.randrange(256) for _ in range(33)]
        profile[32] = profile[30]
        q = np.array([[profile[abs(u - 31)] for u in range(64)] for _ in range(32)])
        swept = vm.sweep(q)
        self.assertTrue((swept.D[15] == 0).all())
        self.assertEqual(swept.sym_score, 0)
        self.assertEqual(swept.half_width, 0)

    def test_edges_outside_patch_are_zero(self):
        q = np.zeros((32, 64), dtype=np.int64)
        q[:, 63] = 200
        edges = vm.edge_rows(q)
        self.assertEqual(edges[0, 62], 200)
        self.assertEqual(edges[0, 63], 0)
        self.assertEqual(edges[0, 0], 0)

    def test_worst_score_fits_20_bits(self):
        q = np.zeros((32, 64), dtype=np.int64)
        q[:, 0::4] = 255
        q[:, 1::4] = 255
        self.assertLess(vm.sweep(q).sym_score, 1 << 20)


class IntegralAndNorm(unittest.TestCase):
    def test_integral_exact_at_maximum(self):
        q = np.full((32, 64), 255, dtype=np.int64)
        ii = vm.integral(q)
        self.assertEqual(int(ii[15, 31]), 65024)
        self.assertEqual(vm.rect_sum(ii, 0, 0, 31, 15), 65024)
        self.assertEqual(vm.rect_sum(ii, 1, 1, 31, 15), 65024 - 127 * (32 + 16 - 1))

    def test_rectangle_clipped_at_edges(self):
        q = np.full((32, 64), 16, dtype=np.int64)
        ii = vm.integral(q)
        self.assertEqual(vm.rect_sum(ii, 30, 14, 31, 15), 8 * 4)

    def test_flat_patch_norm_is_one(self):
        for value in (0, 1, 77, 255):
            self.assertEqual(vm.norm(np.full((32, 64), value)), 1)

    def test_norm_of_two_levels(self):
        q = np.zeros((32, 64), dtype=np.int64)
        q[:, :32] = 200
        self.assertEqual(vm.norm(q), 1600)


class Cascade(unittest.TestCase):
    def setUp(self):
        self.ii = vm.integral(np.full((32, 64), 100, dtype=np.int64))

    def test_stage_sum_zero_passes(self):
        entries = [flat_entry(vote_hi=5), flat_entry(vote_hi=-5, last=1)]
        result = vm.cascade(self.ii, 1, entries, 2)
        self.assertTrue(result.passed)
        self.assertEqual(result.stages, 1)

    def test_negative_stage_rejects(self):
        entries = [flat_entry(vote_hi=5, last=1), flat_entry(vote_hi=-1, last=1),
                   flat_entry(vote_hi=9, last=1)]
        result = vm.cascade(self.ii, 1, entries, 3)
        self.assertFalse(result.passed)
        self.assertEqual(result.stages, 1)

    def test_stages_saturate(self):
        entries = [flat_entry(last=1, vote_hi=1)] * 512
        result = vm.cascade(self.ii, 1, entries, 512)
        self.assertTrue(result.passed)
        self.assertEqual(result.stages, 63)

    def test_length_zero_passes_without_stage(self):
        entries = [flat_entry(last=1, vote_hi=-1)] * 512
        result = vm.cascade(self.ii, 1, entries, 0)
        self.assertTrue(result.passed)
        self.assertEqual(result.stages, 0)

    def test_length_above_512_acts_as_512(self):
        entries = [flat_entry(vote_hi=1)] * 511 + [flat_entry(vote_hi=-600)]
        self.assertFalse(vm.cascade(self.ii, 1, entries, 1023).passed)
        self.assertFalse(vm.cascade(self.ii, 1, entries, 512).passed)
        self.assertTrue(vm.cascade(self.ii, 1, entries, 511).passed)

    def test_last_entry_ends_stage(self):
        entries = [flat_entry(vote_hi=-1)] * 512
        result = vm.cascade(self.ii, 1, entries, 3)
        self.assertFalse(result.passed)
        self.assertEqual(len(result.trace or []), 0)
        traced = vm.cascade(self.ii, 1, entries, 3, trace=True)
        self.assertEqual(len(traced.trace), 3)
        self.assertTrue(traced.trace[-1].stage_end)

    def test_threshold_floor_shift(self):
        # f = SA - SB = 0 and thr = (-3 * 5) >> 2 = -4, so f >= thr
        entry = flat_entry(t=-3, vote_lo=-7, vote_hi=2, last=1)
        result = vm.cascade(self.ii, 5, [entry], 1, trace=True)
        self.assertEqual(result.trace[0].thr, -4)
        self.assertEqual(result.trace[0].vote, 2)

    def test_entry_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            word = rng.getrandbits(64)
            self.assertEqual(vm.encode_entry(vm.decode_entry(word)), word)


class FrontEnd(unittest.TestCase):
    def scene(self):
        rng = np.random.default_rng(11)
        image = rng.integers(100, 110, size=(200, 320))
        image[20:40, 100] = 250
        image[20:40, 119] = 250
        image[40, 100:120] = 10
        return image

    def test_projection_row_zero_ignores_old_contents(self):
        regs = vm.make_regs(40, 300, 0xFFFFF, 0)
        words = frame_words(self.scene())
        clean = vm.FrontEnd(regs).run(words)
        rng = np.random.default_rng(2)
        dirty = vm.FrontEnd(regs, proj=rng.integers(0, 2048, size=320)).run(words)
        self.assertEqual(clean.proposals, dirty.proposals)
        self.assertTrue((clean.proj == dirty.proj).all())
        self.assertEqual(clean.proposals, [vm.Proposal(1, 40, 100, 20)])

    def test_pixels_before_frame_start_ignored(self):
        regs = vm.make_regs(40, 300, 0xFFFFF, 0)
        words = [0x100 | 5, 7, 9, vm.IDLE] + frame_words(self.scene())
        front = vm.FrontEnd(regs).run(words)
        self.assertEqual(front.frame, 1)
        self.assertEqual(front.geometry_errors, 0)
        self.assertEqual(len(front.proposals), 1)

    def test_geometry_errors_once_per_frame(self):
        regs = vm.make_regs(40, 300, 0xFFFFF, 0)
        image = self.scene()
        words = frame_words(image)
        long_row = words[:320 * 5] + [1, 2, 3] + words[320 * 5:]
        short_rows = long_row[:320 * 9 + 3] + long_row[320 * 9 + 3 + 10:]
        front = vm.FrontEnd(regs).run(short_rows + words)
        self.assertEqual(front.frame, 2)
        self.assertEqual(front.geometry_errors, 1)

    def test_missing_rows_counted_at_next_frame(self):
        regs = vm.make_regs(40, 300, 0xFFFFF, 0)
        words = frame_words(self.scene())
        front = vm.FrontEnd(regs).run(words[:320 * 150] + words)
        self.assertEqual(front.geometry_errors, 1)
        front = vm.FrontEnd(regs).run(words + words[:320 * 150])
        self.assertEqual(front.geometry_errors, 0)

    def test_continued_run_not_proposed(self):
        regs = vm.make_regs(40, 300, 0xFFFFF, 0)
        image = self.scene()
        image[41, 110:130] = 10
        front = vm.FrontEnd(regs).run(frame_words(image))
        self.assertEqual(front.proposals, [vm.Proposal(1, 40, 100, 20)])


def loop_record(image, frame, y, x0, w, words, regs):
    # Recompute one record with plain loops, as a check on the array code.
    h = w >> 1
    top = y - h + 1
    q = [[int(image[top + (((2 * v + 1) * h) >> 6)][x0 + (((2 * u + 1) * w) >> 7)])
          for u in range(64)] for v in range(32)]

    def edge(v, u):
        return abs(q[v][u + 1] - q[v][u - 1]) if 1 <= u <= 62 else 0

    # sweep
    best = None
    for k in range(8):
        totals = []
        for a in range(32):
            c = 16 + a
            totals.append(sum(abs(edge(v, c - d) - edge(v, c + d))
                              for v in range(32) for d in range(1, 4 * k + 5)))
        n = min(totals) * vm.R_TABLE[k]
        if best is None or n < best[0]:
            best = (n, k, totals.index(min(totals)))
    n, half_width, axis = best

    # integral image and norm
    b = [[(q[2 * j][2 * i] + q[2 * j][2 * i + 1] + q[2 * j + 1][2 * i] + q[2 * j + 1][2 * i + 1]) >> 3
          for i in range(32)] for j in range(16)]

    def ii(i, j):
        return sum(b[jj][k] for jj in range(j + 1) for k in range(i + 1)) if i >= 0 and j >= 0 else 0

    s1 = sum(map(sum, q))
    s2 = sum(value * value for row in q for value in row)
    norm = max(math.isqrt(((s2 >> 11) - (s1 >> 11) ** 2) * 256), 1)

    # cascade
    def rect(x, yy, width, height):
        x1, y1 = min(x + width, 31), min(yy + height, 15)
        return (ii(x1, y1) - ii(x - 1, y1) - ii(x1, yy - 1) + ii(x - 1, yy - 1)) % 65536

    def field(word, low, bits):
        value = (word >> low) & ((1 << bits) - 1)
        return value - (1 << bits) if value >> (bits - 1) else value

    length = min(regs[3], 512)
    total = stages = 0
    passed = True
    for index in range(length):
        word = words[index]
        f = rect((word >> 58) & 31, (word >> 54) & 15, (word >> 49) & 31, (word >> 45) & 15) \
            - (rect((word >> 40) & 31, (word >> 36) & 15, (word >> 31) & 31, (word >> 27) & 15) << ((word >> 25) & 3))
        thr = (field(word, 14, 11) * norm) >> 2
        total += field(word, 7, 7) if f < thr else field(word, 0, 7)
        if word >> 63 or index == length - 1:
            if total < 0:
                passed = False
                break
            stages, total = min(stages + 1, 63), 0
    vehicle = passed and (n >> 8) <= regs[2]
    return ((frame % 16) << 60 | y << 52 | x0 << 43 | w << 36 | vehicle << 35 | passed << 34
            | stages << 28 | axis << 23 | half_width << 20 | (n >> 8))


class LoopReference(unittest.TestCase):
    def test_records_match_loop_version(self):
        case = os.path.join(CASES, "frames")
        regs, entries, words = vm.read_case(case)
        front = vm.FrontEnd(regs).run(words)
        cascade_words = vm.read_hex(os.path.join(case, "cascade.hex"))
        for proposal in front.proposals[:6] + [p for p in front.proposals if p.w == 64]:
            with self.subTest(box=proposal):
                result = vm.evaluate_box(front.images[proposal.frame], proposal, entries, regs)
                expected = loop_record(front.images[proposal.frame], *proposal, cascade_words, regs)
                self.assertEqual(result.record, expected)


class StoredCases(unittest.TestCase):
    def test_cases_match_fresh_run(self):
        root = CASES
        names = sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))
        self.assertEqual(names, ["busy_idle", "cascade", "contention", "edges", "frames", "held_frame", "line_wrap",
                                 "long_stage", "proj_init", "resets", "short_gap", "short_rows", "workload"])
        for name in names:
            with self.subTest(case=name):
                self.assertEqual(vm.check_case(os.path.join(root, name), quiet=True), 0)


if __name__ == "__main__":
    unittest.main()
