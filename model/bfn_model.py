#!/usr/bin/env python3
"""Bit-exact reference model of the rumonge-bfn beam reduction node."""

import argparse
import os
import random
import sys

ANTENNAS = 16
BEATS = 8
GROUPS = 16
GROUP_SUBCARRIERS = 216
MAX_SYMBOL_LEN = GROUPS * GROUP_SUBCARRIERS
MAX_TILES = 16
INDEX_MODULO = 16

# Register map
CTRL = 0x0000
BEAM_MASK = 0x0004
GROUP_MASK = 0x0008
SYMBOL_LEN = 0x000C
STATUS = 0x0010
PARAM = 0x0014
WEIGHT_BASE = 0x8000

CTRL_CHAIN_HEAD = 1 << 0
CTRL_RUN = 1 << 1
CTRL_NEXT_BANK = 1 << 2

STATUS_SLIP = 1 << 0
STATUS_CORE_IN_RESET = 1 << 1
STATUS_UP_LINK_UP = 1 << 2
STATUS_DN_LINK_UP = 1 << 3
STATUS_BANK_IN_USE = 1 << 4
STATUS_FRAMING = 1 << 5

# AHB operations in ahb.hex
OP_READ = 0
OP_WRITE = 1
OP_WRITE_ERROR = 2
OP_READ_ERROR = 3

# Marker flags in ant.hex, up.hex and dn.hex
FLAG_SYM = 1
FLAG_SLOT = 2


class CaseError(Exception):
    pass


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits=32):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# Tile arithmetic

def complex_product(sample, weight):
    xi, xq = sample
    wi, wq = weight
    return xi * wi - xq * wq, xi * wq + xq * wi


def accumulate(samples, weights):
    acc_i = 0
    acc_q = 0
    for sample, weight in zip(samples, weights):
        pi, pq = complex_product(sample, weight)
        acc_i += pi
        acc_q += pq

    # the tile keeps 38 bits; the input ranges never reach the 37th
    for acc in (acc_i, acc_q):
        if to_signed(acc, 38) != acc:
            raise CaseError("accumulator overflow")
    return acc_i, acc_q


def round_half_up(acc):
    return to_signed((acc + 32) >> 6, 32)


def beam_sum(samples, weights):
    acc_i, acc_q = accumulate(samples, weights)
    return round_half_up(acc_i), round_half_up(acc_q)


def add_upstream(beam, upstream):
    return saturate(beam[0] + upstream[0]), saturate(beam[1] + upstream[1])


# Word formats

def pack_sample(sample):
    return to_unsigned(sample[0], 16) | (to_unsigned(sample[1], 16) << 16)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_beat(sample_even, sample_odd):
    return pack_sample(sample_even) | (pack_sample(sample_odd) << 32)


def unpack_beat(data):
    return unpack_sample(data & 0xFFFFFFFF), unpack_sample(data >> 32)


def pack_beam(beam):
    return to_unsigned(beam[0], 32) | (to_unsigned(beam[1], 32) << 32)


def unpack_beam(half):
    return to_signed(half, 32), to_signed(half >> 32, 32)


def pack_link_word(beam_even, beam_odd):
    return pack_beam(beam_even) | (pack_beam(beam_odd) << 64)


def unpack_link_word(data):
    mask = (1 << 64) - 1
    return unpack_beam(data & mask), unpack_beam((data >> 64) & mask)


def words_per_subcarrier(num_tiles):
    return (num_tiles + 1) // 2


def weight_address(bank, group, tile, antenna):
    word = (bank << 12) | (group << 8) | (tile << 4) | antenna
    return WEIGHT_BASE | (word << 2)


def weight_row(bank, group, tile, half):
    return (bank << 9) | (group << 5) | (tile << 1) | half


# Upstream pairing

def index_distance(upstream_index, local_index):
    return to_signed(upstream_index - local_index, 4)


def pairing_decision(local_sym, local_index, head_sym, head_index):
    """Return 'pair', 'zero' (add zero, keep the head), 'discard' (drop the head)
    or 'skip' (drop the head and the rest of its symbol)."""
    distance = index_distance(head_index, local_index)
    if distance < 0:
        return "discard"
    if distance > 0:
        return "zero"
    if head_sym == local_sym:
        return "pair"
    return "skip"


def upstream_subcarriers(words, num_tiles, kept=None):
    """Group received words into tagged subcarriers, as the receiver stores them.

    kept tells for each word whether the receiver could keep it (the local input
    had admitted its first subcarrier when the word arrived). Words are dropped
    until the first kept one that carries up_sym, of any index. A marker on a
    word that does not start a subcarrier is ignored and sets slip. Each
    subcarrier records the position of its first word in the received stream.
    """
    per_subcarrier = words_per_subcarrier(num_tiles)
    subcarriers = []
    synced = False
    held_index = 0
    current = None
    slip = False
    for position, (flags, index, data) in enumerate(words):
        sym = bool(flags & FLAG_SYM)
        if not synced:
            if not sym or (kept is not None and not kept[position]):
                continue
            synced = True
        starts = current is None
        if sym and not starts:
            slip = True
            sym = False
        if starts:
            if sym:
                held_index = index
            current = {"sym": sym, "index": held_index, "words": [], "first_word": position}
        current["words"].append(data)
        if len(current["words"]) == per_subcarrier:
            subcarriers.append(current)
            current = None
    return subcarriers, slip


# The node

class Node:
    def __init__(self, num_tiles=16):
        if not 1 <= num_tiles <= MAX_TILES:
            raise CaseError("num_tiles out of range")
        self.num_tiles = num_tiles
        self.tile_mask = (1 << num_tiles) - 1
        self.ctrl = 0
        self.beam_mask = 0xFFFF & self.tile_mask
        self.group_mask = 0xFFFF
        self.symbol_len = MAX_SYMBOL_LEN
        self.slip = False
        self.framing = False
        self.staging = [None] * 8
        self.rows = {}
        self.bank_in_use = 0

        # sequencer state after a core reset
        self.waiting_for_slot = True
        self.beat = 0
        self.subcarrier = 0
        self.symbol_index = 0
        self.symbol_cfg = None
        self.discarding = False
        self.samples = []
        self.current_sym = False
        self.start_beat = 0

    # register file

    def read(self, addr):
        if addr == CTRL:
            return self.ctrl
        if addr == BEAM_MASK:
            return self.beam_mask
        if addr == GROUP_MASK:
            return self.group_mask
        if addr == SYMBOL_LEN:
            return self.symbol_len
        if addr == STATUS:
            value = self.bank_in_use << 4
            if self.slip:
                value |= STATUS_SLIP
            if self.framing:
                value |= STATUS_FRAMING
            return value
        if addr == PARAM:
            return self.num_tiles | (words_per_subcarrier(self.num_tiles) << 8)
        return None

    def write(self, addr, data):
        """Return True for OKAY, False for ERROR."""
        if addr >= WEIGHT_BASE and addr & 3 == 0:
            word = (addr - WEIGHT_BASE) >> 2
            antenna = word & 0xF
            tile = (word >> 4) & 0xF
            group = (word >> 8) & 0xF
            bank = (word >> 12) & 1
            self.staging[antenna & 7] = data & 0xFFFFFFFF
            if antenna & 7 == 7:
                if None in self.staging:
                    raise CaseError("weight row written before its staging line was filled")
                row = weight_row(bank, group, tile, antenna >> 3)
                self.rows[row] = list(self.staging)
            return True
        if addr == CTRL:
            self.ctrl = data & 0x7
            return True
        if addr == BEAM_MASK:
            self.beam_mask = data & self.tile_mask
            return True
        if addr == GROUP_MASK:
            self.group_mask = data & 0xFFFF
            return True
        if addr == SYMBOL_LEN:
            self.symbol_len = data & 0xFFF
            return True
        if addr == STATUS:
            if data & STATUS_SLIP:
                self.slip = False
            if data & STATUS_FRAMING:
                self.framing = False
            return True
        return addr == PARAM

    def weights(self, bank, group, tile):
        result = []
        for half in range(2):
            row = self.rows.get(weight_row(bank, group, tile, half))
            if row is None:
                raise CaseError("bank %d group %d tile %d used but never written" % (bank, group, tile))
            result.extend(unpack_sample(word) for word in row)
        return result

    # antenna input

    def antenna_beat(self, flags, data, number=0):
        """Take one accepted beat; return a finished local subcarrier or None."""
        sym = bool(flags & (FLAG_SYM | FLAG_SLOT))
        slot = bool(flags & FLAG_SLOT)

        if self.waiting_for_slot:
            if not slot:
                return None
            self.waiting_for_slot = False
            self.beat = 0

        if self.beat != 0:
            if sym:
                self.framing = True
            sym = False
            slot = False

        if self.beat == 0:
            if slot:
                self.bank_in_use = 1 if self.ctrl & CTRL_NEXT_BANK else 0
                self.symbol_index = 0
            elif sym:
                self.symbol_index = (self.symbol_index + 1) % INDEX_MODULO
            if sym:
                self.subcarrier = 0
                self.symbol_cfg = {
                    "chain_head": bool(self.ctrl & CTRL_CHAIN_HEAD),
                    "beam_mask": self.beam_mask,
                    "group_mask": self.group_mask,
                    "symbol_len": self.symbol_len,
                }
            else:
                self.subcarrier += 1
            if self.symbol_cfg is None:
                raise CaseError("first subcarrier after the slot start has no symbol")
            self.current_sym = sym
            self.start_beat = number

            # a subcarrier past the symbol length is dropped
            self.discarding = self.subcarrier >= self.symbol_cfg["symbol_len"]
            if self.discarding:
                self.framing = True
            self.samples = []

        self.samples.extend(unpack_beat(data))
        self.beat = (self.beat + 1) % BEATS
        if self.beat != 0 or self.discarding:
            return None

        return {
            "sym": self.current_sym,
            "index": self.symbol_index,
            "subcarrier": self.subcarrier,
            "group": self.subcarrier // GROUP_SUBCARRIERS,
            "bank": self.bank_in_use,
            "cfg": self.symbol_cfg,
            "samples": self.samples,
            "start_beat": self.start_beat,
        }

    def beams(self, local):
        cfg = local["cfg"]
        group_active = (cfg["group_mask"] >> local["group"]) & 1
        result = []
        for tile in range(self.num_tiles):
            if group_active and (cfg["beam_mask"] >> tile) & 1:
                weights = self.weights(local["bank"], local["group"], tile)
                result.append(beam_sum(local["samples"], weights))
            else:
                result.append((0, 0))
        return result


def run_case(num_tiles, ahb_ops, ant_beats, up_words, up_at=None, dn_down=()):
    """Run one case. Return (downstream words, failed AHB checks as text).

    up_at gives for every upstream word the antenna beat before which it
    arrives. By default every word arrives after the first local subcarrier
    and before the next beat, which is how the testbench plays a case.
    dn_down lists ranges (first, end) of antenna beats that are offered while
    the downstream link is down.
    """
    node = Node(num_tiles)
    per_subcarrier = words_per_subcarrier(num_tiles)

    # The receiver keeps nothing before the restart's slot start is admitted.
    restart = next((number for number, beat in enumerate(ant_beats) if beat[0] & FLAG_SLOT), len(ant_beats))
    if up_at is None:
        up_at = [restart + BEATS] * len(up_words)
    if len(up_at) != len(up_words):
        raise CaseError("up_at needs one beat number per upstream word")
    kept = [at > restart for at in up_at]
    upstream, marker_slip = upstream_subcarriers(up_words, num_tiles, kept)
    sync_beat = up_at[upstream[0]["first_word"]] if upstream else None

    head = 0
    skip = False
    downstream = []
    problems = []

    ops_by_beat = {}
    for op in ahb_ops:
        ops_by_beat.setdefault(op[1], []).append(op)

    def do_ops(beat_number):
        for op, _, addr, data, mask in ops_by_beat.get(beat_number, []):
            if op == OP_WRITE:
                if addr >= WEIGHT_BASE and not node.waiting_for_slot:
                    bank = ((addr - WEIGHT_BASE) >> 14) & 1
                    if bank == node.bank_in_use:
                        raise CaseError("case writes the bank in use")
                if not node.write(addr, data):
                    problems.append("write %04x got ERROR" % addr)
            elif op == OP_WRITE_ERROR:
                if node.write(addr, data):
                    problems.append("write %04x expected ERROR" % addr)
            elif op == OP_READ:
                value = node.read(addr)
                if value is None or (value ^ data) & mask:
                    problems.append("read %04x gave %s, expected %08x mask %08x" % (addr, value, data, mask))
            elif op == OP_READ_ERROR:
                if node.read(addr) is not None:
                    problems.append("read %04x expected ERROR" % addr)

    for number, (flags, data) in enumerate(ant_beats):
        do_ops(number)
        local = node.antenna_beat(flags, data, number)
        if local is None:
            continue

        beams = node.beams(local)
        while len(beams) < 2 * per_subcarrier:
            beams.append((0, 0))

        # A subcarrier admitted before the receiver found its symbol start gets
        # zero without waiting.
        partner = None
        synced = sync_beat is not None and sync_beat <= local["start_beat"]
        if not local["cfg"]["chain_head"] and synced:
            while True:
                if head < len(upstream) and skip and not upstream[head]["sym"]:
                    head += 1
                    continue
                if head >= len(upstream):
                    if skip and not local["sym"]:
                        break
                    raise CaseError("upstream stream ends before local subcarrier at beat %d is decided" % number)
                decision = pairing_decision(local["sym"], local["index"], upstream[head]["sym"], upstream[head]["index"])
                if decision in ("discard", "skip"):
                    if upstream[head]["sym"]:
                        skip = False
                    if decision == "skip":
                        skip = True
                    head += 1
                    node.slip = True
                    continue
                if decision == "zero":
                    node.slip = True
                else:
                    partner = upstream[head]["words"]
                    if upstream[head]["sym"]:
                        skip = False
                    head += 1
                break

        # The sender stops at once when its link goes down, and nothing is
        # admitted while it is down, so only the subcarrier being taken in is lost.
        if any(local["start_beat"] < first <= number for first, _ in dn_down):
            continue

        for pair in range(per_subcarrier):
            if partner is None:
                up_even = up_odd = (0, 0)
            else:
                up_even, up_odd = unpack_link_word(partner[pair])
            even = add_upstream(beams[2 * pair], up_even)
            odd = add_upstream(beams[2 * pair + 1], up_odd)
            flags = FLAG_SYM if local["sym"] and pair == 0 else 0
            index = local["index"] if flags else 0
            downstream.append((flags, index, pack_link_word(even, odd)))

    if marker_slip:
        node.slip = True
    do_ops(len(ant_beats))
    return downstream, problems


# Case files

def format_ant(beat):
    return "%x %016x" % beat


def format_link(word):
    return "%x %x %032x" % word


def format_ahb(op):
    return "%x %08x %04x %08x %08x" % op


def parse_fields(path, count):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != count:
                raise CaseError("%s: expected %d fields: %s" % (path, count, line.strip()))
            rows.append(tuple(int(field, 16) for field in fields))
    return rows


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


class CaseBuilder:
    def __init__(self, name, num_tiles, seed):
        self.name = name
        self.num_tiles = num_tiles
        self.random = random.Random(seed)
        self.ops = []
        self.ant = []
        self.up = []

    def write(self, addr, data, before=None):
        self.ops.append((OP_WRITE, len(self.ant) if before is None else before, addr, data, 0))

    def read(self, addr, data, mask):
        self.ops.append((OP_READ, len(self.ant), addr, data, mask))

    def expect_error(self, op, addr):
        self.ops.append((op, len(self.ant), addr, 0, 0))

    def weight_set(self, bank, group, weights_of_tile):
        for tile in range(MAX_TILES):
            for antenna in range(ANTENNAS):
                word = pack_sample(weights_of_tile(tile, antenna))
                self.write(weight_address(bank, group, tile, antenna), word)

    def random_sample(self):
        return self.random.randint(-32768, 32767), self.random.randint(-32768, 32767)

    def subcarrier(self, samples, sym=False, slot=False):
        for beat in range(BEATS):
            flags = 0
            if beat == 0:
                flags = (FLAG_SYM if sym or slot else 0) | (FLAG_SLOT if slot else 0)
            self.ant.append((flags, pack_beat(samples[2 * beat], samples[2 * beat + 1])))

    def random_subcarriers(self, count, sym=False, slot=False):
        for number in range(count):
            samples = [self.random_sample() for _ in range(ANTENNAS)]
            self.subcarrier(samples, sym and number == 0, slot and number == 0)

    def upstream(self, values, sym=False, index=0):
        """values: one (I, Q) pair for every beam of a subcarrier."""
        per_subcarrier = words_per_subcarrier(self.num_tiles)
        padded = list(values) + [(0, 0)] * (2 * per_subcarrier - len(values))
        for pair in range(per_subcarrier):
            flags = FLAG_SYM if sym and pair == 0 else 0
            word_index = index if flags else 0
            data = pack_link_word(padded[2 * pair], padded[2 * pair + 1])
            self.up.append((flags, word_index, data))

    def random_upstream_value(self):
        choice = self.random.random()
        if choice < 0.1:
            return self.random.choice([2**31 - 1, -2**31, 2**31 - 1 - self.random.randint(0, 2**29), -2**31 + self.random.randint(0, 2**29)])
        return self.random.randint(-2**30, 2**30)

    def restart_symbol(self, count):
        """Play the slot start after the reset, which adds zero and sets slip.

        The receiver keeps nothing before this symbol is admitted, so the
        upstream stream of a case starts at symbol 1, the upstream node leading.
        """
        self.random_subcarriers(count, slot=True)

    def clear_slip(self):
        self.write(STATUS, STATUS_SLIP)

    def random_upstream(self, count, sym=False, index=0):
        beams = 2 * words_per_subcarrier(self.num_tiles)
        for number in range(count):
            values = [(self.random_upstream_value(), self.random_upstream_value()) for _ in range(beams)]
            self.upstream(values, sym and number == 0, index)

    def status_check(self, slip, bank, framing=False):
        value = (STATUS_SLIP if slip else 0) | (bank << 4) | (STATUS_FRAMING if framing else 0)
        self.read(STATUS, value, STATUS_SLIP | STATUS_BANK_IN_USE | STATUS_FRAMING | STATUS_CORE_IN_RESET)

    def finish(self, out_dir):
        downstream, problems = run_case(self.num_tiles, self.ops, self.ant, self.up)
        if problems:
            raise CaseError("%s: %s" % (self.name, "; ".join(problems)))
        folder = os.path.join(out_dir, self.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "ahb.hex"), [format_ahb(op) for op in self.ops])
        write_lines(os.path.join(folder, "ant.hex"), [format_ant(beat) for beat in self.ant])
        write_lines(os.path.join(folder, "up.hex"), [format_link(word) for word in self.up])
        write_lines(os.path.join(folder, "dn.hex"), [format_link(word) for word in downstream])
        return "%s %d %d %d %d %d" % (self.name, self.num_tiles, len(self.ant), len(self.up), len(downstream), len(self.ops))


def start_config(case, symbol_len, chain_head=False, next_bank=0, beam_mask=0xFFFF, group_mask=0xFFFF):
    case.write(SYMBOL_LEN, symbol_len)
    case.write(BEAM_MASK, beam_mask)
    case.write(GROUP_MASK, group_mask)
    ctrl = CTRL_RUN | (CTRL_CHAIN_HEAD if chain_head else 0) | (CTRL_NEXT_BANK if next_bank else 0)
    case.write(CTRL, ctrl)
    case.read(PARAM, case.num_tiles | (words_per_subcarrier(case.num_tiles) << 8), 0xFF1F)


def random_weights(case):
    table = {}

    def weight(tile, antenna):
        if (tile, antenna) not in table:
            table[(tile, antenna)] = case.random_sample()
        return table[(tile, antenna)]
    return weight


# Cases

def case_full_load(out_dir):
    """All beams and groups, a group change at subcarrier 216, two bank switches and a bank rewrite."""
    case = CaseBuilder("full_load", 16, 1001)
    symbol_len = 218
    for bank in range(2):
        for group in range(2):
            case.weight_set(bank, group, random_weights(case))
    start_config(case, symbol_len)

    # beats before the first slot start are dropped after reset
    case.random_subcarriers(2)

    case.restart_symbol(4)
    case.random_subcarriers(4, sym=True)
    case.clear_slip()
    case.random_subcarriers(symbol_len - 4)
    case.random_upstream(symbol_len, sym=True, index=1)
    case.random_subcarriers(8, sym=True)
    case.random_upstream(8, sym=True, index=2)

    case.write(CTRL, CTRL_RUN | CTRL_NEXT_BANK)
    case.random_subcarriers(8, slot=True)
    case.random_upstream(8, sym=True, index=0)
    case.weight_set(0, 0, random_weights(case))
    case.write(CTRL, CTRL_RUN)
    case.random_subcarriers(8, sym=True)
    case.random_upstream(8, sym=True, index=1)

    case.random_subcarriers(8, slot=True)
    case.random_upstream(8, sym=True, index=0)
    case.status_check(slip=False, bank=0)
    return case.finish(out_dir)


ROUNDING_VALUES = [32, -32, 31, -33, 95, -96, 96, -97, 0, -1, 1, 63, -64, 32767, -32768, -65]


def case_arith(out_dir):
    """Rounding at the half-way points, the largest magnitudes and saturation at both rails."""
    case = CaseBuilder("arith", 16, 1002)
    symbol_len = 32
    extreme = {3: (-32768, 32767), 4: (-32768, -32768), 5: (32767, 32767), 6: (32767, -32768)}
    rand_weight = random_weights(case)

    def weight(tile, antenna):
        if tile == 0:
            return (1, 0) if antenna == 0 else (0, 0)
        if tile == 1:
            return (0, 1) if antenna == 0 else (0, 0)
        if tile == 2:
            return (-1, 0) if antenna == 0 else (0, 0)
        if tile in extreme:
            return extreme[tile]
        if tile == 7:
            return (1, -1) if antenna < 2 else (0, 0)
        return rand_weight(tile, antenna)
    case.weight_set(0, 0, weight)
    start_config(case, symbol_len)

    patterns = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]
    rails = [2**31 - 1, -2**31, 2**31 - 2, -2**31 + 1, 2**31 - 2**29, -2**31 + 2**29]
    case.restart_symbol(4)
    for symbol in range(2):
        for number in range(symbol_len):
            if symbol == 0 and number == 4:
                case.clear_slip()
            if number < len(ROUNDING_VALUES):
                value = ROUNDING_VALUES[number]
                other = ROUNDING_VALUES[(number + 5) % len(ROUNDING_VALUES)]
                samples = [(value, other)] + [case.random_sample() if symbol else (0, 0) for _ in range(ANTENNAS - 1)]
                if symbol == 0:
                    samples[1] = (other, value)
            elif number < len(ROUNDING_VALUES) + 8:
                samples = [patterns[(number + antenna) % 4] if symbol else patterns[number % 4] for antenna in range(ANTENNAS)]
            else:
                samples = [case.random_sample() for _ in range(ANTENNAS)]
            case.subcarrier(samples, sym=number == 0)

            values = []
            for beam in range(16):
                if beam in extreme or number >= 24:
                    values.append((case.random.choice(rails), case.random.choice(rails)))
                else:
                    values.append((case.random_upstream_value(), case.random_upstream_value()))
            case.upstream(values, sym=number == 0, index=symbol + 1)

    case.status_check(slip=False, bank=0)
    case.expect_error(OP_READ_ERROR, weight_address(0, 0, 0, 0))
    case.expect_error(OP_READ_ERROR, 0x0018)
    case.expect_error(OP_WRITE_ERROR, 0x0018)
    return case.finish(out_dir)


def case_masks(out_dir):
    """Beam and group mask changes that take effect at symbol starts."""
    case = CaseBuilder("masks", 16, 1003)
    symbol_len = 16
    case.weight_set(0, 0, random_weights(case))
    start_config(case, symbol_len, beam_mask=0xA5C3)
    schedule = [
        (0xA5C3, 0xFFFF),
        (0x0F0F, 0xFFFF),
        (0xFFFF, 0xFFFE),
        (0x0000, 0xFFFF),
        (0x8001, 0x0001),
    ]
    case.restart_symbol(4)
    for symbol, (beam_mask, group_mask) in enumerate(schedule):
        if symbol:
            case.write(BEAM_MASK, beam_mask)
            case.write(GROUP_MASK, group_mask)
        case.random_subcarriers(4, sym=True)
        if symbol == 0:
            case.clear_slip()
        case.random_subcarriers(symbol_len - 4)
        case.random_upstream(symbol_len, sym=True, index=symbol + 1)
    case.status_check(slip=False, bank=0)
    case.read(BEAM_MASK, 0x8001, 0xFFFF)
    return case.finish(out_dir)


def case_chain_head(out_dir):
    """Chain head: the upstream sums are zero and no upstream words are sent."""
    case = CaseBuilder("chain_head", 16, 1004)
    symbol_len = 16
    case.weight_set(1, 0, random_weights(case))
    start_config(case, symbol_len, chain_head=True, next_bank=1)
    patterns = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]
    for symbol in range(3):
        for number in range(symbol_len):
            if symbol == 0 and number < 4:
                samples = [patterns[number]] * ANTENNAS
            else:
                samples = [case.random_sample() for _ in range(ANTENNAS)]
            case.subcarrier(samples, sym=number == 0, slot=number == 0 and symbol == 0)
    case.status_check(slip=False, bank=1)
    return case.finish(out_dir)


def case_slip(out_dir):
    """Upstream symbols one short, one long, one without up_sym and one missing, all in one slot."""
    case = CaseBuilder("slip", 16, 1005)
    symbol_len = 16
    case.weight_set(0, 0, random_weights(case))
    start_config(case, symbol_len)
    case.restart_symbol(4)
    for symbol in range(1, 8):
        case.random_subcarriers(4, sym=True)
        if symbol == 1:
            case.clear_slip()
        case.random_subcarriers(symbol_len - 4)

    # upstream 1 normal, 2 short by one, 3 one extra, 4 without up_sym, 5 normal, 6 missing, 7 normal
    case.random_upstream(16, sym=True, index=1)
    case.random_upstream(15, sym=True, index=2)
    case.random_upstream(17, sym=True, index=3)
    case.random_upstream(16, sym=False)
    case.random_upstream(16, sym=True, index=5)
    case.random_upstream(16, sym=True, index=7)
    case.random_upstream(1, sym=True, index=8)
    case.status_check(slip=True, bank=0)
    case.write(STATUS, STATUS_SLIP)
    case.status_check(slip=False, bank=0)
    return case.finish(out_dir)


def case_odd(out_dir, num_tiles):
    case = CaseBuilder("odd%d" % num_tiles, num_tiles, 1000 + num_tiles)
    symbol_len = 8
    case.weight_set(0, 0, random_weights(case))
    start_config(case, symbol_len, beam_mask=0xFFFF)
    case.restart_symbol(4)
    for symbol in range(2):
        case.random_subcarriers(4, sym=True)
        if symbol == 0:
            case.clear_slip()
        case.random_subcarriers(symbol_len - 4)
        case.random_upstream(symbol_len, sym=True, index=symbol + 1)
    case.read(BEAM_MASK, (1 << num_tiles) - 1, 0xFFFF)
    case.status_check(slip=False, bank=0)
    return case.finish(out_dir)


def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    index = [
        case_full_load(out_dir),
        case_arith(out_dir),
        case_masks(out_dir),
        case_chain_head(out_dir),
        case_slip(out_dir),
        case_odd(out_dir, 13),
        case_odd(out_dir, 14),
    ]
    write_lines(os.path.join(out_dir, "index.txt"), index)
    return index


def check(case_dir):
    """Rerun the model on committed inputs and compare with the committed expectation."""
    failures = 0
    with open(os.path.join(case_dir, "index.txt")) as handle:
        entries = [line.split() for line in handle if line.strip()]
    for name, num_tiles, ant_count, up_count, dn_count, ahb_count in entries:
        folder = os.path.join(case_dir, name)
        ops = parse_fields(os.path.join(folder, "ahb.hex"), 5)
        ant = parse_fields(os.path.join(folder, "ant.hex"), 2)
        up = parse_fields(os.path.join(folder, "up.hex"), 3)
        expected = parse_fields(os.path.join(folder, "dn.hex"), 3)
        counts = (len(ant), len(up), len(expected), len(ops))
        if counts != tuple(int(value) for value in (ant_count, up_count, dn_count, ahb_count)):
            print("%s: line counts %s differ from index.txt" % (name, counts))
            failures += 1
            continue
        downstream, problems = run_case(int(num_tiles), ops, ant, up)
        for problem in problems:
            print("%s: %s" % (name, problem))
        mismatches = sum(1 for got, want in zip(downstream, expected) if got != want)
        if len(downstream) != len(expected):
            mismatches += 1
        if mismatches or problems:
            print("%s: %d downstream mismatches" % (name, mismatches))
            failures += 1
        else:
            print("%s: %d downstream words match" % (name, len(expected)))
    return failures


def main(argv):
    parser = argparse.ArgumentParser(description="rumonge-bfn reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    gen_parser = commands.add_parser("gen", help="write the fixed cases")
    gen_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="compare committed cases with the model")
    check_parser.add_argument("--cases", required=True)
    args = parser.parse_args(argv)

    if args.command == "gen":
        for line in generate(args.out):
            print(line)
        return 0
    return 1 if check(args.cases) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
