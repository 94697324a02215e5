import copy
import os
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import wsc_model as wsc  # noqa: E402

RESET_TAPS = 0x003C3C1E
RESET_OFFSET = 0x388


def header(opcode, argument=0, tag=0x5A):
    return wsc.command_header(opcode, tag, argument)


class LaneArithmetic(unittest.TestCase):
    # Leading edge of a 3T mark after a long space, worked by hand with taps 30, 60, 60 and offset -120:
    #   detected  b = 0 0 0 0 0 1 1 1 0 0  targets -120  -90  -30   30   60   30
    #   earlier   b = 0 0 0 0 1 1 1 1 0 0  targets  -90  -30   30   90   90   30
    #   later     b = 0 0 0 0 0 0 1 1 0 0  targets -120 -120  -90  -30    0    0
    bits = [0, 0, 0, 0, 0, 1, 1, 1, 0, 0]
    samples = [-118, -80, -28, 31, 58, 29]

    def test_targets(self):
        self.assertEqual(wsc.hypothesis_targets(self.bits, 30, 60, 60, -120), [-120, -90, -30, 30, 60, 30])

    def test_path_metrics(self):
        metric = wsc.measure_edge(self.bits, self.samples, RESET_TAPS, RESET_OFFSET, 1)
        self.assertEqual((metric.p0, metric.pe, metric.pl), (114, 11154, 13374))
        self.assertEqual((metric.de, metric.dl), (11040, 13260))
        self.assertEqual((metric.x, metric.square), (-1110, 1232100))
        self.assertFalse(metric.saturated)
        self.assertFalse(metric.negative)

    def test_saturation_without_shift(self):
        metric = wsc.measure_edge(self.bits, self.samples, RESET_TAPS, RESET_OFFSET, 0)
        self.assertEqual(metric.x, -2047)
        self.assertTrue(metric.saturated)

    def test_shift_rounds_down(self):
        # -2220 >> 3 is -277.5, taken toward minus infinity
        metric = wsc.measure_edge(self.bits, self.samples, RESET_TAPS, RESET_OFFSET, 3)
        self.assertEqual(metric.x, -278)

    def test_negative_path_difference(self):
        # samples that favour the later hypothesis give Dl < 0
        samples = [-120, -118, -88, -30, 2, 1]
        metric = wsc.measure_edge(self.bits, samples, RESET_TAPS, RESET_OFFSET, 4)
        self.assertLess(metric.dl, 0)
        self.assertTrue(metric.negative)


class StatisticsEntry(unittest.TestCase):
    def test_halving_at_full_count(self):
        self.assertEqual(wsc.accumulate((1023, -5, 7), 3, 9), (512, 0, 12))

    def test_no_halving_below_full(self):
        self.assertEqual(wsc.accumulate((1022, -5, 7), 3, 9), (1023, -2, 16))

    def test_packing(self):
        self.assertEqual(wsc.entry_words((512, -1, 0xFFFFFFFF)), [0x803FFFFF, 0xFFFFFFFF])


class UpdatePass(unittest.TestCase):
    def test_division_toward_zero(self):
        self.assertEqual(wsc.divide_toward_zero(-7, 2), -3)
        self.assertEqual(wsc.divide_toward_zero(7, 2), 3)
        self.assertEqual(wsc.divide_toward_zero(-1, 3), 0)

    def test_step_and_power(self):
        empty = [(0, 0, 0)] * 256
        lane = list(empty)
        lane[0x01] = (2, -7, 0)      # leading 2T mark, mean -3, step -2
        lane[0x15] = (3, 200, 0)     # trailing 3T mark, mean 66, step 33 limited to 20
        lane[0x22] = (1, 50, 0)      # below the minimum count of 2
        active = [0xAB000000 | index for index in range(256)]
        active[0x15] = 0xAB008005
        config = (2 << 12) | (20 << 4) | 1
        result = wsc.update_pass([lane, empty], active, config, (100 << 4) | 0)
        self.assertEqual(result.shadow[0x01], 0xAB000003)
        self.assertEqual(result.shadow[0x15], 0xAB008000)
        self.assertEqual(result.shadow[0x22], 0xAB000022)
        self.assertEqual(result.power_error, 3)
        self.assertEqual(result.power_step, 3)


class PassCutShort(unittest.TestCase):
    # with empty statistics the pass copies the active table into the shadow
    @staticmethod
    def model_in_pass(shadow):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        model.tables[model.active] = [0x1000 + address for address in range(256)]
        model.tables[1 - model.active] = list(shadow)
        model.command([header(wsc.OP_UPDATE)])
        return model

    def test_written_entries_hold_the_pass_and_the_rest_the_old_shadow(self):
        old = [0x2000 + address for address in range(256)]
        model = self.model_in_pass(old)
        model.reset_core(pass_written=(10, 20))
        shadow = model.tables[1 - model.active]
        self.assertEqual(shadow[:10], [0x1000 + address for address in range(10)])
        self.assertEqual(shadow[10:20], [None] * 10)
        self.assertEqual(shadow[20:], old[20:])

    def test_entries_that_the_pass_does_not_change_stay_known(self):
        old = [0x1000 + address if address % 2 else 0x2000 for address in range(256)]
        model = self.model_in_pass(old)
        model.reset_core()
        shadow = model.tables[1 - model.active]
        self.assertEqual(shadow[1::2], old[1::2])
        self.assertEqual(shadow[0::2], [None] * 128)

    def test_swap_after_the_reset_is_refused(self):
        model = self.model_in_pass([0] * 256)
        model.reset_core(pass_written=(10, 20))
        self.assertEqual(model.command([header(wsc.OP_SWAP)])[0] >> 12 & 0xF, wsc.INCOMPLETE)
        self.assertEqual(model.status() & wsc.SWAP_PENDING, 0)

    def test_reach_of_a_pass_of_copies(self):
        # 8 cycles an entry, allowed from 5.3 to 12: 66 entries surely written after 800 cycles, none from 154
        model = self.model_in_pass([0] * 256)
        self.assertEqual(gen_cases.pass_reach(model, 800), (66, 154))


class ShadowIncomplete(unittest.TestCase):
    # a pass of copies cut by a core reset once it has written entries 0 to written - 1
    @staticmethod
    def model_after_cut(written=100):
        model = PassCutShort.model_in_pass([0x2000 + address for address in range(256)])
        model.reset_core(pass_written=(written, written))
        return model

    @staticmethod
    def swap(model, payload=()):
        response = model.command([header(wsc.OP_SWAP)] + list(payload))
        return response[0] >> 12 & 0xF, len(response)

    def table_write(self, model, first, count):
        response = model.command([header(wsc.OP_TABLE_WRITE, first)] + [0x3000 + index for index in range(count)])
        return response[0] >> 12 & 0xF

    def test_flag_set_when_the_pass_starts_and_shown_only_after_it(self):
        model = PassCutShort.model_in_pass([0] * 256)
        self.assertEqual(model.status(), wsc.UPDATING)
        model.reset_core(pass_written=(0, 0))
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        model.command([header(wsc.OP_UPDATE)])
        self.assertEqual(model.status(), wsc.UPDATING)

    def test_swap_refused_until_a_complete_pass(self):
        model = self.model_after_cut()
        self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        model.command([header(wsc.OP_UPDATE)])
        model.settle(wsc.UPDATING)
        self.assertEqual(model.status(), 0)
        self.assertEqual(self.swap(model), (wsc.OK, 1))
        self.assertEqual(model.status(), wsc.SWAP_PENDING | wsc.TABLE_LOADED)

    def test_flag_falls_with_the_write_of_entry_255(self):
        self.assertEqual(self.model_after_cut(255).status(), wsc.SHADOW_INCOMPLETE)
        model = self.model_after_cut(256)
        self.assertEqual(model.status(), 0)
        self.assertEqual(self.swap(model), (wsc.OK, 1))

    def test_unknown_write_of_entry_255_leaves_the_flag_unknown(self):
        model = PassCutShort.model_in_pass([0] * 256)
        model.reset_core(pass_written=(250, 256))
        self.assertIsNone(model.status())
        self.assertEqual(model.status(wsc.SWAP_PENDING), 0)
        with self.assertRaises(ValueError):
            model.command([header(wsc.OP_SWAP)])

    def test_only_a_complete_table_write_answered_ok_clears_the_flag(self):
        for first in (0x00, 0x80):
            model = self.model_after_cut()
            model.command([header(wsc.OP_TABLE_READ), 256])
            self.assertEqual(self.table_write(model, first, 255), wsc.OK)
            self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
            self.assertEqual(self.table_write(model, first, 257), wsc.BAD_LENGTH)
            self.assertEqual(model.tables[1][first], 0x3000)
            self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))
            self.assertEqual(self.table_write(model, first, 256), wsc.OK)
            self.assertEqual(model.status(), 0)
            self.assertEqual(self.swap(model), (wsc.OK, 1))

    def test_resets_alone_keep_the_flag_and_both_together_clear_it(self):
        model = self.model_after_cut()
        model.reset_core()
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        model.reset_write()
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))
        tables = copy.deepcopy(model.tables)
        model.reset_core_write()
        self.assertEqual(model.status(), 0)
        self.assertEqual(model.tables, tables)
        self.assertEqual(self.swap(model), (wsc.OK, 1))

    def test_reset_between_the_last_write_and_the_clear_keeps_the_flag(self):
        model = PassCutShort.model_in_pass([0x2000 + address for address in range(256)])
        model.reset_core(pass_written=(256, 256), flag_cleared=False)
        self.assertEqual(model.tables[1], [0x1000 + address for address in range(256)])
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        with self.assertRaises(ValueError):
            PassCutShort.model_in_pass([0] * 256).reset_core(pass_written=(255, 255), flag_cleared=True)

    def test_table_write_cut_by_a_core_reset_sets_the_flag(self):
        model = wsc.WscModel(lanes=2)
        model.tables = [[0x1000 + address for address in range(256)], [0x2000 + address for address in range(256)]]
        self.assertEqual(self.table_write(model, 0x40, 16), wsc.OK)
        self.assertEqual(model.status(), 0)
        model.cut_table_write(0x40, [0x4000 + index for index in range(10)])
        model.reset_core()
        self.assertEqual(model.tables[1][0x49:0x4B], [0x4009, 0x300A])
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))
        self.assertEqual(self.table_write(model, 0x40, 16), wsc.OK)
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        self.assertEqual(self.table_write(model, 0x40, 256), wsc.OK)
        self.assertEqual(self.swap(model), (wsc.OK, 1))

    def test_last_words_of_a_cut_table_write_are_unknown_where_they_change_an_entry(self):
        model = wsc.WscModel(lanes=4)
        model.tables = [[0x1000 + address for address in range(256)], [0x2000 + address for address in range(256)]]
        words = [0x4000 + index for index in range(16)]
        words[14] = 0x2000 + 0xFE
        model.cut_table_write(0xF0, words, unsettled=3)
        model.reset_core()
        self.assertEqual(model.tables[1][0xF0:0xFD], words[:13])
        self.assertEqual(model.tables[1][0xFD:], [None, 0x20FE, None])
        self.assertEqual(model.tables[1][:0xF0], [0x2000 + address for address in range(0xF0)])
        self.assertEqual(model.status(), wsc.SHADOW_INCOMPLETE)
        self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))

    def test_swap_checks_length_and_busy_first(self):
        model = self.model_after_cut()
        self.assertEqual(self.swap(model, [0]), (wsc.BAD_LENGTH, 1))
        model.command([header(wsc.OP_UPDATE)])
        self.assertEqual(self.swap(model), (wsc.BUSY, 1))
        model.reset_core(pass_written=(0, 0))
        self.assertEqual(self.swap(model), (wsc.INCOMPLETE, 1))


class PowerLimit(unittest.TestCase):
    # one trailing 2T entry gives a power error equal to its mean
    @staticmethod
    def error_of(mean):
        lane = [(0, 0, 0)] * 256
        lane[0x10] = (1, mean, 0)
        return [lane]

    def limited(self, mean, power_shift, power_limit):
        result = wsc.update_pass(self.error_of(mean), [0] * 256, 1, (power_limit << 4) | power_shift)
        return result.power_step, result.limited

    def test_step_at_the_limit_is_not_limited(self):
        self.assertEqual(self.limited(40, 0, 40), (40, False))
        self.assertEqual(self.limited(-40, 0, 40), (-40, False))

    def test_step_over_the_limit_is_limited(self):
        self.assertEqual(self.limited(41, 0, 40), (40, True))
        self.assertEqual(self.limited(-41, 0, 40), (-40, True))
        self.assertEqual(self.limited(39, 0, 40), (39, False))

    def test_shift_before_the_limit(self):
        # -81 >> 1 is -41, which the limit of 40 cuts
        self.assertEqual(self.limited(-81, 1, 40), (-40, True))
        self.assertEqual(self.limited(-80, 1, 40), (-40, False))

    def model_after_pass(self, power_limit):
        model = wsc.WscModel()
        model.tables[model.active] = [0] * 256
        model.stats = [self.error_of(50)[0]] + [[(0, 0, 0)] * 256 for _ in range(3)]
        model.command([header(wsc.OP_REG_WRITE, wsc.REG_UPDATE_CFG), 1])
        model.command([header(wsc.OP_REG_WRITE, wsc.REG_POWER_CFG), power_limit << 4])
        model.command([header(wsc.OP_UPDATE)])
        return model

    def test_bit_set_at_the_end_of_the_pass(self):
        model = self.model_after_pass(20)
        self.assertEqual(model.status() & wsc.POWER_LIMITED, 0)
        model.settle(wsc.UPDATING)
        self.assertEqual(model.status(), wsc.POWER_LIMITED)
        self.assertEqual((model.power_step, model.power_strobes), (20, 1))

    def test_refused_write_in_the_pass_and_later_write_keep_the_bit(self):
        model = self.model_after_pass(20)
        response = model.command([header(wsc.OP_REG_WRITE, wsc.REG_POWER_CFG), 100 << 4])
        self.assertEqual(response[0] >> 12 & 0xF, wsc.BUSY)
        model.settle(wsc.UPDATING)
        self.assertEqual(model.power_step, 20)
        model.command([header(wsc.OP_REG_WRITE, wsc.REG_POWER_CFG), 100 << 4])
        self.assertEqual(model.status(), wsc.POWER_LIMITED)
        model.command([header(wsc.OP_UPDATE)])
        self.assertEqual(model.status(), wsc.UPDATING | wsc.POWER_LIMITED)
        model.settle(wsc.UPDATING)
        self.assertEqual((model.status(), model.power_step), (0, 50))

    def test_core_reset_clears_the_bit(self):
        model = self.model_after_pass(20)
        model.settle(wsc.UPDATING)
        model.reset_core()
        self.assertEqual((model.status(), model.power_step), (0, 0))

    def test_step_line_counts_strobes(self):
        script = gen_cases.Script("power", 4, "power")
        script.model = self.model_after_pass(20)
        script.model.settle(wsc.UPDATING)
        script.power_step()
        script.power_step()
        self.assertEqual(script.lines[-2:], ["PWR_STEP 014 1", "PWR_STEP 014 0"])


class Alignment(unittest.TestCase):
    def test_latency_11(self):
        front = wsc.FrontEnd(11)
        words = [[16 * word + k for k in range(8)] for word in range(4)]
        self.assertEqual(front.push(0, words[0]), (True, []))
        self.assertEqual(front.push(0, words[1]), (True, []))
        front.push(0, words[2])
        # aligned sample k of word 2 is sample k - 3 of word 1, or 5 + k of word 0
        self.assertEqual(front.samples, [5, 6, 7, 16, 17, 18, 19, 20])


    def test_every_latency(self):
        # decision p of the aligned stream meets sample p - L of the words taken, counted from the restart
        for latency in range(128):
            front = wsc.FrontEnd(latency)
            flat = []
            for word in range(24):
                samples = [(37 * (8 * word + k)) % 256 - 128 for k in range(8)]
                flat.extend(samples)
                front.push(0, samples)
            skipped = 8 * (latency // 8 + 1)
            self.assertEqual(front.samples, [flat[skipped + p - latency] for p in range(len(front.samples))])


class Packets(unittest.TestCase):
    def test_order_of_checks(self):
        model = wsc.WscModel()
        self.assertEqual(model.command([header(0x55), 1, 2]), [0x555A2000])
        self.assertEqual(model.command([header(wsc.OP_REG_READ, 0x0A), 0]), [0x025A3000])
        model.command([header(wsc.OP_START)])
        self.assertEqual(model.command([header(wsc.OP_REG_WRITE, wsc.REG_ID), 0]), [0x015A4000])
        self.assertEqual(model.command([header(wsc.OP_REG_WRITE, wsc.REG_SHIFT), 0]), [0x015A1000])


class Edges(unittest.TestCase):
    def test_first_edge_and_word_zero(self):
        model = wsc.WscModel()
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        model.command([header(wsc.OP_START)])
        # edges of aligned word 0 are dropped and those of word 1 leave with word 2
        tone = [0b11000111, 0b01110001, 0b00011100]
        model.take_words([(tone[index % 3], [0] * 8) for index in range(4)])
        self.assertEqual(model.counters[wsc.REG_DISCARDED_WORDS], 1)
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [1, 1, 0, 0])

    def stopped_tone(self, restart):
        model = wsc.WscModel()
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        tone = [(0b11001100, [0] * 8)] * 8
        model.command([header(wsc.OP_START)])
        model.take_words(tone[:4])
        model.command([header(wsc.OP_STOP)])
        model.settle(wsc.DRAINING)
        if restart:
            model.command([header(wsc.OP_REG_WRITE, wsc.REG_LATENCY), 0])
        model.command([header(wsc.OP_START)])
        model.take_words(tone[4:])
        return sum(model.lane_counters[wsc.REG_LANE_EDGES])

    def test_word_before_stop_released_after_start(self):
        # four words give three aligned words, and the edges of aligned word 2 wait for the stream to resume
        self.assertEqual(self.stopped_tone(restart=False), 4 + 4 * 4)

    def test_word_before_restart_never_released(self):
        # the LATENCY write drops the waiting edges, and the resumed stream fills the delay line again
        self.assertEqual(self.stopped_tone(restart=True), 4 + 4)


class EdgeQueue(unittest.TestCase):
    def lane_edges(self, gap, arrival_seed):
        model = wsc.WscModel(lanes=2, cycles_per_word=(gap + 1) * 7.57 / 6.45, arrival_seed=arrival_seed)
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        model.command([header(wsc.OP_START)])
        model.take_words([(0b11001100, [0] * 8)] * 200)
        return model.lane_counters[wsc.REG_LANE_EDGES], model.counters[wsc.REG_QUEUE_SKIPS]

    def test_8x_fits_two_lanes(self):
        # four edges a word every other rd_clk cycle never fill the queue, whatever the arrival timing
        for seed in (None, 1, 2, 3):
            self.assertEqual(self.lane_edges(1, seed), ([394, 394], 0))

    def test_16x_skips_the_excess(self):
        for seed in (None, 1, 2, 3):
            lanes, skips = self.lane_edges(0, seed)
            self.assertEqual(lanes[0], lanes[1])
            self.assertEqual(sum(lanes) + skips, 788)
            self.assertGreater(skips, 200)


class TwoLanes(unittest.TestCase):
    @staticmethod
    def status_of(response):
        return response[0] >> 12 & 0xF

    @staticmethod
    def edges(count, first=0):
        # edges with an entry of their own each, so that every statistics entry names one edge
        return [wsc.Edge(first + index, True, 2, bits=[0] * 10, samples=[0] * 6, address=first + index)
                for index in range(count)]

    @staticmethod
    def lanes_of(edges):
        return [edge.lane for edge in edges]

    def test_id_gives_two_lanes(self):
        model = wsc.WscModel(lanes=2)
        self.assertEqual(model.command([header(wsc.OP_REG_READ, wsc.REG_ID)])[1], 0x57534312)

    def test_stats_read_of_lanes_two_and_three_is_refused(self):
        model = wsc.WscModel(lanes=2)
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        for lane in (0, 1):
            self.assertEqual(self.status_of(model.command([header(wsc.OP_STATS_READ, lane << 8), 1])), wsc.OK)
        for lane in (2, 3):
            self.assertEqual(model.command([header(wsc.OP_STATS_READ, lane << 8), 1]), [0x205A4000])
            self.assertEqual(self.status_of(model.command([header(wsc.OP_STATS_READ, lane << 8)])), wsc.BAD_LENGTH)
        # the argument is checked before busy
        model.command([header(wsc.OP_START)])
        self.assertEqual(self.status_of(model.command([header(wsc.OP_STATS_READ, 2 << 8), 1])), wsc.BAD_ARG)
        self.assertEqual(self.status_of(model.command([header(wsc.OP_STATS_READ, 1 << 8), 1])), wsc.BUSY)

    def test_lane_registers_of_absent_lanes_read_zero(self):
        # an 8x tone: 17 released words of four edges, two of each to every lane
        model = wsc.WscModel(lanes=2, cycles_per_word=2 * 7.57 / 6.45)
        model.command([header(wsc.OP_START)])
        model.take_words([(0b11001100, [0] * 8)] * 20)
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [34, 34])
        for base in wsc.LANE_COUNTERS:
            for lane in (2, 3):
                self.assertEqual(model.command([header(wsc.OP_REG_READ, base + lane)]), [0x025A0001, 0])
                self.assertEqual(self.status_of(model.command([header(wsc.OP_REG_WRITE, base + lane), 0])),
                                 wsc.BAD_ARG)

    def test_oldest_edges_go_to_lane_zero_first(self):
        # three edges, then two more in the next cycle: the first of the second word goes to lane 1
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        first, second = self.edges(3), self.edges(2, first=3)
        model._queue_cycle(first)
        model._queue_cycle(second)
        model._drain_queue()
        self.assertEqual(self.lanes_of(first + second), [0, 1, 0, 1, 0])

    def test_words_two_cycles_apart_start_at_lane_zero(self):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        first, second = self.edges(3), self.edges(2, first=3)
        model._queue_cycle(first)
        model._queue_cycle([])
        model._queue_cycle(second)
        model._drain_queue()
        self.assertEqual(self.lanes_of(first + second), [0, 1, 0, 0, 1])

    def test_full_queue_skips_the_last_edges_of_a_word(self):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        words = [self.edges(4, first=4 * cycle) for cycle in range(8)]
        skips = []
        for edges in words:
            before = model.counters[wsc.REG_QUEUE_SKIPS]
            model._queue_cycle(edges)
            skips.append(model.counters[wsc.REG_QUEUE_SKIPS] - before)
        model._drain_queue()
        self.assertEqual(skips, [0, 0, 0, 2, 2, 2, 2, 2])
        for edges in words[3:]:
            self.assertEqual([edge.lane >= 0 for edge in edges], [True, True, False, False])
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [11, 11])

    def test_kept_words_are_read_back_to_back_whatever_the_arrival(self):
        # eight words of a 2T tone kept by the FIFO give the burst of the example, on every arrival timing
        for seed in (None, 1, 2):
            model = wsc.WscModel(lanes=2, cycles_per_word=2 * 7.57 / 6.45, arrival_seed=seed)
            model.command([header(wsc.OP_START)])
            tone = [(0b11001100, [0] * 8)] * 20
            model.take_words(tone)
            taken = sum(model.lane_counters[wsc.REG_LANE_EDGES])
            model.core_clock_running(False)
            model.take_words(tone)
            model.core_clock_running(True)
            self.assertEqual(model.counters[wsc.REG_QUEUE_SKIPS], 10)
            self.assertEqual(sum(model.lane_counters[wsc.REG_LANE_EDGES]) - taken, 22)

    def test_span_of_a_burst_alone_is_exact(self):
        model = wsc.WscModel(lanes=2, cycles_per_word=2 * 7.57 / 6.45, arrival_seed=1)
        tone = [(0b11001100, [0] * 8)] * 20
        model.take_words(tone)
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        model.command([header(wsc.OP_START)])
        model.core_clock_running(False)
        model.take_words(tone)
        model.core_clock_running(True)
        self.assertEqual(model.read_register(wsc.REG_SPAN_CYCLES), 11)
        model.take_words(tone)
        self.assertEqual(model.read_register(wsc.REG_SPAN_CYCLES), wsc.ANY)

    def test_read_reset_measures_the_queued_edges(self):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        model._queue_cycle(self.edges(4))
        model.reset_read()
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [2, 2])

    def test_core_reset_loses_the_queued_edges(self):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        model._queue_cycle(self.edges(4))
        model.reset_core()
        model._drain_queue()
        self.assertEqual(model.stats, [[(0, 0, 0)] * 256 for _ in range(2)])
        self.assertEqual(model.counters[wsc.REG_QUEUE_SKIPS], 0)

    def test_stop_drains_the_queue(self):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        model.command([header(wsc.OP_START)])
        model._queue_cycle(self.edges(4))
        model.command([header(wsc.OP_STOP)])
        model.settle(wsc.DRAINING)
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [2, 2])


class ReadResetWithQueuedEdges(unittest.TestCase):
    # a 2T tone ending in the second word of the fill, then filler, at latency 0
    tone = wsc.pack_word(0b00110011, [0] * 8)
    filler = wsc.pack_word(0, [-120] * 8)

    def reset_after(self, edges):
        script = gen_cases.Script("queue", 2, "queue")
        script.words = [self.tone] * 42 + [self.filler] * 30
        script.start()
        script.stream(0, 40, 1)
        script.stream_wait()
        queued = len(script.dispatched())
        script.read_reset_after_fill(40, 20, edges, 4)
        return len(script.dispatched()) - queued

    def test_reset_while_the_lanes_take_the_fill(self):
        self.assertEqual(self.reset_after(12), 12)
        self.assertEqual(self.reset_after(13), 12)

    def test_reset_before_the_last_word_is_counted_is_refused(self):
        with self.assertRaises(AssertionError):
            self.reset_after(11)

    def test_reset_after_the_queue_empties_is_refused(self):
        with self.assertRaises(AssertionError):
            self.reset_after(14)


class ReadResetAcrossTheCycle(unittest.TestCase):
    # random data at latency 13, then a fill whose kept words are the 2T tone
    @staticmethod
    def reset_after(lanes, kind, count, indices):
        script = gen_cases.Script("phase", lanes, "phase")
        recording = gen_cases.Recording(seed=1, latency=13, amplitude=15, regions=[
            gen_cases.Region(30), gen_cases.Region(20, pattern=(2, 2))])
        script.words = recording.words
        script.reg_write(wsc.REG_LATENCY, 13)
        script.start()
        script.stream(0, 30, 2)
        script.stream_idle(100)
        script.read_reset_after_phase_fill(30, 20, kind, count, indices)
        return script

    def test_fall_after_the_last_release_with_edges_in_the_queue(self):
        script = self.reset_after(2, "rd", 12, {15, 16, 19})
        self.assertEqual(script.lines[-2:], ["IDLE rd 12", "RESET rd 4"])
        self.assertEqual(script.model.front.taken, 0)

    def test_fall_before_the_last_release_on_one_latency_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "release meets the reset"):
            self.reset_after(4, "rd", 11, {14, 15})

    def test_fall_after_the_queue_empties_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "no edge in the lanes or the queue"):
            self.reset_after(2, "rd", 15, {20})

    def test_fall_after_the_lanes_wrote_every_edge_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "no edge in the lanes or the queue"):
            self.reset_after(4, "rd", 20, {26})

    def test_the_fall_follows_the_restart_by_whole_rd_clk_cycles(self):
        period = 6450
        restart, fall, _ = gen_cases.segment_timing(period, 0, 100, "rd", 13)
        self.assertEqual(fall - restart, 13 * gen_cases.READ_PERIOD_PS)
        restart, fall, _ = gen_cases.segment_timing(period, 0, 100, "wr", 13)
        self.assertEqual(fall - restart, 12 * gen_cases.READ_PERIOD_PS + gen_cases.WRITE_LAG_PS)

    def test_a_restart_on_a_tick_has_two_readings(self):
        period = 6450
        restart = gen_cases.CORE_FIRST_TICK_PS + 40 * (period // 2)
        readings = gen_cases.fall_readings(period, restart, restart + 3 * period + 100)
        self.assertEqual(len(readings), 2)
        self.assertEqual({edge for edge, _ in readings}, {4, 5})

    def test_one_kind_covers_half_the_cycle_only(self):
        period = 5882
        segments = gen_cases.plan_phase_chain(period, (("rd", 12),))
        self.assertLessEqual(gen_cases.phase_coverage(period, segments)[0], 4)

    def test_the_level_kinds_cover_every_eighth(self):
        for lanes, period in gen_cases.LEVEL_PERIOD_PS.items():
            segments = gen_cases.plan_phase_chain(period, gen_cases.PHASE_KINDS[lanes])
            self.assertEqual(gen_cases.phase_coverage(period, segments)[0], gen_cases.PHASE_PARTS)


class ReadResetWithTheFifoFilled(unittest.TestCase):
    words = [wsc.pack_word(0b00110011 if index % 2 else 0b11001100, [index % 100] * 8) for index in range(40)]

    def fill(self, before, after):
        script = gen_cases.Script("fifo", 4, "fifo")
        script.words = self.words
        script.fill_with_read_reset(0, before, after)
        return script

    def test_the_six_words_around_the_reset_are_dropped(self):
        script = self.fill(3, 10)
        self.assertEqual(script.lines[3:9], ["CLOCK core off", "IDLE rd 1", "STREAM fifo.words 0 19 0", "IDLE rd 3",
                                            "RESET rd 4", "IDLE rd 18"])
        self.assertEqual([samples[0] for samples in script.model.front.history], [0, 1, 2, 9, 10, 11, 12, 13])
        self.assertEqual(script.model.counters[wsc.REG_DISCARDED_WORDS], 1)

    def test_a_full_fifo_drops_the_words_after_the_reset(self):
        script = self.fill(12, 6)
        self.assertEqual([samples[0] for samples in script.model.front.history], list(range(8)))
        self.assertEqual(script.model.dropped_words, 4 + 6)

    def test_a_reset_after_the_restart_needs_filler(self):
        script = gen_cases.Script("fifo", 4, "fifo")
        script.words = self.words
        with self.assertRaisesRegex(AssertionError, "filler"):
            script.read_reset_after_restart(10, 20, 2)


class PacedStreams(unittest.TestCase):
    def stream(self, pace):
        script = gen_cases.Script("paced", 2, "paced", pace=pace)
        script.words = [wsc.pack_word(0, [-120] * 8)] * 10
        script.stream(0, 10, 0, lost_cycles=2)
        return script.lines[-1], script.model.counters[wsc.REG_WORDS]

    def test_no_pace_keeps_the_gap(self):
        self.assertEqual(self.stream(0), ("STREAM paced.words 0 10 0", 8))

    def test_pace_widens_the_gap_and_loses_one_word(self):
        # words on rd_clk cycles 0, 3, 6 and so on: only the first falls in the two ignored cycles
        self.assertEqual(self.stream(2), ("STREAM paced.words 0 10 2", 9))


class InputFifo(unittest.TestCase):
    words = [(0, [index] * 8) for index in range(20)]

    def test_stopped_core_keeps_the_eight_oldest_words(self):
        model = wsc.WscModel()
        model.core_clock_running(False)
        model.take_words(self.words)
        self.assertEqual((model.counters[wsc.REG_WORDS], model.dropped_words), (0, 12))
        model.core_clock_running(True)
        self.assertEqual(model.counters[wsc.REG_WORDS], 8)
        self.assertEqual([samples[0] for samples in model.front.history], list(range(8)))

    def test_words_after_the_restart_follow_the_kept_ones(self):
        model = wsc.WscModel()
        model.core_clock_running(False)
        model.take_words(self.words[:10])
        model.core_clock_running(True)
        model.take_words(self.words[15:])
        self.assertEqual([samples[0] for samples in model.front.history], list(range(8)) + list(range(15, 20)))

    def test_read_reset_with_core_stopped_keeps_the_fifo(self):
        # From release 1.6 the core side takes the reset on core_clk edges, so with core_clk stopped it never
        # enters it, and the words kept before the reset are read with those written after it.
        model = wsc.WscModel()
        model.core_clock_running(False)
        model.take_words(self.words[:5])
        model.reset_read()
        model.take_words(self.words[11:])
        model.core_clock_running(True)
        self.assertEqual(model.counters[wsc.REG_WORDS], 8)
        self.assertEqual([samples[0] for samples in model.front.history], [0, 1, 2, 3, 4, 11, 12, 13])
        self.assertEqual(model.counters[wsc.REG_DISCARDED_WORDS], 1)

    def test_read_reset_with_core_running_restarts_the_fill(self):
        model = wsc.WscModel()
        model.take_words(self.words[:5])
        model.reset_read()
        model.take_words(self.words[11:13])
        self.assertEqual(model.counters[wsc.REG_WORDS], 7)
        self.assertEqual(model.counters[wsc.REG_DISCARDED_WORDS], 2)

    def test_fifo_writes_count_every_word_written_until_a_core_reset(self):
        model = wsc.WscModel()
        model.take_words(self.words[:5])
        model.core_clock_running(False)
        model.take_words(self.words)
        model.reset_read()
        model.core_clock_running(True)
        self.assertEqual(model.fifo_writes, 13)
        model.reset_core()
        self.assertEqual(model.fifo_writes, 0)


class ReadClockStopped(unittest.TestCase):
    words = [(0, [index] * 8) for index in range(20)]

    def reset_with_read_clock(self, running):
        model = wsc.WscModel()
        model.take_words(self.words[:5])
        model.read_clock_running(running)
        model.reset_core()
        model.read_clock_running(True)
        if not running:
            model.read_side_settled()
        model.take_words(self.words[10:14])
        return model

    def test_core_reset_empties_the_fifo_with_rd_clk_stopped(self):
        stopped = self.reset_with_read_clock(False)
        self.assertEqual(stopped.counters[wsc.REG_WORDS], 4)
        self.assertEqual([samples[0] for samples in stopped.front.history], [10, 11, 12, 13])
        self.assertEqual(stopped.counters, self.reset_with_read_clock(True).counters)

    def test_no_word_arrives_while_rd_clk_is_stopped(self):
        model = wsc.WscModel()
        model.read_clock_running(False)
        with self.assertRaises(AssertionError):
            model.take_words(self.words[:1])
        with self.assertRaises(AssertionError):
            model.reset_read()

    def test_words_wait_for_the_read_side_after_the_restart(self):
        model = wsc.WscModel()
        model.read_clock_running(False)
        model.reset_core()
        model.read_clock_running(True)
        with self.assertRaises(AssertionError):
            model.take_words(self.words[:1])
        model.read_side_settled()
        model.take_words(self.words[:1])
        self.assertEqual(model.counters[wsc.REG_WORDS], 1)

    def test_script_idles_after_the_restart(self):
        script = gen_cases.Script("stopped", 4, "rd_clk stopped")
        script.clock_read(False)
        script.reset("core", 10)
        script.clock_read(True)
        self.assertEqual(script.lines[-4:], ["CLOCK rd off", "RESET core 10", "CLOCK rd on",
                                             f"IDLE rd {gen_cases.READ_RELEASE_EDGES}"])


class CoreResetInRun(unittest.TestCase):
    # a 2T tone gives lane 0 one entry on every word, and each call of take_words starts a new run
    tone = [(0b11001100, [0] * 8)] * 4

    def measured(self):
        model = wsc.WscModel()
        model.command([header(wsc.OP_CLEAR)])
        model.settle(wsc.CLEARING)
        model.command([header(wsc.OP_START)])
        model.take_words(self.tone)
        model.take_words(self.tone + self.tone[:2])
        run = [edge for edge in model.log if edge.lane == 0][1:]
        self.assertEqual([edge.cycle - run[0].cycle for edge in run], list(range(6)))
        self.assertEqual(len({edge.address for edge in run}), 1)
        return model, run

    def test_entry_keeps_its_value_from_before_the_run(self):
        model, run = self.measured()
        model.reset_core(in_flight_from=run[3].cycle)
        self.assertEqual(model.stats[0][run[0].address][0], 1)
        self.assertTrue(all(edge.lost for edge in run))

    def test_edge_before_the_gap_is_kept(self):
        model, run = self.measured()
        model.reset_core(in_flight_from=run[0].cycle)
        self.assertEqual(model.stats[0][run[0].address][0], 1)
        self.assertFalse(model.log[0].lost)

    def test_reset_after_the_run_keeps_it(self):
        model, run = self.measured()
        model.reset_core(in_flight_from=run[-1].cycle + 1)
        self.assertEqual(model.stats[0][run[0].address][0], 7)
        self.assertEqual(model.lane_counters[wsc.REG_LANE_EDGES], [0] * 4)


class CoreResetRunWithQueuedEdges(unittest.TestCase):
    # A 2T tone at 8x, then a fill of the tone at latency 0. The kept words release 32 edges on consecutive
    # cycles, and each lane takes a run of 11 on one entry in the 11 cycles after the first release.
    tone = wsc.pack_word(0b00110011, [0] * 8)

    def reset_after(self, edges, queued=True):
        script = gen_cases.Script("queue", 2, "queue")
        script.words = [self.tone] * 70
        script.clear()
        script.start()
        script.stream(0, 40, 1)
        script.stream_wait()
        before = copy.deepcopy(script.model.stats)
        outcomes, cut = script.core_reset_after_fill(40, 20, edges, 10, queued)
        return script.model.stats, before, outcomes, cut

    @staticmethod
    def counts(stats):
        return [sum(entry[0] for entry in lane) for lane in stats]

    def test_reset_with_edges_queued_loses_both_runs(self):
        stats, before, outcomes, cut = self.reset_after(18)
        self.assertEqual((len(outcomes), cut), (12, 1))
        self.assertEqual(stats, before)
        # the run rule loses the edges that passed the bank before the reset
        self.assertIn((0, 0), outcomes[cut][1])
        self.assertIn((1, 0), outcomes[cut][1])
        self.assertEqual(len(outcomes[cut][1]), 22)

    def test_edges_that_wait_in_the_queue_are_written_later(self):
        _, before, outcomes, _ = self.reset_after(18)
        self.assertEqual(outcomes[10][0], before)
        self.assertEqual(self.counts(outcomes[11][0]), [count + 11 for count in self.counts(before)])

    def test_reset_after_the_queue_empties_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "queue is empty"):
            self.reset_after(19)

    def test_reset_after_the_runs_are_written_keeps_them(self):
        stats, before, _, cut = self.reset_after(40, queued=False)
        self.assertEqual(cut, 11)
        self.assertEqual(self.counts(stats), [count + 11 for count in self.counts(before)])


class TwoLaneCoreResetRunCase(unittest.TestCase):
    @staticmethod
    def build(edges):
        with mock.patch.object(gen_cases, "QUEUE_RUN_RESET_EDGES", edges):
            return gen_cases.case_core_reset_run_queue(2, pace=gen_cases.PACED, lane_sums=True)

    def test_reset_after_edge_18(self):
        script, _ = self.build(18)
        self.assertIn("IDLE core 18", script.lines)

    def test_reset_before_the_odd_edge_is_written_on_one_latency_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "read latency"):
            self.build(17)

    def test_reset_with_the_queue_empty_on_one_latency_is_refused(self):
        with self.assertRaisesRegex(AssertionError, "queue is empty"):
            self.build(19)


class TablePort(unittest.TestCase):
    def test_reset_after_idle_cuts_three_answers(self):
        port = gen_cases.TablePortTimeline()
        answered = [port.address(line) for line in range(8)]
        port.idle(1)
        self.assertEqual(answered, [True] * 8)
        self.assertEqual(port.reset(6), [5, 6, 7])

    def test_reset_on_the_last_drive_point_cuts_four(self):
        port = gen_cases.TablePortTimeline()
        for line in range(8):
            port.address(line)
        self.assertEqual(port.reset(6), [4, 5, 6, 7])

    def test_two_quiet_edges_after_release(self):
        port = gen_cases.TablePortTimeline()
        port.reset(6)
        self.assertEqual([port.address(line) for line in range(3)], [False, False, True])
        port.reset(6)
        port.idle(1)
        self.assertFalse(port.address(0))
        port.reset(6)
        port.idle(2)
        self.assertTrue(port.address(0))

    def test_unknown_distance_is_refused(self):
        port = gen_cases.TablePortTimeline()
        port.reset(6)
        port.interrupt()
        with self.assertRaises(AssertionError):
            port.address(0)

    @staticmethod
    def write_with_a_swap_pending():
        script = gen_cases.Script("port", 2, "port")
        gen_cases.load_and_swap(script, [0x100 + address for address in range(256)])
        script.table_write(0, [0x200 + address for address in range(256)])
        script.wpg_stream(0, 100)
        script.command(wsc.OP_SWAP)
        return script

    def test_write_goes_on_across_a_reset_with_the_old_table(self):
        script = self.write_with_a_swap_pending()
        for address in range(4):
            script.wpg(address)
        script.idle("wr", 1)
        script.reset("wr", 6)
        for address in range(0x10, 0x15):
            script.wpg(address)
        self.assertEqual(script.lines[-5:], ["WPG 10 0 00000000", "WPG 11 0 00000000", "WPG 12 1 00000112",
                                             "WPG 13 1 00000113", "WPG 14 1 00000114"])
        self.assertEqual(script.model.status() & wsc.SWAP_PENDING, wsc.SWAP_PENDING)

    def test_reset_during_a_background_write_is_refused(self):
        script = self.write_with_a_swap_pending()
        with self.assertRaises(AssertionError):
            script.reset("wr", 6)


class DrainTime(unittest.TestCase):
    def test_reads_follow_the_stop(self):
        script = gen_cases.Script("drain", 4, "drain")
        script.start()
        script.stop_and_time_drain(2)
        self.assertEqual([line.split()[0] for line in script.lines[-4:]], ["CMD", "RSP", "IDLE", "FALL"])
        self.assertEqual(script.lines[-1], "FALL 01 02 32 32")
        self.assertEqual(script.model.status() & wsc.DRAINING, 0)

    def test_busy_until_the_drain_ends(self):
        model = wsc.WscModel()
        model.command([header(wsc.OP_START)])
        model.command([header(wsc.OP_STOP)])
        self.assertEqual(model.command([header(wsc.OP_START)])[0] >> 12 & 0xF, wsc.BUSY)
        model.settle(wsc.DRAINING)
        self.assertEqual(model.command([header(wsc.OP_START)])[0] >> 12 & 0xF, wsc.OK)

    def test_stop_while_stopped_is_refused(self):
        script = gen_cases.Script("drain", 4, "drain")
        with self.assertRaises(AssertionError):
            script.stop_and_time_drain()


class JointResetInPass(unittest.TestCase):
    # review W9: core_clk and wr_clk reset together while a pass of copies has written entries 0 to 99
    @staticmethod
    def model_in_pass(active):
        model = wsc.WscModel(lanes=2)
        model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        model.tables[active] = [0x1000 + address for address in range(256)]
        model.tables[1 - active] = [0x2000 + address for address in range(256)]
        model.active = active
        model.table_loaded = model.port_serving = True
        model.command([header(wsc.OP_UPDATE)])
        return model

    def test_flag_clear_over_the_cut_shadow(self):
        model = self.model_in_pass(0)
        model.reset_core_write(pass_written=(100, 100))
        self.assertEqual(model.status(), 0)
        self.assertEqual(model.tables[0], [0x1000 + address for address in range(256)])
        self.assertEqual(model.tables[1][:100], [0x1000 + address for address in range(100)])
        self.assertEqual(model.tables[1][100:], [0x2000 + address for address in range(100, 256)])
        self.assertEqual(model.table_port(0x10), (0, 0))
        self.assertEqual(model.power_strobes, 0)

    def test_pass_is_cut_in_the_table_it_was_writing(self):
        model = self.model_in_pass(1)
        model.reset_core_write(pass_written=(100, 100))
        self.assertEqual(model.status(), 0)
        self.assertEqual(model.tables[1], [0x1000 + address for address in range(256)])
        self.assertEqual(model.tables[0][:100], [0x1000 + address for address in range(100)])
        self.assertEqual(model.tables[0][100:], [0x2000 + address for address in range(100, 256)])

    def test_generator_places_the_joint_reset_only_in_a_quiet_pass(self):
        script = gen_cases.Script("joint", 2, "joint")
        with self.assertRaises(AssertionError):
            gen_cases.joint_reset_in_pass(script, 10, (0, 256))
        script.model.stats = [[(0, 0, 0)] * 256 for _ in range(2)]
        script.command(wsc.OP_UPDATE)
        script.port_traffic = True
        with self.assertRaises(AssertionError):
            gen_cases.joint_reset_in_pass(script, 10, (0, 256))
        script.port_traffic = False
        gen_cases.joint_reset_in_pass(script, 10, (0, 256))
        self.assertEqual(script.lines[-1], "RESET corewr 10")
        self.assertEqual(script.model.status(), 0)

if __name__ == "__main__":
    unittest.main()
