#!/usr/bin/env python3
import copy
import math
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import demb_model as model


# arithmetic written from the formulas, apart from the model

def expected_limit(real, imag, ceiling):
    a, b = abs(real), abs(imag)
    m = max(a, b) + math.floor(Fraction(min(a, b), 2))
    if m <= 16 * ceiling:
        return real, imag
    k = 0
    while 2 ** (k + 1) <= m:
        k += 1
    i = math.floor(Fraction(m * 64, 2 ** k)) - 64
    reciprocal = math.floor(Fraction(2 ** 22, 65 + i))
    scale = math.floor(Fraction(ceiling * reciprocal, 4096))
    limited_real = math.floor(Fraction(a * scale, 2 ** k))
    limited_imag = math.floor(Fraction(b * scale, 2 ** k))
    return (-limited_real if real < 0 else limited_real,
            -limited_imag if imag < 0 else limited_imag)


def clamp(value):
    return max(-131072, min(131071, value))


def expected_product(bin_value, coefficient):
    xr, xi = bin_value
    cr, ci = coefficient
    real = math.floor(Fraction(xr * cr - xi * ci + 8192, 16384))
    imag = math.floor(Fraction(xr * ci + xi * cr + 8192, 16384))
    return clamp(real), clamp(imag)


def expected_lane(bin_value, coefficient, ceiling):
    return expected_product(bin_value, expected_limit(*coefficient, ceiling))


def limited_magnitude(real, imag):
    a, b = abs(real), abs(imag)
    return max(a, b) + min(a, b) // 2


def pair_word(bins, pair):
    return (model.pack_complex(*bins[2 * pair])
            | model.pack_complex(*bins[2 * pair + 1]) << 32)


def random_bins(generator, count=model.BINS):
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            for _ in range(count)]


class Bench:

    def __init__(self, segments=None):
        self.band = model.Band(segments)
        self.log = []
        self.idle(model.BAND_RESET_STAGES)

    @property
    def cycle(self):
        return len(self.log)

    def step(self, **inputs):
        outputs = self.band.step(**inputs)
        self.log.append(outputs)
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def access(self, write, address, data=0, **inputs):
        self.step(cfg_req=1, cfg_we=write, cfg_addr=address, cfg_wdata=data, **inputs)
        first = self.step()
        second = self.step()
        assert not first.cfg_ack and second.cfg_ack
        return second.cfg_rdata

    def load(self, coefficients):
        for index, coefficient in enumerate(coefficients):
            self.access(1, model.BAND_COEF + index, model.pack_complex(*coefficient))

    def send(self, bins, pair, sof=None, **inputs):
        self.step(in_data=pair_word(bins, pair), in_valid=1,
                  in_sof=int(pair == 0 if sof is None else sof), **inputs)

    def frame(self, bins, pairs=model.PAIRS):
        start = self.cycle
        for pair in range(pairs):
            self.send(bins, pair)
        return start

    def results(self, start, count):
        return [(entry.out_sof, entry.lanes) for entry in self.log[start:start + count]
                if entry.out_valid]


# arithmetic

class Reciprocal(unittest.TestCase):

    def test_table(self):
        self.assertEqual(len(model.RECIPROCAL), 64)
        self.assertEqual(model.RECIPROCAL[0], 64527)
        self.assertEqual(model.RECIPROCAL[32], 43240)
        self.assertEqual(model.RECIPROCAL[63], 32768)
        for i, entry in enumerate(model.RECIPROCAL):
            self.assertLess(entry, 1 << 16)
            self.assertEqual(entry, math.floor(Fraction(2 ** 22, 65 + i)), i)


CEILINGS = [0x001, 0x010, 0x0C0, 0x0FF, 0x100, 0x1A7, 0x400, 0x5A3, 0x800, 0xBFF]


# smallest and largest m of each interval, in its lowest and highest octave
def interval_ends(ceiling):
    for i in range(64):
        octaves = [k for k in range(16)
                   if -(-(2 ** k * (64 + i)) // 64) <= 49152
                   and -(-(2 ** k * (65 + i)) // 64) - 1 > 16 * ceiling]
        for k in octaves[:1] + octaves[-1:]:
            low = max(-(-(2 ** k * (64 + i)) // 64), 16 * ceiling + 1)
            high = min(-(-(2 ** k * (65 + i)) // 64) - 1, 49152)
            if low <= high:
                yield i, low
                yield i, high


def coefficients_for(m):
    if m <= 32768:
        yield (-m, 0)
        yield (0, -m) if m == 32768 else (0, m)
    b = min(2 * m // 3, 32767)
    a = m - b // 2
    if a <= 32768 and a >= b:
        yield (-a if a == 32768 else a, -b)
        yield (b, -a)


class Limiter(unittest.TestCase):

    def test_interval_ends(self):
        checked = 0
        for ceiling in CEILINGS:
            for i, m in interval_ends(ceiling):
                k = m.bit_length() - 1
                self.assertEqual(math.floor(Fraction(m * 64, 2 ** k)) - 64, i)
                for real, imag in coefficients_for(m):
                    self.assertEqual(limited_magnitude(real, imag), m)
                    result = model.limit(real, imag, ceiling)
                    self.assertEqual(result, expected_limit(real, imag, ceiling),
                                     (ceiling, i, real, imag))
                    self.assertLessEqual(limited_magnitude(*result), 16 * ceiling)
                    checked += 1
        self.assertGreater(checked, 4000)

    def test_known_values(self):
        self.assertEqual(model.limit(4159, 0, 0x100), (4094, 0))
        self.assertEqual(model.limit(-32768, -32768, 0x100), (-2702, -2702))
        self.assertEqual(model.limit(4096, 0, 0x100), (4096, 0))

    def test_ceiling_zero(self):
        self.assertEqual(model.limit(0, 0, 0), (0, 0))
        for real, imag in [(1, 0), (-1, -1), (0, -1), (-32768, 32767), (12345, -6789)]:
            self.assertEqual(model.limit(real, imag, 0), (0, 0))

    def test_ceiling_full(self):
        generator = random.Random(1)
        cases = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]
        cases += random_bins(generator, 2000)
        for real, imag in cases:
            self.assertEqual(model.limit(real, imag, 0xFFF), (real, imag))


SWEEP_CEILINGS = [1, 2, 3, 5, 9, 17, 33, 64, 100, 0x0FF, 0x100, 0x101, 0x1A7, 0x200,
                  0x3FF, 0x400, 0x5A3, 0x7FF, 0x800, 0x9C4, 0xBFF, 0xC00]


# every m on the axes and three diagonals, then a coarse grid
def sweep_coefficients():
    for a in range(1, 32769):
        yield a, 0
        yield a, a
        yield a, a - 1
    for b in range(0, 32769):
        yield 32768, b
    for a in range(0, 32769, 97):
        for b in range(0, a + 1, 97):
            yield a, b


class Sweep(unittest.TestCase):

    def test_bound(self):
        coefficients = [(-a if a == 32768 else a, b, a + b // 2) for a, b in sweep_coefficients()]
        self.assertTrue({m for _, _, m in coefficients} >= set(range(1, 49153)))
        limited = 0
        worst = (0, None)
        lowest_ratio = Fraction(1)
        for ceiling in SWEEP_CEILINGS:
            ceiling_magnitude = 16 * ceiling
            results = [(limited_magnitude(*model.limit(real, imag, ceiling)), real, imag)
                       for real, imag, m in coefficients if m > ceiling_magnitude]
            if not results:
                continue
            limited += len(results)
            highest = max(results)
            lowest = min(results)
            self.assertLessEqual(highest[0], ceiling_magnitude, (ceiling, highest))

            # truncation can cost up to two LSB in the parts, two in s and two in R
            shortfall = Fraction(1024 * ceiling - 65 * lowest[0], 65)
            self.assertLess(shortfall, 6, (ceiling, lowest))
            if shortfall > worst[0]:
                worst = (shortfall, (ceiling,) + lowest)
            if ceiling >= 0x100:
                lowest_ratio = min(lowest_ratio, Fraction(lowest[0], ceiling_magnitude))
        shortfall, (ceiling, after, real, imag) = worst
        print(f"\nsweep: {limited} limited coefficients over {len(SWEEP_CEILINGS)} ceilings, "
              f"m' <= 16C, m' >= 16C*64/65 - {shortfall} "
              f"(C={ceiling}, ({real}, {imag}) gives m'={after}), "
              f"m'/16C >= {float(lowest_ratio):.6f} for C >= 0x100", file=sys.stderr)


class Multiply(unittest.TestCase):

    def test_round_half_up(self):
        cases = [((1, 0), (8192, 0), (1, 0)),
                 ((1, 0), (8191, 0), (0, 0)),
                 ((-1, 0), (8192, 0), (0, 0)),
                 ((-1, 0), (8193, 0), (-1, 0)),
                 ((3, 0), (8192, 0), (2, 0)),
                 ((-3, 0), (8192, 0), (-1, 0)),
                 ((0, 1), (0, 8192), (0, 0)),
                 ((0, 1), (0, 8193), (-1, 0))]
        for bin_value, coefficient, result in cases:
            self.assertEqual(model.multiply(bin_value, coefficient), result,
                             (bin_value, coefficient))

    def test_full_scale(self):
        self.assertEqual(model.multiply((-32768, -32768), (-32768, -32768)), (0, 131071))
        self.assertEqual(model.multiply((-32768, 32767), (-32768, 32767)), (4, -131068))
        self.assertEqual(model.multiply((32767, -32768), (-32768, -32768)), (-131070, 2))
        self.assertEqual(model.multiply((-32768, 0), (-32768, 0)), (65536, 0))

    def test_random(self):
        generator = random.Random(2)
        for _ in range(5000):
            bin_value = tuple(generator.randint(-32768, 32767) for _ in range(2))
            coefficient = tuple(generator.randint(-32768, 32767) for _ in range(2))
            self.assertEqual(model.multiply(bin_value, coefficient),
                             expected_product(bin_value, coefficient))

    def test_merge_saturates(self):
        low = model.pack_lane(-131070, 131000)
        high = model.pack_lane(-131070, 100)
        self.assertEqual(model.unpack_lane(model.merge(low, high)), (-131072, 131071))


class Segments(unittest.TestCase):

    def test_straddling_pair(self):
        self.assertEqual(model.segment(42, 48), 1)
        self.assertEqual(model.segment(43, 48), 2)

    def test_every_bin(self):
        for segments in (16, 32, 48):
            counts = [0] * segments
            for bin_index in range(model.BINS):
                counts[model.segment(bin_index, segments)] += 1
            self.assertTrue(all(count >= model.BINS // segments for count in counts))
            self.assertEqual(sum(counts), model.BINS)


# band ports

def large_coefficients(generator):
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            for _ in range(model.BINS)]


class LoadedBand(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        generator = random.Random(3)
        cls.coefficients = large_coefficients(generator)
        cls.bins = random_bins(generator)
        bench = Bench()
        bench.load(cls.coefficients)
        bench.access(1, model.BAND_CEILING, 0x1A7)
        bench.access(1, model.BAND_COMMIT, 1)
        cls.loaded = bench

    def setUp(self):
        self.bench = copy.deepcopy(self.loaded)

    def expected(self, pair, ceiling=0x1A7, bins=None):
        bins = bins or self.bins
        return tuple(model.pack_lane(*expected_lane(bins[2 * pair + lane],
                                                    self.coefficients[2 * pair + lane],
                                                    ceiling))
                     for lane in range(2))


class BandFrames(LoadedBand):

    def test_committed_state(self):
        bench = self.bench
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 9)
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0x1A7)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 0)

    def test_latency_and_data(self):
        bench = self.bench
        start = bench.frame(self.bins)
        bench.idle(20)
        for pair in range(model.PAIRS):
            output = bench.log[start + pair + model.BAND_LATENCY]
            self.assertEqual(output.out_valid, 1)
            self.assertEqual(output.out_sof, int(pair == 0))
            self.assertEqual(output.lanes, self.expected(pair))
            self.assertEqual(output.out_data,
                             self.expected(pair)[0] | self.expected(pair)[1] << 36)
        after = bench.log[start + model.PAIRS + model.BAND_LATENCY]
        self.assertEqual(after.out_valid, 0)
        self.assertEqual(after.lanes, self.expected(511))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 9)

    def test_gaps(self):
        bench = self.bench
        sent = []
        for pair in range(model.PAIRS):
            sent.append(bench.cycle)
            bench.send(self.bins, pair)
            bench.idle(pair % 3)
        bench.idle(20)
        for pair, cycle in enumerate(sent):
            self.assertEqual(bench.log[cycle + 13].lanes, self.expected(pair))
            self.assertEqual(bench.log[cycle + 13].out_valid, 1)
        self.assertEqual(sum(entry.out_valid for entry in bench.log), model.PAIRS)

    def test_short_frame(self):
        bench = self.bench
        start = bench.frame(self.bins, 100)
        bench.frame(self.bins)
        bench.idle(20)
        results = bench.results(start, 700)
        self.assertEqual(len(results), 612)
        self.assertEqual([index for index, result in enumerate(results) if result[0]],
                         [0, 100])
        self.assertEqual(results[100][1], self.expected(0))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), model.BSTATUS_SHORT | 1 << 9)

    def test_time_out(self):
        bench = self.bench
        bench.frame(self.bins, 10)
        bench.idle(511)
        bench.send(self.bins, 10)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 9 | 1 << 10)
        bench.idle(512 - 3)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_SHORT | 1 << 9)
        start = bench.cycle
        bench.send(self.bins, 11)
        bench.idle(20)
        self.assertEqual(bench.results(start, 20), [])
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_SHORT | model.BSTATUS_LONG | 1 << 9)

    def test_time_out_boundary(self):
        bench = self.bench
        bench.frame(self.bins, 1)
        bench.idle(512)
        start = bench.cycle
        bench.send(self.bins, 1)
        bench.idle(15)
        self.assertEqual(bench.results(start, 15), [])
        bench.access(1, model.BAND_BSTATUS, 0x1F)

        bench.frame(self.bins, 1)
        bench.idle(511)
        start = bench.cycle
        bench.send(self.bins, 1)
        bench.idle(15)
        self.assertEqual(bench.results(start, 15), [(0, self.expected(1))])

    def test_long_and_lone_sof(self):
        bench = self.bench
        bench.send(self.bins, 5, sof=0)
        bench.step(in_data=pair_word(self.bins, 0), in_valid=0, in_sof=1)
        bench.send(self.bins, 6, sof=0)
        bench.idle(20)
        self.assertFalse(any(entry.out_valid for entry in bench.log))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), model.BSTATUS_LONG | 1 << 9)

    def test_write_one_to_clear(self):
        bench = self.bench
        bench.send(self.bins, 5, sof=0)
        bench.access(1, model.BAND_BSTATUS, model.BSTATUS_LONG)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 9)
        bench.send(self.bins, 5, sof=0)
        bench.access(1, model.BAND_BSTATUS, model.BSTATUS_LONG,
                     in_data=0, in_valid=1, in_sof=0)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), model.BSTATUS_LONG | 1 << 9)

    def test_reset(self):
        bench = self.bench
        replacement = [(index, -index) for index in range(model.BINS)]
        bench.load(replacement)
        bench.access(1, model.BAND_COMMIT, 1)
        bench.access(1, model.BAND_CEILING, 0x123)
        bench.access(1, model.BAND_COEF + 4, 7)
        bench.frame(self.bins, 5)
        bench.step(cfg_req=1, cfg_we=0, cfg_addr=0)
        bench.step(core_rst_n=0)
        bench.step(core_rst_n=0)
        bench.step(core_rst_n=0)
        bench.idle(model.BAND_RESET_STAGES)
        self.assertEqual([entry.cfg_ack for entry in bench.log[-5:]], [0, 0, 0, 0, 0])
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 0)
        self.assertEqual(bench.access(0, model.BAND_CEILING), 0xFFF)
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0xFFF)
        self.assertEqual(bench.access(1, model.BAND_COEF + 5, 9), 0)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), model.BSTATUS_ODD)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 0)

        # bank 0 is active again and still holds its table
        start = bench.frame(self.bins, 3)
        bench.idle(16)
        expected = [tuple(model.pack_lane(*expected_lane(self.bins[2 * pair + lane],
                                                         replacement[2 * pair + lane], 0xFFF))
                          for lane in range(2)) for pair in range(3)]
        self.assertEqual([result[1] for result in bench.results(start, 20)], expected)
        bench.access(1, model.BAND_COMMIT, 1)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_ODD | 1 << 8 | 1 << 10)


class BandCommit(LoadedBand):

    def frame_with_commit(self, commit_pair, ceiling=0x300):
        bench = self.bench
        bench.access(1, model.BAND_CEILING, ceiling)
        if commit_pair < 0:
            bench.step(cfg_req=1, cfg_we=1, cfg_addr=model.BAND_COMMIT, cfg_wdata=1)
        start = bench.cycle
        for pair in range(model.PAIRS):
            if pair == commit_pair:
                bench.send(self.bins, pair, cfg_req=1, cfg_we=1,
                           cfg_addr=model.BAND_COMMIT, cfg_wdata=1)
            else:
                bench.send(self.bins, pair)
        bench.frame(self.bins)
        bench.idle(20)
        results = bench.results(start, 1100)
        self.assertEqual(len(results), 1024)
        return results

    def test_commit_before_sof(self):
        results = self.frame_with_commit(-1)
        self.assertEqual(results[5][1], self.expected(5, ceiling=0x300))
        self.assertEqual(results[517][1], self.expected(5, ceiling=0x300))

    def test_commit_with_sof(self):
        results = self.frame_with_commit(0)
        self.assertEqual(results[5][1], self.expected(5))
        self.assertEqual(results[511][1], self.expected(511))
        self.assertEqual(results[517][1], self.expected(5, ceiling=0x300))

    def test_commit_after_sof(self):
        for commit_pair in (1, 300, 511):
            self.setUp()
            results = self.frame_with_commit(commit_pair)
            self.assertEqual(results[5][1], self.expected(5))
            self.assertEqual(results[511][1], self.expected(511))
            self.assertEqual(results[512][1], self.expected(0, ceiling=0x300))

    def test_partial_bank(self):
        bench = self.bench
        bench.access(1, model.BAND_COEF + 6, 1)
        bench.access(1, model.BAND_COEF + 7, 2)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 1)
        results = self.frame_with_commit(-1)
        self.assertEqual(results[3][1], self.expected(3, ceiling=0x300))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_PARTIAL | 1 << 9)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 1)

    def test_paused_frame(self):
        bench = self.bench
        bench.access(1, model.BAND_CEILING, 0x300)
        bench.frame(self.bins, 10)
        bench.access(1, model.BAND_COMMIT, 1)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 8 | 1 << 9 | 1 << 10)
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0x1A7)
        self.assertEqual(bench.access(1, model.BAND_CEILING, 0x055), 0)
        self.assertEqual(bench.access(0, model.BAND_CEILING), 0x300)
        start = bench.cycle
        for pair in range(10, 20):
            bench.send(self.bins, pair)
        bench.frame(self.bins, 10)
        bench.idle(16)
        results = bench.results(start, 40)
        self.assertEqual(results[0][1], self.expected(10))
        self.assertEqual(results[10][1], self.expected(0, ceiling=0x300))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_SHORT | model.BSTATUS_DISCARD | model.BSTATUS_PARTIAL
                         | 1 << 9 | 1 << 10)

    def test_paused_frame_times_out(self):
        bench = self.bench
        bench.access(1, model.BAND_CEILING, 0x300)
        bench.frame(self.bins, 10)
        bench.access(1, model.BAND_COMMIT, 1)
        bench.idle(506)
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0x1A7)
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0x300)

    def test_idle_commit_and_swap(self):
        bench = self.bench
        replacement = [(index, -index) for index in range(model.BINS)]
        bench.load(replacement)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 512)
        bench.access(1, model.BAND_COMMIT, 1)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 0)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 0)
        start = bench.frame(self.bins, 4)
        bench.idle(16)
        expected = [tuple(model.pack_lane(*expected_lane(self.bins[2 * pair + lane],
                                                         replacement[2 * pair + lane], 0x1A7))
                          for lane in range(2)) for pair in range(4)]
        self.assertEqual([result[1] for result in bench.results(start, 20)], expected)

    def test_commit_while_pending(self):
        bench = self.bench
        bench.frame(self.bins, 10)
        bench.access(1, model.BAND_COMMIT, 1)
        bench.access(1, model.BAND_COMMIT, 1)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), 1 << 8 | 1 << 9 | 1 << 10)
        bench.frame(self.bins, 1)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_SHORT | model.BSTATUS_PARTIAL | 1 << 9 | 1 << 10)

    def test_discarded_writes(self):
        bench = self.bench
        bench.frame(self.bins, 10)
        bench.access(1, model.BAND_COMMIT, 1)
        bench.access(1, model.BAND_COEF + 0, 5)
        bench.access(1, model.BAND_COEF + 1, 6)
        bench.access(1, model.BAND_CEILING, 0x001)
        bench.access(1, model.BAND_PROFILE + 0, 0x001)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 0)
        self.assertEqual(bench.access(0, model.BAND_CEILING), 0x1A7)
        self.assertEqual(bench.access(0, model.BAND_BSTATUS),
                         model.BSTATUS_DISCARD | 1 << 8 | 1 << 9 | 1 << 10)

    def test_staging(self):
        bench = self.bench
        bench.access(1, model.BAND_COEF + 8, model.pack_complex(1, 2))
        bench.access(1, model.BAND_COEF + 8, model.pack_complex(3, 4))
        bench.access(1, model.BAND_COEF + 9, model.pack_complex(5, 6))
        bench.access(1, model.BAND_COEF + 11, model.pack_complex(7, 8))
        bench.access(1, model.BAND_COEF + 10, model.pack_complex(9, 10))
        bench.access(1, model.BAND_COEF + 13, model.pack_complex(11, 12))
        self.assertEqual(bench.access(0, model.BAND_BSTATUS), model.BSTATUS_ODD | 1 << 9)
        self.assertEqual(bench.access(0, model.BAND_LOADED), 1)
        self.assertEqual(bench.band.table[0][4],
                         model.pack_complex(3, 4) | model.pack_complex(5, 6) << 32)
        bench.access(1, model.BAND_COEF + 11, model.pack_complex(7, 8))
        self.assertEqual(bench.access(0, model.BAND_LOADED), 2)
        bench.access(1, model.BAND_COEF + 8, model.pack_complex(1, 1))
        bench.access(1, model.BAND_COEF + 9, model.pack_complex(1, 1))
        self.assertEqual(bench.access(0, model.BAND_LOADED), 2)
        self.assertEqual(bench.access(0, model.BAND_COEF + 8), 0)

    def test_base_has_no_profile(self):
        bench = self.bench
        bench.access(1, model.BAND_PROFILE + 3, 0x123)
        self.assertEqual(bench.access(0, model.BAND_PROFILE + 3), 0)
        self.assertEqual(bench.access(0, 0x7FF + 1), 0)


class BandProfile(unittest.TestCase):

    def test_straddling_pair(self):
        generator = random.Random(4)
        coefficients = [(-32768, 32767)] * model.BINS
        bins = random_bins(generator)
        bench = Bench(segments=48)
        bench.load(coefficients)
        bench.access(1, model.BAND_CEILING, 0x0F0)
        self.assertEqual(bench.access(0, model.BAND_PROFILE + 47), 0x0F0)
        profile = [0x100 + 0x10 * entry for entry in range(48)]
        for entry, value in enumerate(profile):
            bench.access(1, model.BAND_PROFILE + entry, value)
        self.assertEqual(bench.access(0, model.BAND_PROFILE + 48), 0)
        bench.access(1, model.BAND_COMMIT, 1)
        start = bench.frame(bins)
        bench.idle(16)
        results = bench.results(start, 530)
        for pair in range(model.PAIRS):
            for lane in range(2):
                bin_index = 2 * pair + lane
                ceiling = profile[bin_index * 48 // 1024]
                self.assertEqual(
                    model.unpack_lane(results[pair][1][lane]),
                    expected_lane(bins[bin_index], coefficients[bin_index], ceiling))
        pair = results[21][1]
        self.assertEqual(model.unpack_lane(pair[0]),
                         expected_lane(bins[42], coefficients[42], profile[1]))
        self.assertEqual(model.unpack_lane(pair[1]),
                         expected_lane(bins[43], coefficients[43], profile[2]))
        self.assertEqual(bench.access(0, model.BAND_CEILING_LIVE), 0x0F0)


# demb ports

class Top(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        generator = random.Random(5)
        cls.coefficients = [large_coefficients(generator) for _ in range(model.BANDS)]
        cls.ceilings = [0x1A7, 0x0C0, 0xFFF, 0x200]
        cls.bins = [random_bins(generator) for _ in range(model.BANDS)]
        demb = model.Demb()
        for band in range(model.BANDS):
            base = model.TOP_BAND_BASE * (band + 1)
            for index, coefficient in enumerate(cls.coefficients[band]):
                demb.submit(1, base + model.BAND_COEF + index, model.pack_complex(*coefficient))
            demb.submit(1, base + model.BAND_CEILING, cls.ceilings[band])
        demb.submit(1, model.TOP_COMMIT, 1)
        run_idle(demb)
        cls.loaded = demb

    def setUp(self):
        self.demb = copy.deepcopy(self.loaded)
        self.log = []

    def expected_lanes(self, band, pair):
        return [model.pack_lane(*expected_lane(self.bins[band][2 * pair + lane],
                                               self.coefficients[band][2 * pair + lane],
                                               self.ceilings[band]))
                for lane in range(2)]

    def drive(self, starts, pairs=model.PAIRS, extra=20):
        # band b starts starts[b] cycles from now, or sends nothing for None
        if isinstance(pairs, int):
            pairs = [pairs] * model.BANDS
        origin = len(self.log)
        cycles = max(start + pairs[band] for band, start in enumerate(starts)
                     if start is not None) + extra
        for offset in range(cycles):
            in_data = in_valid = in_sof = 0
            for band, start in enumerate(starts):
                if start is None or not 0 <= offset - start < pairs[band]:
                    continue
                pair = offset - start
                in_data |= pair_word(self.bins[band], pair) << 64 * band
                in_valid |= 1 << band
                in_sof |= int(pair == 0) << band
            self.log.append(self.demb.step(in_data, in_valid, in_sof))
        return origin

    def output_pair(self, origin, band, pair, start=0):
        entry = self.log[origin + start + pair + model.BAND_LATENCY + 1]
        valid = entry.out_valid >> band & 1
        sof = entry.out_sof >> band & 1
        return valid, sof, entry.lanes[2 * band:2 * band + 2]

    def read(self, address):
        self.demb.submit(0, address)
        run_idle(self.demb)
        return self.demb.replies[-1].data

    def test_registers(self):
        self.assertEqual(self.read(model.TOP_ID), 0x44454D42)
        self.assertEqual(self.read(model.TOP_REVISION), 0)
        self.demb.submit(1, model.TOP_SCRATCH, 0xDEADBEEF)
        self.assertEqual(self.read(model.TOP_SCRATCH), 0xDEADBEEF)
        self.assertEqual(self.read(model.TOP_COMMIT), 0)
        self.assertEqual(self.read(0x0005), 0)
        self.assertEqual(self.read(0x5000), 0)
        for band in range(model.BANDS):
            base = model.TOP_BAND_BASE * (band + 1)
            self.assertEqual(self.read(base + model.BAND_CEILING_LIVE), self.ceilings[band])
            self.assertEqual(self.read(base + model.BAND_BSTATUS), 1 << 9)
        self.demb.submit(1, 0x2000 + model.BAND_COMMIT, 1)
        self.assertEqual(self.read(0x2000 + model.BAND_BSTATUS), 1 << 9)

    def test_commit_reaches_every_band(self):
        for band in range(model.BANDS):
            self.demb.submit(1, model.TOP_BAND_BASE * (band + 1) + model.BAND_CEILING, 0x222)
        self.drive([0, 0, 0, 0], pairs=10)
        self.demb.submit(1, model.TOP_COMMIT, 1)
        for band in range(model.BANDS):
            self.assertEqual(self.read(model.TOP_BAND_BASE * (band + 1) + model.BAND_BSTATUS),
                             1 << 8 | 1 << 9 | 1 << 10)
        self.drive([0, 0, 0, 0], pairs=1)
        for band in range(model.BANDS):
            self.assertEqual(
                self.read(model.TOP_BAND_BASE * (band + 1) + model.BAND_CEILING_LIVE), 0x222)

    def test_latency_and_stitch(self):
        origin = self.drive([0, 0, 0, 0])
        for band in range(model.BANDS):
            for pair in range(model.PAIRS):
                valid, sof, lanes = self.output_pair(origin, band, pair)
                self.assertEqual(sof, int(pair == 0))
                if band > 0 and pair < model.EDGE_PAIRS:
                    self.assertEqual((valid, lanes), (0, [0, 0]))
                    continue
                expected = self.expected_lanes(band, pair)
                if band < 3 and pair >= model.PAIRS - model.EDGE_PAIRS:
                    held = self.expected_lanes(band + 1, pair - (model.PAIRS - model.EDGE_PAIRS))
                    expected = [model.merge(low, high) for low, high in zip(expected, held)]
                self.assertEqual((valid, lanes), (1, expected), (band, pair))
        first = self.log[origin + model.BAND_LATENCY + 1]
        self.assertEqual(first.out_data, sum(lane << 36 * index
                                             for index, lane in enumerate(first.lanes)))
        self.assertEqual(self.log[origin + model.BAND_LATENCY].out_valid, 0)
        self.assertEqual(self.log[origin + model.PAIRS + model.BAND_LATENCY + 1].out_valid, 0)
        self.assertEqual(self.read(model.TOP_STATUS), 0)

    def test_misaligned(self):
        origin = self.drive([0, 1, 0, 0])
        self.assertEqual(self.read(model.TOP_STATUS), model.STATUS_MISALIGN)
        for pair in range(480, 512):
            self.assertEqual(self.output_pair(origin, 0, pair)[2], self.expected_lanes(0, pair))
            self.assertEqual(self.output_pair(origin, 1, pair, start=1)[2],
                             self.expected_lanes(1, pair))
            held = self.expected_lanes(3, pair - 480)
            expected = [model.merge(low, high)
                        for low, high in zip(self.expected_lanes(2, pair), held)]
            self.assertEqual(self.output_pair(origin, 2, pair)[2], expected)

        # realigned frames merge again
        self.demb.submit(1, model.TOP_STATUS, 0xF)
        origin = self.drive([0, 0, 0, 0])
        held = self.expected_lanes(1, 0)
        expected = [model.merge(low, high)
                    for low, high in zip(self.expected_lanes(0, 480), held)]
        self.assertEqual(self.output_pair(origin, 0, 480)[2], expected)
        self.assertEqual(self.read(model.TOP_STATUS), 0)

    def test_lone_frame_start(self):
        self.drive([None, None, 0, None], pairs=1)
        origin = self.drive([0, 0, 0, 0])
        for band in range(model.BANDS - 1):
            for pair in (480, 500, 511):
                held = self.expected_lanes(band + 1, pair - 480)
                expected = [model.merge(low, high)
                            for low, high in zip(self.expected_lanes(band, pair), held)]
                self.assertEqual(self.output_pair(origin, band, pair)[2], expected, (band, pair))
        self.assertEqual(self.read(model.TOP_STATUS), model.STATUS_MISALIGN)

    def test_upper_frame_incomplete(self):
        origin = self.drive([0, 0, 0, 0], pairs=[512, 10, 512, 512])
        for pair in (480, 489, 490, 511):
            expected = self.expected_lanes(0, pair)
            if pair < 490:
                expected = [model.merge(low, high) for low, high in
                            zip(expected, self.expected_lanes(1, pair - 480))]
            self.assertEqual(self.output_pair(origin, 0, pair)[2], expected, pair)

    def test_collision(self):
        origin = self.drive([0, 480, None, None])
        self.assertEqual(self.read(model.TOP_STATUS), model.STATUS_MISALIGN | 2)
        for pair in (480, 500, 511):
            self.assertEqual(self.output_pair(origin, 0, pair)[2], self.expected_lanes(0, pair))

    def test_collision_cycle(self):
        for upper_start, status in ((479, model.STATUS_MISALIGN | 2), (480, model.STATUS_MISALIGN)):
            self.setUp()
            self.drive([0, upper_start, None, None], pairs=[481, 1, 0, 0])
            self.assertEqual(self.read(model.TOP_STATUS), status, upper_start)

    def test_core_reset(self):
        demb = self.demb
        self.drive([0, 0, 0, 0], pairs=50, extra=-20)
        for _ in range(6):
            self.log.append(demb.step(core_rst_n=0))
        demb.submit(0, model.TOP_BAND_BASE + model.BAND_CEILING_LIVE)

        # a frame start at the fifth edge after the rise is ignored, the one at the sixth opens
        rise = len(self.log)
        rise_cycle = demb.cycle
        for offset in range(40):
            pair = offset - 5 if offset >= 5 else 0
            in_data = sum(pair_word(self.bins[band], pair) << 64 * band
                          for band in range(model.BANDS))
            in_valid = 0xF if 4 <= offset < 13 else 0
            in_sof = 0xF if offset in (4, 5) else 0
            self.log.append(demb.step(in_data, in_valid, in_sof))
        valid = [index - rise for index, entry in enumerate(self.log[rise:], rise)
                 if entry.out_valid]
        self.assertEqual(valid, list(range(5 + 14, 13 + 14)))
        # bank 0 is active after the reset and was never loaded
        self.assertEqual(self.log[rise + 5 + 14].lanes[:2], [None, None])
        self.assertEqual(demb.replies[-1].data, 0xFFF)
        self.assertEqual(demb.replies[-1].cycle,
                         rise_cycle + 5 + model.CFG_LATENCY + 2 * model.CFG_STAGE_LATENCY)
        self.assertEqual(self.read(model.TOP_BAND_BASE + model.BAND_LOADED), 0)
        self.assertEqual(self.read(model.TOP_STATUS), 0)

    def test_reset_during_transfer(self):
        demb = self.demb
        for _ in range(4):
            self.log.append(demb.step(core_rst_n=0))
        demb.submit(1, model.TOP_BAND_BASE + model.BAND_CEILING, 0x0AB)
        count = len(demb.replies)
        for _ in range(6):
            self.log.append(demb.step(core_rst_n=0))
        self.assertEqual(len(demb.replies), count)
        run_idle(demb)
        self.assertEqual(len(demb.replies), count + 1)
        self.assertEqual(self.read(model.TOP_BAND_BASE + model.BAND_CEILING), 0x0AB)


class TopProfile(unittest.TestCase):

    def test_profile_registers(self):
        demb = model.Demb(segments=32)
        demb.submit(0, model.TOP_REVISION)
        demb.submit(1, model.TOP_PROFILE_ALL + 31, 0x0AB)
        demb.submit(1, model.TOP_PROFILE_ALL + 32, 0x0CD)
        for band in range(model.BANDS):
            demb.submit(0, model.TOP_BAND_BASE * (band + 1) + model.BAND_PROFILE + 31)
        demb.submit(0, model.TOP_BAND_BASE * 2 + model.BAND_PROFILE + 32)
        demb.submit(0, model.TOP_PROFILE_ALL + 31)
        run_idle(demb)
        data = [reply.data for reply in demb.replies]
        self.assertEqual(data, [1 | 32 << 8, 0, 0, 0x0AB, 0x0AB, 0x0AB, 0x0AB, 0, 0])


def run_idle(demb, limit=100000):
    for _ in range(limit):
        if not demb.requests and demb.in_flight is None and demb.reset_line[0]:
            return
        demb.step()
    raise RuntimeError("register transfers did not finish")


def corrupt(switch):
    if switch == "--bad-table":
        # reciprocal of the bottom of interval 0 in place of the top
        model.RECIPROCAL[0] = 0xFFFF
    elif switch == "--bad-rounding":
        model.round_product = lambda value: -((8192 - value) >> 14)
    else:
        raise SystemExit(f"unknown option {switch}")


if __name__ == "__main__":
    for switch in sys.argv[1:]:
        corrupt(switch)
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner().run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(0 if result.wasSuccessful() else 1)
