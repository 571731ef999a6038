import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fdr_model as fm
import gen_vectors

HALF = 1 << 14


def table_with(entries):
    table = [0] * fm.TABLE_WORDS
    for index, (cosine, sine) in entries.items():
        table[index] = fm.pack_sample(sine, cosine)
    return table


def counting_beat(ordinal):
    return fm.pack_beat([4 * ordinal + lane for lane in range(fm.LANES)])


def ring_word(sample):
    return (sample % fm.RING_SAMPLES) // (2 * fm.LANES)


class Bench:
    """Drives a Core one edge at a time with counting input beats."""

    def __init__(self, core=None):
        self.core = core or fm.Core(compute_eq=False)
        self.sent = 0

    def edge(self, enable=1, drift=0, stall=False, fe=False, tc=None, bin_valid=False,
             bin_data=0, bin_last=False):
        data = counting_beat(self.sent) if fe else 0
        if fe:
            self.sent += 1
        return self.core.edge(enable, drift, stall, fe, data, tc is not None,
                              (tc or 0) & 0xFFFFFF, bin_valid, bin_data, bin_last)

    def run(self, count, **inputs):
        for _ in range(count):
            self.edge(**inputs)

    def until_blocks(self, blocks, limit=10000, **inputs):
        for _ in range(limit):
            if len(self.core.blocks) >= blocks:
                return
            self.edge(**inputs)
        raise AssertionError("block %d never started" % blocks)


class PhaseIndex(unittest.TestCase):
    def test_ties_round_up(self):
        # ks * mu / 2^30 of +0.5, -0.5, +1.5 and -1.5
        self.assertEqual(fm.phase_index(1, 1 << 29), 1)
        self.assertEqual(fm.phase_index(-1, 1 << 29), 0)
        self.assertEqual(fm.phase_index(3, 1 << 29), 2)
        self.assertEqual(fm.phase_index(-3, 1 << 29), 1023)
        self.assertEqual(fm.phase_index(-128, 3 << 22), 1023)
        self.assertEqual(fm.phase_index(1, (1 << 29) - 1), 0)
        self.assertEqual(fm.phase_index(-1, (1 << 29) + 1), 1023)

    def test_range_and_wrap(self):
        self.assertEqual(fm.phase_index(-128, -(1 << 31)), 256)
        self.assertEqual(fm.phase_index(-128, (1 << 31) - 1), 768)
        self.assertEqual(fm.phase_index(127, (1 << 31) - 1), 254)
        self.assertEqual(fm.phase_index(1, -(1 << 31)), 1022)
        self.assertEqual(fm.phase_index(0, -(1 << 31)), 0)
        self.assertEqual(fm.phase_index(1, 0x80000000), 1022)

    def test_signed_bin_index(self):
        self.assertEqual([fm.bin_index(k) for k in (0, 127, 128, 255)], [0, 127, -128, -1])

    def test_reachable_quadrants(self):
        quadrants = set()
        for ks in (-128, -127, -1, 0, 1, 127):
            for mu in (-(1 << 31), -(1 << 31) + (1 << 22), -1, 0, 1, (1 << 31) - 1):
                quadrants.add(fm.phase_index(ks, mu) >> 8)
        self.assertEqual(quadrants, {0, 1, 3})


class Fold(unittest.TestCase):
    def test_each_quadrant(self):
        word = fm.pack_sample(-2000, 1000)
        self.assertEqual(fm.fold(word, 0), (1000, -2000))
        self.assertEqual(fm.fold(word, 1), (2000, 1000))
        self.assertEqual(fm.fold(word, 2), (-1000, 2000))
        self.assertEqual(fm.fold(word, 3), (-2000, -1000))

    def test_negating_full_scale_is_exact(self):
        word = fm.pack_sample(-32768, -32768)
        self.assertEqual(fm.fold(word, 1), (32768, -32768))
        self.assertEqual(fm.fold(word, 2), (32768, 32768))
        self.assertEqual(fm.fold(word, 3), (-32768, 32768))

    def test_rotation_through_each_reachable_quadrant(self):
        table = table_with({0: (16384, 8192), 1: (16384, 8192), 255: (8192, 16384)})
        tables = [table] * fm.LANES
        sample = fm.pack_sample(100, 40)
        # phi 1: (c, s) = (16384, 8192), re = 50 + 10, im = 20 - 25
        self.assertEqual(fm.rotate_bin(sample, 1, 1 << 30, table), fm.pack_sample(60, -5))
        # phi 256 (ks -128, mu -0.5): (c, s) = (-8192, 16384), re = -25 + 20, im = -10 - 50
        self.assertEqual(fm.rotate_bin(sample, 128, -(1 << 31), table), fm.pack_sample(-5, -60))
        # phi 1023 (ks -1, mu 0.25): (c, s) = (16384, -8192), re = 50 - 10, im = 20 + 25
        self.assertEqual(fm.rotate_bin(sample, 255, 1 << 30, table), fm.pack_sample(40, 45))
        beat = fm.pack_beat([sample] * fm.LANES)
        words = fm.unpack_beat(fm.rotate_beat(beat, 63, 1 << 30, tables))
        self.assertEqual(words[3], fm.pack_sample(40, 45))


class Packing(unittest.TestCase):
    def test_word_and_beat_order(self):
        self.assertEqual(fm.pack_sample(1, -2), 0xFFFE0001)
        self.assertEqual(fm.unpack_sample(0x8000_7FFF), (32767, -32768))
        self.assertEqual(fm.pack_beat([1, 2, 3, 4]), 0x00000004_00000003_00000002_00000001)
        self.assertEqual(fm.unpack_beat(0x00000004_00000003_00000002_00000001), [1, 2, 3, 4])

    def test_each_lane_uses_its_own_table(self):
        tables = [table_with({0: (0x1000 * (lane + 1), 0)}) for lane in range(fm.LANES)]
        beat = fm.pack_beat([fm.pack_sample(64, 0)] * fm.LANES)
        words = fm.unpack_beat(fm.rotate_beat(beat, 0, 0, tables))
        self.assertEqual([fm.unpack_sample(word)[0] for word in words], [8, 16, 24, 32])


class Rounding(unittest.TestCase):
    def test_ties_to_even_both_ways(self):
        cases = {HALF: 0, 3 * HALF: 2, 5 * HALF: 2, 7 * HALF: 4, -HALF: 0, -3 * HALF: -2,
                 -5 * HALF: -2, HALF + 1: 1, HALF - 1: 0, -HALF - 1: -1}
        for value, want in cases.items():
            self.assertEqual(fm.round_half_even(value, 15), want, value)

    def test_ties_in_the_rotator(self):
        table = table_with({0: (0x4000, 0)})
        for i, want in ((1, 0), (3, 2), (5, 2), (-1, 0), (-3, -2), (2, 1)):
            word = fm.rotate_bin(fm.pack_sample(i, i), 0, 0, table)
            self.assertEqual(fm.unpack_sample(word), (want, want), i)


class Saturation(unittest.TestCase):
    def test_full_scale(self):
        table = table_with({0: (32767, 32767)})
        high = fm.rotate_bin(fm.pack_sample(32767, 32767), 0, 0, table)
        low = fm.rotate_bin(fm.pack_sample(-32768, -32768), 0, 0, table)
        self.assertEqual(fm.unpack_sample(high), (32767, 0))
        self.assertEqual(fm.unpack_sample(low), (-32768, 0))

    def test_rounding_then_saturation(self):
        # re = (32767 * 32767 + 23 * 2137) / 2^15 = 32767.5, which rounds to 32768
        table = table_with({0: (32767, 2137)})
        word = fm.rotate_bin(fm.pack_sample(32767, 23), 0, 0, table)
        self.assertEqual(fm.unpack_sample(word), (32767, -2114))
        self.assertEqual(fm.saturate(fm.round_half_even(-32768 * 32768 - HALF, 15), 16), -32768)
        self.assertEqual(fm.round_half_even(-32768 * 32768 - HALF, 15), -32768)
        self.assertEqual(fm.saturate(-32769, 16), -32768)
        self.assertEqual(fm.saturate(32767, 16), 32767)


class Table(unittest.TestCase):
    def test_known_entries(self):
        table = fm.quarter_wave_table()
        self.assertEqual(len(table), 256)
        self.assertEqual(table[0], 0x7FFF0000)
        self.assertEqual(table[128], 0x5A825A82)
        self.assertEqual(table[255], 0x00C97FFF)

    def test_entries_round_to_nearest_with_margin(self):
        # A margin of 1e-6 keeps every entry clear of floating-point rounding.
        for index, word in enumerate(fm.quarter_wave_table()):
            cosine, sine = fm.fold(word, 0)
            for entry, value in ((cosine, math.cos(2 * math.pi * index / 1024)),
                                 (sine, math.sin(2 * math.pi * index / 1024))):
                exact = value * 32768.0
                if exact < 32767:
                    self.assertLess(abs(entry - exact), 0.5 - 1e-6, index)
                else:
                    self.assertEqual(entry, 32767)

    def test_rotation_against_complex_product(self):
        rng = random.Random(5)
        table = fm.quarter_wave_table()
        for _ in range(2000):
            i = rng.randint(-20000, 20000)
            q = rng.randint(-20000, 20000)
            k = rng.randrange(256)
            mu = rng.randint(-(1 << 31), (1 << 31) - 1)
            phi = fm.phase_index(fm.bin_index(k), mu)
            want = complex(i, q) * cmath.exp(-2j * math.pi * phi / 1024)
            re, im = fm.unpack_sample(fm.rotate_bin(fm.pack_sample(i, q), k, mu, table))
            self.assertLess(abs(re - want.real), 2.0)
            self.assertLess(abs(im - want.imag), 2.0)
            self.assertLess(abs(phi - (phi >= 512) * 1024 - fm.bin_index(k) * mu / 2 ** 30), 0.5 + 1e-9)


class Accumulator(unittest.TestCase):
    def step_from(self, a, drift, c=0):
        acc = fm.Accumulator()
        acc.a = a
        acc.c = c
        mu, hop = acc.step(drift)
        self.assertEqual(mu, a)
        return acc.a, hop

    def test_hop_at_plus_half(self):
        self.assertEqual(self.step_from(1 << 30, 1 << 30), (-(1 << 31), 191))
        self.assertEqual(self.step_from(1 << 30, (1 << 30) - 1), ((1 << 31) - 1, 192))
        self.assertEqual(self.step_from(256, 0, 0x7FFFFF), (-(1 << 31), 191))
        self.assertEqual(self.step_from(255, 0, 0x7FFFFF), ((1 << 31) - 1, 192))

    def test_hop_at_minus_half(self):
        self.assertEqual(self.step_from(-(1 << 30), -(1 << 30)), (-(1 << 31), 192))
        self.assertEqual(self.step_from(-(1 << 30), -(1 << 30) - 1), ((1 << 31) - 1, 193))
        self.assertEqual(self.step_from(0, 0, -0x800000), (-(1 << 31), 192))
        self.assertEqual(self.step_from(-1, 0, -0x800000), ((1 << 31) - 1, 193))

    def test_extreme_sums_stay_in_range(self):
        self.assertEqual(self.step_from((1 << 31) - 1, 0x7FFFFFFF, 0x7FFFFF), ((1 << 31) - 258, 191))
        self.assertEqual(self.step_from(-(1 << 31), 0x80000000, -0x800000), (-(1 << 31), 193))

    def test_correction_saturates_each_beat(self):
        acc = fm.Accumulator()
        for tc, want in ((0x7FFFFF, 0x7FFFFF), (1, 0x7FFFFF), (-0x800000, -1), (0xFFFFFF, -2),
                         (-0x800000, -0x800000), (-0x800000, -0x800000), (0x400000, -0x400000)):
            acc.correct(tc)
            self.assertEqual(acc.c, want)

    def test_step_clears_or_takes_same_edge_beat(self):
        acc = fm.Accumulator()
        acc.correct(0x100)
        acc.step(0, 0x7FFFFF)
        self.assertEqual((acc.a, acc.c), (0x10000, 0x7FFFFF))
        self.assertEqual(acc.step(0), (0x10000, 191))
        self.assertEqual((acc.a, acc.c), (0x10000 + 0x7FFFFF00 - (1 << 32), 0))


class InputSide(unittest.TestCase):
    def test_first_block_and_back_to_back_starts(self):
        bench = Bench()
        for edge in range(700):
            bench.edge(fe=edge % 4 != 3)
        starts = [block["edge"] for block in bench.core.blocks]
        # beat 65 is registered at edge 86 and written at edge 87
        self.assertEqual(starts[:4], [88, 152, 216, 280])
        self.assertEqual([block["p"] for block in bench.core.blocks[:3]], [0, 192, 384])
        self.assertEqual(bench.core.smp_beats[0]["data"], counting_beat(0))
        self.assertEqual(bench.core.smp_beats[64]["data"], counting_beat(48))
        self.assertTrue(bench.core.smp_beats[63]["last"])

    def test_write_limit_at_its_edge(self):
        bench = Bench()
        bench.until_blocks(1, fe=True)
        self.assertEqual(bench.core.p, 0)
        bench.run(300, fe=True, stall=True)
        # 1016 + 8 - 0 = 1024 is the last write, so w stops at 1020
        self.assertEqual(bench.core.w, 1020)
        self.assertEqual(bench.core.overflow_beats, bench.sent - 1 - 255)
        self.assertEqual(bench.core.drops[0], 255)
        core = fm.Core()
        core.w, core.p = 1021, 5
        self.assertTrue(core.write_allowed())
        core.w = 1022
        self.assertFalse(core.write_allowed())

    def test_write_at_beat_63_misses_its_word(self):
        # One beat every third edge while idle, so that each block starts on
        # the fewest beats with none in flight. The next beat is written at the
        # edge that reads beat 63, the closest that a write can come.
        bench = Bench()
        core = bench.core
        fed = [False, False]
        offsets = set()
        while len(offsets) < 8:
            if len(core.blocks) > 16:
                self.fail("p mod 8 reached only %s" % sorted(offsets))
            busy = core.busy()
            block = core.blocks[-1] if core.blocks else None
            if busy:
                feed = core.edge_count == block["edge"] + 62
            else:
                feed = not (fed[-1] or fed[-2])
            w = core.w
            bench.edge(drift=0x7FFFFFFF, fe=feed, bin_valid=True, bin_last=core.beat_m == 63)
            fed.append(feed)
            if not (busy and core.smp_beats[-1]["index"] == 63):
                continue

            self.assertEqual(core.w, w + 4)
            self.assertLess(w - block["p"] - fm.START_SAMPLES, 4)
            read = {sample % 4: ring_word(sample) for sample in range(block["p"] + 252, block["p"] + 256)}
            written = {sample % 4: ring_word(sample) for sample in range(w, w + 4)}
            for lane in range(fm.LANES):
                self.assertNotEqual(written[lane], read[lane], "p %d, w %d, lane %d" % (block["p"], w, lane))
            offsets.add(block["p"] % 8)

    def test_limit_uses_current_block_start(self):
        bench = Bench()
        bench.until_blocks(2, fe=True)
        bench.run(200, fe=True, stall=True)
        self.assertEqual(bench.core.p, 192)
        self.assertEqual(bench.core.w, 1020 + 192)

    def test_discard_while_disabled(self):
        bench = Bench()
        bench.run(20, enable=0, fe=True)
        self.assertEqual((bench.core.w, bench.core.p, bench.core.overflow_beats), (0, 0, 0))
        bench.until_blocks(1, fe=True)
        started = bench.core.blocks[0]["edge"]
        self.assertEqual(bench.core.blocks[0]["p"], 0)
        # beat 19 is registered while enable is 0 and written at the next edge
        self.assertEqual(bench.core.smp_beats[0]["ordinals"][0], 19)
        # The block still being read keeps the ring written with enable 0.
        self.assertEqual(bench.core.w, 268)
        bench.run(4, enable=0, fe=True, stall=True)
        self.assertEqual((bench.core.p, bench.core.p_next, bench.core.w), (0, 192, 284))
        bench.run(63, enable=0, fe=True)
        self.assertEqual(bench.core.w, 284 + 4 * 63)
        self.assertFalse(bench.core.busy())
        bench.run(1, enable=0, fe=True)
        self.assertEqual(bench.core.w, 284 + 4 * 63)
        self.assertEqual((bench.core.p, bench.core.p_next), (bench.core.w, bench.core.w))
        bench.run(500, enable=0, fe=True, stall=True)
        self.assertEqual(bench.core.overflow_beats, 0)
        self.assertEqual(len(bench.core.blocks), 1)
        self.assertEqual(started + 67, bench.core.smp_beats[-1]["edge"])

    def test_beat_registered_before_enable_is_written(self):
        bench = Bench()
        bench.edge(enable=0, fe=True)
        bench.edge(enable=1)
        self.assertEqual(bench.core.w, 4)
        bench.edge(enable=0, fe=True)
        bench.edge(enable=0)
        self.assertEqual(bench.core.w, 4)

    def test_disabled_reader_starts_nothing(self):
        bench = Bench()
        bench.run(100, enable=0, fe=True)
        self.assertEqual(bench.core.blocks, [])
        bench.run(63, enable=1, fe=True)
        self.assertEqual(bench.core.w, 252)
        bench.until_blocks(1, enable=1, fe=True)
        self.assertEqual(bench.core.blocks[0]["p"], 0)
        self.assertEqual(bench.core.smp_beats[0]["ordinals"][0], 99)

    def test_start_waits_for_the_stall_to_fall(self):
        bench = Bench()
        bench.run(67, fe=True, stall=True)
        self.assertEqual(bench.core.w, 264)
        self.assertEqual(bench.core.blocks, [])
        bench.edge(stall=True)
        self.assertEqual(bench.core.blocks, [])
        bench.edge()
        self.assertEqual(bench.core.blocks[0]["edge"], 68)

    def test_stall_holds_issue_but_not_writes(self):
        bench = Bench()
        bench.until_blocks(1, fe=True)
        bench.run(5, fe=True, stall=True)
        self.assertEqual(len(bench.core.smp_beats), 1)
        self.assertEqual(bench.core.w, 264 + 4 * 6)
        bench.run(2, fe=False)
        self.assertEqual([beat["index"] for beat in bench.core.smp_beats], [0, 1, 2])

    def test_fifo_room_and_same_edge_pop(self):
        bench = Bench()
        for edge in range(2000):
            bench.edge(fe=edge % 2 == 0 and bench.sent < 300)
        self.assertEqual(len(bench.core.blocks), 4)
        self.assertGreater(bench.core.fifo_blocked, 0)
        self.assertFalse(bench.core.te_bin_ready(stall=True))
        self.assertFalse(bench.core.te_bin_ready(stall=False, table_busy=True))
        for m in range(fm.BLOCK_BEATS):
            self.assertTrue(bench.core.te_bin_ready(stall=False))
            self.assertTrue(bench.edge(bin_valid=True, bin_last=m == 63))
            self.assertEqual(len(bench.core.blocks), 4)
        bench.edge()
        self.assertEqual(len(bench.core.blocks), 5)
        self.assertEqual(bench.core.blocks[4]["edge"], bench.core.edge_count - 1)

    def test_te_bin_ready_needs_a_delay(self):
        bench = Bench()
        self.assertFalse(bench.core.te_bin_ready(stall=False))
        self.assertFalse(bench.edge(bin_valid=True))
        bench.until_blocks(1, fe=True)
        self.assertTrue(bench.core.te_bin_ready(stall=False))
        self.assertFalse(bench.edge(bin_valid=True, stall=True))
        self.assertEqual(bench.core.beat_m, 0)

    def test_no_bin_taken_at_the_edge_that_pushes_the_first_delay(self):
        bench = Bench()
        bench.run(67, fe=True)
        self.assertEqual(bench.core.blocks, [])
        self.assertFalse(bench.edge(bin_valid=True))
        self.assertEqual(len(bench.core.blocks), 1)
        self.assertTrue(bench.edge(bin_valid=True))

    def test_framing_errors_count_mismatched_last(self):
        bench = Bench()
        bench.until_blocks(2, fe=True)
        for m in range(11):
            bench.edge(bin_valid=True, bin_last=m == 10)
        self.assertEqual((bench.core.framing_errors, len(bench.core.fifo), bench.core.beat_m), (1, 2, 11))
        for m in range(11, 2 * fm.BLOCK_BEATS):
            bench.edge(bin_valid=True, bin_last=m == 127)
        self.assertEqual(bench.core.framing_errors, 2)
        self.assertEqual(bench.core.block_in, 2)
        bench.until_blocks(3, fe=True)
        for m in range(fm.BLOCK_BEATS):
            bench.edge(bin_valid=True, bin_last=False)
        self.assertEqual(bench.core.framing_errors, 3)
        self.assertEqual(bench.core.block_in, 3)

    def test_tc_beats_after_a_step(self):
        bench = Bench()
        bench.run(65, fe=True)
        bench.edge(fe=True, tc=0x10)
        bench.edge(tc=0x20)
        bench.edge(tc=0x30)
        self.assertEqual(len(bench.core.blocks), 1)
        self.assertEqual(bench.core.acc.c, 0x20)
        bench.edge(tc=0x7FFFFF)
        self.assertEqual(bench.core.acc.c, 0x50)
        bench.edge(tc=0x7FFFFF)
        bench.edge()
        self.assertEqual(bench.core.acc.c, 0x7FFFFF)
        bench.edge(tc=-0x800000)
        bench.edge(tc=-0x800000)
        bench.edge()
        self.assertEqual(bench.core.acc.c, -0x800000)

    def test_step_takes_old_c_and_keeps_same_edge_beat(self):
        bench = Bench()
        bench.run(65, fe=True)
        bench.edge(fe=True, tc=0x10)
        bench.edge(tc=0x20)
        self.assertEqual(len(bench.core.blocks), 0)
        self.assertEqual(bench.core.acc.c, 0x10)
        bench.edge()
        self.assertEqual(len(bench.core.blocks), 1)
        self.assertEqual((bench.core.acc.a, bench.core.acc.c), (0x1000, 0x20))

    def test_slip_counters(self):
        bench = Bench()
        for edge in range(3000):
            bench.edge(drift=0x7FFFFFFF, fe=edge % 4 != 3)
        hops = [block["hop"] for block in bench.core.blocks]
        self.assertEqual(bench.core.slips_inserted, hops.count(191))
        self.assertEqual(hops[:4], [192, 191, 192, 191])
        bench = Bench()
        for edge in range(3000):
            bench.edge(drift=-0x7FFFFFFF, fe=edge % 4 != 3)
        hops = [block["hop"] for block in bench.core.blocks]
        self.assertEqual(bench.core.slips_deleted, hops.count(193))
        self.assertEqual(hops[:4], [192, 193, 192, 193])


class BlockCases(unittest.TestCase):
    def test_cycle_model_matches_plan_under_stalls(self):
        for case in (gen_vectors.rot_case(), gen_vectors.drift_case()):
            expected = gen_vectors.expected_block_case(case)
            gen_vectors.check_block_case_cycles(case, expected, seed=11, stall_probability=0.4,
                                                valid_probability=0.3)

    def test_cycle_model_matches_plan_when_fifo_is_full(self):
        case = gen_vectors.drift_case()
        expected = gen_vectors.expected_block_case(case)
        core = gen_vectors.check_block_case_cycles(case, expected, seed=12, stall_probability=0.1,
                                                   valid_probability=0.5, bin_delay=1000,
                                                   careful_input=True)
        self.assertGreater(core.fifo_blocked, 0)

    def test_rotator_vectors_reach_corner_cases(self):
        counts = gen_vectors.rotator_coverage(gen_vectors.rot_case())
        for name, count in counts.items():
            if name != "quadrant_2":
                self.assertGreater(count, 0, name)


class CrossingBus(unittest.TestCase):
    def test_two_cycle_latency_and_hold(self):
        bus = fm.CrossingBus()
        inputs = [(1, 0xA), (0, 0xB), (1, 0xC), (1, 0xD), (0, 0xE), (0, 0xF), (0, 0x0)]
        outputs = [bus.edge(valid, data) for valid, data in inputs]
        self.assertEqual(outputs[0], (False, None))
        self.assertEqual(outputs[1], (True, 0xA))
        self.assertEqual(outputs[2], (False, 0xA))
        self.assertEqual(outputs[3], (True, 0xC))
        self.assertEqual(outputs[4], (True, 0xD))
        self.assertEqual(outputs[5], (False, 0xD))
        bus.reset()
        self.assertEqual(bus.edge(0, 0), (False, 0xD))


class Registers(unittest.TestCase):
    def test_reset_values_and_id(self):
        self.assertEqual(fm.id_value(), 0x46445204)
        self.assertEqual(fm.id_value(2), 0x46445202)
        names = {entry[0]: entry[2] for entry in fm.REGISTERS.values()}
        self.assertEqual(names["ID"], 0x46445204)
        for name in ("CTRL", "DRIFT", "TABLE_ADDR", "SLIPS_INSERTED", "SLIPS_DELETED",
                     "OVERFLOW_BEATS", "FRAMING_ERRORS"):
            self.assertEqual(names[name], 0, name)
        self.assertEqual(fm.REGISTERS[0x010][3], 0x000103FF)
        self.assertEqual(fm.REGISTERS[0x004][3], 1)

    def test_access_kinds(self):
        self.assertEqual(fm.access_kind(0x000, 2, True), "ignored")
        self.assertEqual(fm.access_kind(0x000, 2, False), "plain")
        self.assertEqual(fm.access_kind(0x004, 1, False), "error")
        self.assertEqual(fm.access_kind(0x006, 2, False), "error")
        self.assertEqual(fm.access_kind(0x018, 2, False), "error")
        self.assertEqual(fm.access_kind(0x030, 2, False), "error")
        self.assertEqual(fm.access_kind(0x014, 2, True), "core")
        self.assertEqual(fm.access_kind(0x028, 2, True), "ignored")
        self.assertEqual(fm.access_kind(0x028, 2, False), "core")

    def test_table_index_wraps_in_its_field(self):
        self.assertEqual(fm.next_table_addr(0x000103FF), 0x00010300)
        self.assertEqual(fm.next_table_addr(0x00000205), 0x00000206)
        self.assertEqual(fm.next_table_addr(0x000101FF), 0x00010100)
        self.assertEqual(fm.status_value(False, True, False), 2)


class TwoLanes(unittest.TestCase):
    def setUp(self):
        fm.configure(2)

    def tearDown(self):
        fm.configure(4)

    def test_full_rate_blocks_and_sample_order(self):
        core = fm.Core(compute_eq=False)
        sent = 0
        for edge in range(1200):
            valid = edge % 4 != 3
            data = fm.pack_beat([2 * sent + lane for lane in range(2)]) if valid else 0
            core.edge(1, 0, False, valid, data)
            sent += valid
        starts = [block["edge"] for block in core.blocks]
        self.assertEqual([later - earlier for earlier, later in zip(starts, starts[1:])], [128] * (len(starts) - 1))
        self.assertEqual([block["p"] for block in core.blocks[:3]], [0, 192, 384])
        self.assertEqual(fm.unpack_beat(core.smp_beats[128 + 5]["data"]), [202, 203])
        self.assertTrue(core.smp_beats[127]["last"])
        self.assertFalse(core.smp_beats[128]["last"])

    def test_write_limit_and_id(self):
        self.assertEqual(fm.WRITE_MARGIN, 4)
        self.assertEqual(fm.BLOCK_BEATS, 128)
        self.assertEqual(fm.REGISTERS[0x000][2], 0x46445202)


if __name__ == "__main__":
    unittest.main()
