"""Alignment markers, symbol distribution over four lanes, and lane lock, deskew and framing."""

from dataclasses import dataclass

from . import rs

LANES = 4
SYMBOL_BITS = 10
LANE_SYMBOLS = rs.N // LANES
LANE_BITS = LANE_SYMBOLS * SYMBOL_BITS
WORD_BITS = 32
MARKER_PERIOD = 4096
MARKER_BITS = 514
MARKER_LANE_BITS = 120
MARKER_LANE_SYMBOLS = MARKER_LANE_BITS // SYMBOL_BITS
GROUP_SYMBOLS = 12
GROUPS = rs.N // GROUP_SYMBOLS

AM_SYNC = 0xA5F0_C33C_965A_0FF0
MARKER_TAIL = 0x5A_C3A5_3C0F


def lane_marker(lane):
    """The 120 marker bits of a logical lane, bit 0 first."""
    return AM_SYNC | (lane << 64) | ((~lane & 0xFF) << 72) | (MARKER_TAIL << 80)


def marker_message():
    """Message bits 0 to 513 of a marker codeword; lane L's marker fills its first 12 symbols."""
    value = 0
    for lane in range(LANES):
        marker = lane_marker(lane)
        for k in range(MARKER_LANE_SYMBOLS):
            symbol = (marker >> (SYMBOL_BITS * k)) & 0x3FF
            value |= symbol << (SYMBOL_BITS * (LANES * k + lane))
    return value


def distribute(codeword):
    """The 1320 bits that a codeword puts on each logical lane."""
    streams = [0] * LANES
    for s, symbol in enumerate(codeword):
        streams[s % LANES] |= symbol << (SYMBOL_BITS * (s // LANES))
    return streams


def gather(streams):
    """The codeword from its four logical lane pieces."""
    return [(streams[s % LANES] >> (SYMBOL_BITS * (s // LANES))) & 0x3FF for s in range(rs.N)]


def groups(codeword):
    """The 44 decoder groups of 12 symbols, symbol j at bits 10j+9:10j."""
    result = []
    for g in range(GROUPS):
        value = 0
        for j in range(GROUP_SYMBOLS):
            value |= codeword[GROUP_SYMBOLS * g + j] << (SYMBOL_BITS * j)
        result.append(value)
    return result


def to_words(bits, count):
    return [(bits >> (WORD_BITS * i)) & 0xFFFF_FFFF for i in range(count)]


def from_words(words):
    value = 0
    for i, word in enumerate(words):
        value |= word << (WORD_BITS * i)
    return value


def marker_at(bits, offset):
    """The logical lane whose marker starts at this bit, or None."""
    if (bits >> offset) & ((1 << 64) - 1) != AM_SYNC:
        return None
    lane = (bits >> (offset + 64)) & 0xFF
    if lane >= LANES or (bits >> (offset + 72)) & 0xFF != (~lane & 0xFF):
        return None
    if (bits >> (offset + 80)) & ((1 << 40) - 1) != MARKER_TAIL:
        return None
    return lane


@dataclass
class LaneLock:
    physical: int
    logical: int
    offset: int


def lock(words):
    """Find the first marker in one physical lane's words."""
    bits = from_words(words)
    for offset in range(len(words) * WORD_BITS - MARKER_LANE_BITS):
        lane = marker_at(bits, offset)
        if lane is not None:
            return lane, offset
    return None


def deskew(physical_words):
    """Lock every lane, reorder by marker and return the logical lane bit streams from the marker."""
    locks = []
    for physical, words in enumerate(physical_words):
        found = lock(words)
        if found is None:
            raise ValueError(f"no marker on physical lane {physical}")
        locks.append(LaneLock(physical, *found))
    if sorted(entry.logical for entry in locks) != list(range(LANES)):
        raise ValueError("lane numbers in the markers are not a permutation")
    streams = [None] * LANES
    usable = None
    for entry in locks:
        words = physical_words[entry.physical]
        length = len(words) * WORD_BITS - entry.offset
        streams[entry.logical] = from_words(words) >> entry.offset
        usable = length if usable is None else min(usable, length)
    return streams, usable, locks


def frame(physical_words):
    """Codewords in arrival order, with a marker flag checked every 4096 codewords."""
    streams, usable, locks = deskew(physical_words)
    codewords = []
    mask = (1 << LANE_BITS) - 1
    for index in range(usable // LANE_BITS):
        pieces = [(stream >> (LANE_BITS * index)) & mask for stream in streams]
        marker = index % MARKER_PERIOD == 0
        if marker and any(marker_at(piece, 0) != lane for lane, piece in enumerate(pieces)):
            raise ValueError(f"marker missing at codeword {index}")
        codewords.append((gather(pieces), marker))
    return codewords, locks


def lane_bit_of_symbol(s, bit):
    """Bit position inside a codeword's lane piece of bit j of symbol s."""
    return SYMBOL_BITS * (s // LANES) + bit
