#!/usr/bin/env python3
"""Unit test of the reference model: python3 tests/test_model.py"""

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfn_model as model  # noqa: E402

MAX = 2**31 - 1
MIN = -2**31


def single_antenna(sample):
    return [sample] + [(0, 0)] * 15


def unit_weight():
    return [(1, 0)] + [(0, 0)] * 15


def node_with_weights(num_tiles=16, weight=(1, 0), bank=0, group=0):
    node = model.Node(num_tiles)
    for tile in range(16):
        for antenna in range(16):
            node.write(model.weight_address(bank, group, tile, antenna), model.pack_sample(weight))
    return node


def one_subcarrier(samples, sym=True, slot=True):
    beats = []
    for beat in range(8):
        flags = 0
        if beat == 0:
            flags = (model.FLAG_SYM if sym or slot else 0) | (model.FLAG_SLOT if slot else 0)
        beats.append((flags, model.pack_beat(samples[2 * beat], samples[2 * beat + 1])))
    return beats


def upstream_words(values, sym=False, index=0, num_tiles=16):
    words = []
    for pair in range(model.words_per_subcarrier(num_tiles)):
        flags = model.FLAG_SYM if sym and pair == 0 else 0
        words.append((flags, index if flags else 0, model.pack_link_word(values[2 * pair], values[2 * pair + 1])))
    return words


def config_ops(symbol_len=16, ctrl=model.CTRL_RUN, beam_mask=0xFFFF, group_mask=0xFFFF):
    return [
        (model.OP_WRITE, 0, model.SYMBOL_LEN, symbol_len, 0),
        (model.OP_WRITE, 0, model.BEAM_MASK, beam_mask, 0),
        (model.OP_WRITE, 0, model.GROUP_MASK, group_mask, 0),
        (model.OP_WRITE, 0, model.CTRL, ctrl, 0),
    ]


def weight_ops(weight=(1, 0), bank=0, group=0):
    ops = []
    for tile in range(16):
        for antenna in range(16):
            ops.append((model.OP_WRITE, 0, model.weight_address(bank, group, tile, antenna), model.pack_sample(weight), 0))
    return ops


def first_beam_i(word):
    return model.unpack_link_word(word[2])[0][0]


class Rounding(unittest.TestCase):
    def test_half_way_positive(self):
        self.assertEqual(model.round_half_up(32), 1)
        self.assertEqual(model.round_half_up(96), 2)
        self.assertEqual(model.round_half_up(31), 0)
        self.assertEqual(model.round_half_up(95), 1)

    def test_half_way_negative(self):
        self.assertEqual(model.round_half_up(-32), 0)
        self.assertEqual(model.round_half_up(-96), -1)
        self.assertEqual(model.round_half_up(-33), -1)
        self.assertEqual(model.round_half_up(-97), -2)

    def test_through_the_tile(self):
        self.assertEqual(model.beam_sum(single_antenna((32, -32)), unit_weight()), (1, 0))
        self.assertEqual(model.beam_sum(single_antenna((-96, 96)), unit_weight()), (-1, 2))


class Saturation(unittest.TestCase):
    def test_upper_rail(self):
        self.assertEqual(model.add_upstream((1, 2**29), (MAX, MAX - 5)), (MAX, MAX))
        self.assertEqual(model.add_upstream((1, 0), (MAX - 1, MAX)), (MAX, MAX))

    def test_lower_rail(self):
        self.assertEqual(model.add_upstream((-1, -2**29), (MIN, MIN + 5)), (MIN, MIN))
        self.assertEqual(model.add_upstream((-1, 0), (MIN + 1, MIN)), (MIN, MIN))

    def test_no_saturation_inside(self):
        self.assertEqual(model.add_upstream((-5, 5), (MAX, MIN)), (MAX - 5, MIN + 5))


class LargestMagnitudes(unittest.TestCase):
    def test_largest_positive_q(self):
        beam = model.beam_sum([(-32768, -32768)] * 16, [(-32768, -32768)] * 16)
        self.assertEqual(beam, (0, 2**29))

    def test_largest_i(self):
        acc = model.accumulate([(-32768, -32768)] * 16, [(-32768, 32767)] * 16)
        self.assertEqual(acc, (2**35 - 2**19, 2**19))
        self.assertEqual(model.round_half_up(acc[0]), 2**29 - 2**13)

    def test_most_negative(self):
        acc = model.accumulate([(-32768, 32767)] * 16, [(-32768, 32767)] * 16)
        self.assertEqual(acc[1], -2**35 + 2**20)
        acc = model.accumulate([(32767, -32768)] * 16, [(-32768, -32768)] * 16)
        self.assertEqual(acc[0], -2**35 + 2**19)
        self.assertEqual(model.round_half_up(acc[0]), -2**29 + 2**13)


class Formats(unittest.TestCase):
    def test_link_word_layout(self):
        word = model.pack_link_word((1, -1), (MIN, MAX))
        self.assertEqual(word & 0xFFFFFFFF, 1)
        self.assertEqual((word >> 32) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((word >> 64) & 0xFFFFFFFF, 0x80000000)
        self.assertEqual(word >> 96, 0x7FFFFFFF)
        self.assertEqual(model.unpack_link_word(word), ((1, -1), (MIN, MAX)))

    def test_antenna_beat_layout(self):
        beat = model.pack_beat((-1, 2), (3, -32768))
        self.assertEqual(beat, 0x8000_0003_0002_FFFF)
        self.assertEqual(model.unpack_beat(beat), ((-1, 2), (3, -32768)))

    def test_weight_address(self):
        self.assertEqual(model.weight_address(1, 15, 15, 15), 0xFFFC)
        self.assertEqual(model.weight_address(0, 1, 2, 3), 0x8000 | (0x123 << 2))


class Masks(unittest.TestCase):
    def run_masked(self, beam_mask, group_mask):
        samples = [(1000, -2000)] * 16
        upstream = [(7 * beam, -7 * beam) for beam in range(16)]
        ops = weight_ops() + config_ops(beam_mask=beam_mask, group_mask=group_mask)
        ant = one_subcarrier(samples) + one_subcarrier(samples, slot=False)
        words, problems = model.run_case(16, ops, ant, upstream_words(upstream, sym=True, index=1))
        self.assertEqual(problems, [])
        beams = []
        for word in words[8:]:
            beams.extend(model.unpack_link_word(word[2]))
        return beams, upstream

    def test_masked_beams_pass_upstream(self):
        beams, upstream = self.run_masked(0x0005, 0xFFFF)
        for beam in range(16):
            if beam in (0, 2):
                self.assertEqual(beams[beam], (250 + upstream[beam][0], -500 + upstream[beam][1]))
            else:
                self.assertEqual(beams[beam], upstream[beam])

    def test_inactive_group_passes_upstream(self):
        beams, upstream = self.run_masked(0xFFFF, 0xFFFE)
        self.assertEqual(beams, upstream)

    def test_mask_bits_above_tiles_read_zero(self):
        node = model.Node(13)
        node.write(model.BEAM_MASK, 0xFFFF)
        self.assertEqual(node.read(model.BEAM_MASK), 0x1FFF)

    def test_missing_beam_of_odd_count_passes_upstream(self):
        upstream = [(beam, beam) for beam in range(14)]
        ops = weight_ops() + config_ops()
        ant = one_subcarrier([(64, 0)] * 16) + one_subcarrier([(64, 0)] * 16, slot=False)
        words, _ = model.run_case(13, ops, ant, upstream_words(upstream, sym=True, index=1, num_tiles=13))
        self.assertEqual(len(words), 14)
        self.assertEqual(model.unpack_link_word(words[13][2]), ((16 + 12, 12), (13, 13)))


class Pairing(unittest.TestCase):
    def test_decisions(self):
        self.assertEqual(model.pairing_decision(True, 3, True, 3), "pair")
        self.assertEqual(model.pairing_decision(False, 3, False, 3), "pair")
        self.assertEqual(model.pairing_decision(False, 3, True, 4), "zero")
        self.assertEqual(model.pairing_decision(False, 3, True, 3), "skip")
        self.assertEqual(model.pairing_decision(True, 3, False, 2), "discard")
        self.assertEqual(model.pairing_decision(True, 3, False, 3), "skip")

    def test_slot_wrap(self):
        self.assertEqual(model.pairing_decision(True, 0, False, 13), "discard")
        self.assertEqual(model.pairing_decision(False, 13, True, 0), "zero")

    def run_stream(self, upstream_symbols, local_symbols=4, length=4, up_at=None, dn_down=(), slip=None):
        """Local symbol 0 is the slot start after the reset. Return the upstream
        value added to each local subcarrier, None for one that never came out."""
        ant = []
        for symbol in range(local_symbols):
            for number in range(length):
                ant += one_subcarrier([(64 * (symbol + 1), 0)] * 16, sym=number == 0, slot=number == 0 and symbol == 0)
        up = []
        for symbol, count, sym in upstream_symbols:
            for number in range(count):
                up += upstream_words([(1000 * symbol + number, 0)] * 16, sym=sym and number == 0, index=symbol)
        if callable(up_at):
            up_at = [up_at(word // 8) for word in range(len(up))]
        ops = weight_ops() + config_ops(symbol_len=length)
        if slip is not None:
            ops.append((model.OP_READ, len(ant), model.STATUS, model.STATUS_SLIP if slip else 0, model.STATUS_SLIP))
        words, problems = model.run_case(16, ops, ant, up, up_at=up_at, dn_down=dn_down)
        self.assertEqual(problems, [])
        dropped = {first // 8 for first, _ in dn_down}
        result = []
        out = iter(words[::8])
        for subcarrier in range(local_symbols * length):
            if subcarrier in dropped:
                result.append(None)
                continue
            own = 16 * (subcarrier // length + 1)
            result.append(first_beam_i(next(out)) - own)
        self.assertIsNone(next(out, None))
        return result

    def test_short_upstream_symbol_costs_one_subcarrier(self):
        result = self.run_stream([(1, 4, True), (2, 3, True), (3, 4, True)])
        self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 0, 3000, 3001, 3002, 3003])

    def test_extra_upstream_subcarrier_is_dropped(self):
        result = self.run_stream([(1, 5, True), (2, 4, True), (3, 4, True)])
        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003, 3000, 3001, 3002, 3003])

    def test_missing_up_sym_costs_one_symbol(self):
        result = self.run_stream([(1, 4, True), (2, 4, False), (3, 4, True)])
        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 0, 0, 0, 0, 3000, 3001, 3002, 3003])

    def test_missing_upstream_symbol(self):
        result = self.run_stream([(1, 4, True), (3, 4, True)])
        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 0, 0, 0, 0, 3000, 3001, 3002, 3003])

    def test_upstream_symbol_that_starts_late_is_skipped(self):
        result = self.run_stream([(1, 4, True), (2, 2, True), (2, 4, True), (3, 4, True)])
        self.assertEqual(result[4:], [1000, 1001, 1002, 1003, 2000, 2001, 0, 0, 3000, 3001, 3002, 3003])

    def test_receiver_starts_at_any_symbol_index(self):
        # the stream begins inside upstream symbol 1, so the receiver starts at symbol 2
        result = self.run_stream([(1, 2, False), (2, 4, True), (3, 4, True)], slip=True)
        self.assertEqual(result, [0, 0, 0, 0, 0, 0, 0, 0, 2000, 2001, 2002, 2003, 3000, 3001, 3002, 3003])

    def test_first_subcarrier_after_reset_never_pairs(self):
        result = self.run_stream([(0, 4, True), (1, 4, True), (2, 4, True), (3, 4, True)], slip=True)
        self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003, 3000, 3001, 3002, 3003])

    def test_words_before_the_restart_are_not_kept(self):
        # upstream symbol 0 arrives with the first local beats, before the slot start is admitted
        result = self.run_stream([(0, 4, True), (1, 4, True), (2, 4, True)], local_symbols=3,
                                 up_at=lambda number: 0 if number < 4 else 8)
        self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003])

    def test_reset_near_slot_end_with_upstream_leading(self):
        # The local core restarts at a slot start that the upstream node, 120
        # subcarriers ahead, passed before the receiver was up. Upstream
        # subcarrier n arrives before local subcarrier n - 120.
        length = 160
        up = [(0, length, True), (1, length, True), (2, length, True)]
        result = self.run_stream(up, local_symbols=3, length=length, slip=True,
                                 up_at=lambda number: max(0, 8 * (number - 120)))
        self.assertEqual(result[:length], [0] * length)
        self.assertEqual(result[length:], [1000 * (n // length) + n % length for n in range(length, 3 * length)])

    def test_upstream_lagging_at_restart(self):
        # Upstream subcarrier n arrives just after local subcarrier n + 2 was admitted.
        up = [(0, 4, True), (1, 4, True), (2, 4, True)]
        result = self.run_stream(up, local_symbols=3, slip=True, up_at=lambda number: 8 * (number + 2) + 1)
        self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003])

    def test_upstream_synchronized_before_a_subcarrier_pairs_it(self):
        # no upstream words at all before the second symbol, whose start then pairs
        up = [(1, 4, True), (2, 4, True)]
        result = self.run_stream(up, local_symbols=3, slip=False, up_at=lambda number: 32)
        self.assertEqual(result, [0, 0, 0, 0, 1000, 1001, 1002, 1003, 2000, 2001, 2002, 2003])

    def test_no_admission_while_downstream_link_is_down(self):
        # The link drops during subcarrier 5 and comes back 40 beats later. Only
        # subcarrier 5 is lost; the ones offered meanwhile wait and are sent.
        up = [(1, 4, True), (2, 4, True), (3, 4, True)]
        result = self.run_stream(up, dn_down=((8 * 5 + 3, 8 * 10),))
        self.assertEqual(result, [0, 0, 0, 0, 1000, None, 1002, 1003, 2000, 2001, 2002, 2003, 3000, 3001, 3002, 3003])


class AntennaInput(unittest.TestCase):
    def test_beats_before_slot_start_are_dropped(self):
        ant = one_subcarrier([(640, 0)] * 16, sym=True, slot=False)
        ant += one_subcarrier([(64, 0)] * 16, sym=True, slot=True)
        ops = weight_ops() + config_ops(ctrl=model.CTRL_RUN | model.CTRL_CHAIN_HEAD)
        words, _ = model.run_case(16, ops, ant, [])
        self.assertEqual(len(words), 8)
        self.assertEqual(first_beam_i(words[0]), 16)
        self.assertEqual(words[0][0], model.FLAG_SYM)

    def test_bank_chosen_at_slot_start(self):
        ops = weight_ops((1, 0), bank=0) + weight_ops((2, 0), bank=1)
        ops += config_ops(ctrl=model.CTRL_RUN | model.CTRL_CHAIN_HEAD | model.CTRL_NEXT_BANK)
        ant = one_subcarrier([(64, 0)] * 16, slot=True)
        ops.append((model.OP_WRITE, len(ant), model.CTRL, model.CTRL_RUN | model.CTRL_CHAIN_HEAD, 0))
        ant += one_subcarrier([(64, 0)] * 16, sym=True, slot=False)
        ant += one_subcarrier([(64, 0)] * 16, slot=True)
        words, _ = model.run_case(16, ops, ant, [])
        self.assertEqual([first_beam_i(words[8 * n]) for n in range(3)], [32, 32, 16])
        self.assertEqual([words[8 * n][1] for n in range(3)], [0, 1, 0])

    def test_subcarrier_past_symbol_length_is_dropped(self):
        ant = one_subcarrier([(64, 0)] * 16, slot=True) + one_subcarrier([(128, 0)] * 16, sym=False, slot=False)
        ops = weight_ops() + config_ops(symbol_len=1, ctrl=model.CTRL_RUN | model.CTRL_CHAIN_HEAD)
        ops.append((model.OP_READ, len(ant), model.STATUS, model.STATUS_FRAMING, model.STATUS_FRAMING))
        words, problems = model.run_case(16, ops, ant, [])
        self.assertEqual(len(words), 8)
        self.assertEqual(problems, [])

    def test_chain_head_ignores_upstream(self):
        ops = weight_ops() + config_ops(ctrl=model.CTRL_RUN | model.CTRL_CHAIN_HEAD)
        up = upstream_words([(5, 5)] * 16, sym=True)
        words, _ = model.run_case(16, ops, one_subcarrier([(64, 64)] * 16), up)
        self.assertEqual(model.unpack_link_word(words[0][2]), ((16, 16), (16, 16)))


class Registers(unittest.TestCase):
    def test_reset_values_and_param(self):
        node = model.Node(16)
        self.assertEqual(node.read(model.CTRL), 0)
        self.assertEqual(node.read(model.BEAM_MASK), 0xFFFF)
        self.assertEqual(node.read(model.SYMBOL_LEN), 3456)
        self.assertEqual(node.read(model.PARAM), 0x0810)

    def test_errors(self):
        node = model.Node(16)
        self.assertIsNone(node.read(model.weight_address(0, 0, 0, 0)))
        self.assertIsNone(node.read(0x0018))
        self.assertFalse(node.write(0x0018, 1))
        self.assertTrue(node.write(model.PARAM, 0))
        self.assertEqual(node.read(model.PARAM), 0x0810)


class CommittedCases(unittest.TestCase):
    def test_cases_match_model(self):
        self.assertEqual(model.check(os.path.join(ROOT, "tests", "cases")), 0)


if __name__ == "__main__":
    unittest.main()
