"""One port's received stream: the peer's traffic, channel errors, and what each path makes of it."""

import random
from dataclasses import dataclass

from . import flits as fl
from . import lanes, rs
from .link import LinkStart, receive
from .pcs import BLOCKS, MARKER_BLOCKS, PostFec, TransmitPcs, block_lsb, lost_blocks_of
from .transcode import IDLE

# Core cycles per lane bit: 1.125 GHz against 25.78125 Gb/s.
BIT_CYCLES = 1.125 / 25.78125
# The bench ends the core reset this many cycles before lane word 0.
RESET_GAP = 20
BYPASS_LATENCY = 14
# From the codeword's last lane bit to block 0 at the crossbar on the corrected path.
CORRECTED_LATENCY = 37
TRAILER_PERIOD = 4
TRAILER_REPEATS = 3
REPEAT_WORDS = TRAILER_PERIOD * lanes.LANE_BITS // lanes.WORD_BITS


def block_span(block):
    """First and last message bit of a block."""
    first = block_lsb(block)
    return first, first + 256


def symbol_bit(message_bit):
    return divmod(message_bit, 10)


def _last_lane_bits():
    """For each block, the last bit it puts on each logical lane, as a position in the lane piece."""
    table = []
    for block in range(BLOCKS):
        first, last = block_span(block)
        ends = [None] * lanes.LANES
        for bit in range(first, last + 1):
            s, j = symbol_bit(bit)
            ends[s % lanes.LANES] = lanes.lane_bit_of_symbol(s, j)
        table.append(ends)
    return table


LAST_LANE_BITS = _last_lane_bits()


@dataclass
class Slot:
    flit: int = None
    packet: int = None


@dataclass
class Packet:
    index: int
    flits: list
    control: bool = False
    replay_of: int = None


@dataclass
class Result:
    words: list
    lane_map: list
    prefixes: list
    codewords: int
    received: list
    decoded: list
    copies_b: list
    copies_a: list
    controls_b: list
    controls_a: list
    checks: dict
    output: list
    counts: dict
    slots: list
    packets: list
    start: list


class Stream:
    def __init__(self, seed, lane_map, prefixes):
        self.seed = seed
        self.random = random.Random(seed)
        self.lane_map = list(lane_map)
        self.prefixes = list(prefixes)
        self.slots = []
        self.packets = []
        self.errors = {}

    # TRAFFIC
    def idle(self, count=1):
        for _ in range(count):
            self.slots.append(Slot())

    def send(self, flits, control=False, replay_of=None):
        packet = Packet(len(self.packets), list(flits), control, replay_of)
        self.packets.append(packet)
        for flit in flits:
            self.slots.append(Slot(flit, packet.index))
        return packet

    def payload(self):
        return self.random.getrandbits(fl.FLIT_BITS)

    def fill_codeword(self):
        while len(self.slots) < MARKER_BLOCKS or self.position(len(self.slots))[1] != 0:
            self.idle()

    @staticmethod
    def position(slot):
        """Codeword and block of a slot; codeword 0 is the marker codeword with 18 blocks."""
        if slot < MARKER_BLOCKS:
            return 0, slot + BLOCKS - MARKER_BLOCKS
        codeword, block = divmod(slot - MARKER_BLOCKS, BLOCKS)
        return codeword + 1, block

    def slots_of(self, packet):
        return [index for index, slot in enumerate(self.slots) if slot.packet == packet.index]

    # ERRORS
    def corrupt(self, codeword, symbol, value):
        self.errors.setdefault(codeword, {})
        self.errors[codeword][symbol] = self.errors[codeword].get(symbol, 0) ^ value

    def flip_block_bit(self, slot, bit):
        """Flip one line bit of a slot's 257-bit block."""
        codeword, block = self.position(slot)
        s, j = symbol_bit(block_lsb(block) + bit)
        self.corrupt(codeword, s, 1 << j)

    def flip_flit_bit(self, slot, bit):
        """Flip the line bit that carries a flit bit; the descrambler also spreads it 39 and 58 on."""
        self.flip_block_bit(slot, 1 + bit)

    def corrupt_block_symbols(self, slot, count):
        """Random values on distinct symbols that lie wholly inside a slot's block."""
        codeword, block = self.position(slot)
        first, last = block_span(block)
        inside = list(range(-(-first // 10), (last + 1) // 10))
        for s in self.random.sample(inside, count):
            self.corrupt(codeword, s, self.random.randrange(1, 1024))

    # BUILD
    def build(self):
        self.fill_codeword()
        # The line side draws from its own generator, so a trial build leaves the traffic unchanged.
        line_random = random.Random(self.seed ^ 0x5EED)
        codeword_count = self.position(len(self.slots))[0]
        transmitter = TransmitPcs(line_random.getrandbits(58))
        sent = []
        for codeword in range(codeword_count):
            marker = codeword == 0
            first = 0 if marker else MARKER_BLOCKS + BLOCKS * (codeword - 1)
            count = MARKER_BLOCKS if marker else BLOCKS
            sent.append(transmitter.codeword([slot.flit for slot in self.slots[first:first + count]],
                                             marker))
        trailer = [transmitter.codeword([None] * BLOCKS) for _ in range(TRAILER_PERIOD)]
        line = []
        for codeword, symbols in enumerate(sent):
            damaged = list(symbols)
            for s, value in self.errors.get(codeword, {}).items():
                damaged[s] ^= value
            line.append(damaged)
        line += trailer * TRAILER_REPEATS
        words = self._lane_words(line, codeword_count, line_random)
        return self._receive(words, sent, codeword_count)

    def _lane_words(self, line, codeword_count, line_random):
        logical = [0] * lanes.LANES
        for index, symbols in enumerate(line):
            for lane, piece in enumerate(lanes.distribute(symbols)):
                logical[lane] |= piece << (lanes.LANE_BITS * index)
        total = len(line) * lanes.LANE_BITS
        count = (min(self.prefixes) + total) // lanes.WORD_BITS
        trailer_start = max(self.prefixes) + codeword_count * lanes.LANE_BITS
        if (count - REPEAT_WORDS) * lanes.WORD_BITS < trailer_start:
            raise ValueError("the idle trailer is too short for the lane skew")
        words = []
        for physical, lane in enumerate(self.lane_map):
            prefix = self._prefix(self.prefixes[physical], line_random)
            bits = prefix | (logical[lane] << self.prefixes[physical])
            words.append(lanes.to_words(bits, count))
        return words

    @staticmethod
    def _prefix(width, line_random):
        """Random bits ahead of the first marker that hold no marker themselves."""
        while True:
            bits = line_random.getrandbits(width) if width else 0
            sync = lanes.AM_SYNC
            window = bits | (sync << width)
            if all((window >> offset) & ((1 << 64) - 1) != sync for offset in range(width)):
                return bits

    # RECEIVE
    def _receive(self, words, sent, codeword_count):
        framed, locks = lanes.frame(words)
        found = [entry.logical for entry in sorted(locks, key=lambda entry: entry.physical)]
        if found != self.lane_map:
            raise ValueError("lane map from the markers differs from the one sent")
        received = [symbols for symbols, _ in framed[:codeword_count]]
        path_b = PostFec()
        path_a = PostFec()
        blocks_b = []
        blocks_a = []
        decoded = []
        for codeword, symbols in enumerate(received):
            marker = codeword == 0
            result = rs.decode(symbols)
            decoded.append(result)
            for block, kind, flit in path_b.codeword(symbols, marker):
                if kind != IDLE:
                    blocks_b.append((self.bypass_time(codeword, block), kind, flit, (codeword, block)))
            lost = lost_blocks_of(result, marker)
            # Idle blocks count on path A too, because they fill the decoder output during a stall.
            for block, kind, flit in path_a.codeword(result.codeword, marker, lost):
                blocks_a.append((self.corrected_time(codeword, block), kind, flit, (codeword, block)))
        start = LinkStart(reset_time=-RESET_GAP)
        merge = receive(start, blocks_b, blocks_a)
        counts = {
            "cw_corrected": sum(1 for d in decoded if d.syndrome_nonzero and not d.uncorrectable),
            "cw_uncorrectable": sum(1 for d in decoded if d.uncorrectable),
            "symbols_corrected": sum(d.corrected for d in decoded
                                     if d.syndrome_nonzero and not d.uncorrectable),
            "merge": merge.counts,
        }
        check_b = merge.check_b
        check_a = merge.check_a
        return Result(words, self.lane_map, self.prefixes, codeword_count, received, decoded,
                      check_b.copies, check_a.copies, check_b.controls, check_a.controls,
                      {"A": check_a.counts, "B": check_b.counts}, merge.output, counts,
                      self.slots, self.packets, start.history)

    @staticmethod
    def _group_offset(block):
        return block_span(block)[1] // 10 // lanes.GROUP_SYMBOLS - 2

    def _lane_time(self, lane, bit):
        physical = self.lane_map.index(lane)
        return (self.prefixes[physical] + bit + 1) * BIT_CYCLES

    def _codeword_end(self, codeword):
        return max(self._lane_time(lane, (codeword + 1) * lanes.LANE_BITS - 1)
                   for lane in range(lanes.LANES))

    def bypass_time(self, codeword, block):
        return self.block_ready(codeword, block) + BYPASS_LATENCY

    def corrected_time(self, codeword, block):
        return self._codeword_end(codeword) + CORRECTED_LATENCY + self._group_offset(block)

    def block_ready(self, codeword, block):
        return max(self._lane_time(lane, codeword * lanes.LANE_BITS + bit)
                   for lane, bit in enumerate(LAST_LANE_BITS[block]))

    def block_words(self, codeword, block):
        """Index of the word holding the block's last bit, for each physical lane."""
        return [(self.prefixes[physical] + codeword * lanes.LANE_BITS
                 + LAST_LANE_BITS[block][lane]) // lanes.WORD_BITS
                for physical, lane in enumerate(self.lane_map)]
