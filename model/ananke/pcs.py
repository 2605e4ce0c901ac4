"""The peer's transmit PCS and the receive post-FEC path."""

from . import rs
from .lanes import marker_message
from .scrambler import Descrambler, Scrambler
from .transcode import (BLOCK_BITS, DATA, IDLE, IDLE_BLOCK, LOST, data_blocks, descramble,
                        flit_of, transcode, untranscode)

BLOCKS = 20
MARKER_BLOCKS = 18
BLOCK_MASK = (1 << BLOCK_BITS) - 1


def first_block(marker):
    return BLOCKS - MARKER_BLOCKS if marker else 0


def block_lsb(block):
    """Message bit of a block's bit 0; a marker codeword keeps blocks 2 to 19 in place."""
    return BLOCK_BITS * block


class TransmitPcs:
    def __init__(self, scrambler_state=0):
        self.scrambler = Scrambler(scrambler_state)

    def block(self, flit):
        """The 257-bit block of one flit, or of four idle blocks for None."""
        blocks = [IDLE_BLOCK] * 4 if flit is None else data_blocks(flit)
        return transcode(blocks, self.scrambler)

    def codeword(self, flits, marker=False):
        first = first_block(marker)
        if len(flits) != BLOCKS - first:
            raise ValueError("wrong number of blocks for the codeword")
        message = marker_message() if marker else 0
        for index, flit in enumerate(flits):
            message |= self.block(flit) << block_lsb(first + index)
        return rs.encode([(message >> (10 * s)) & 0x3FF for s in range(rs.K)])


class PostFec:
    """Marker and parity removal, un-transcoding, descrambling and flit assembly."""

    def __init__(self):
        self.descrambler = Descrambler(0)

    def codeword(self, symbols, marker=False, lost=()):
        """(block, kind, flit) for each block; blocks listed in lost are lost whatever they hold."""
        message = 0
        for s in range(rs.K):
            message |= symbols[s] << (10 * s)
        results = []
        for block in range(first_block(marker), BLOCKS):
            group = untranscode((message >> block_lsb(block)) & BLOCK_MASK)
            # Every block shifts the descrambler, lost or not, so the next block starts from the line.
            payloads = descramble(group, self.descrambler)
            if block in lost or group.kind == LOST:
                results.append((block, LOST, None))
            elif group.kind == DATA:
                results.append((block, DATA, flit_of(payloads)))
            else:
                results.append((block, IDLE, None))
        return results


def lost_blocks_of(decoded, marker):
    """Blocks that path A marks lost for a decoder result."""
    if decoded.flagged_degree:
        return set(range(first_block(marker), BLOCKS))
    if decoded.flagged_roots:
        return {BLOCKS - 1}
    return set()

