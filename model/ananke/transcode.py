"""256b/257b transcoding of four 64b/66b blocks."""

from dataclasses import dataclass

BLOCK_BITS = 257
PAYLOAD_BITS = 64
IDLE_TYPE = 0x1E
TYPE_CODE = {IDLE_TYPE: 0x1}
CODE_TYPE = {code: block_type for block_type, code in TYPE_CODE.items()}

DATA = "data"
IDLE = "idle"
LOST = "lost"


@dataclass(frozen=True)
class Block66:
    data: bool
    payload: int


IDLE_BLOCK = Block66(False, IDLE_TYPE)


def transcode(blocks, scrambler):
    """Scramble the four payloads in order, then pack them into one 257-bit block."""
    line = [scrambler.scramble(block.payload, PAYLOAD_BITS) for block in blocks]
    if all(block.data for block in blocks):
        value = 1
        for k in range(4):
            value |= line[k] << (1 + PAYLOAD_BITS * k)
        return value
    if blocks[0].data:
        raise ValueError("a control group starts with a control block")
    flags = sum(1 << k for k in range(4) if blocks[k].data)
    code = TYPE_CODE[blocks[0].payload & 0xFF]
    value = (flags << 1) | (code << 5) | ((line[0] >> 8) << 9)
    for k in range(1, 4):
        value |= line[k] << (1 + PAYLOAD_BITS * k)
    return value


@dataclass(frozen=True)
class Group:
    kind: str
    flags: int
    code: int
    line: tuple


def untranscode(block):
    """Classify a 257-bit block and return the four payloads as the descrambler takes them."""
    mask = (1 << PAYLOAD_BITS) - 1
    if block & 1:
        line = tuple((block >> (1 + PAYLOAD_BITS * k)) & mask for k in range(4))
        return Group(DATA, 0xF, 0, line)
    flags = (block >> 1) & 0xF
    code = (block >> 5) & 0xF
    # The first control block's type byte is not sent, so {4'b0, code} stands in for it.
    first = code | (((block >> 9) & ((1 << 56) - 1)) << 8)
    line = (first,) + tuple((block >> (1 + PAYLOAD_BITS * k)) & mask for k in range(1, 4))
    kind = IDLE if flags == 0 and code == TYPE_CODE[IDLE_TYPE] else LOST
    return Group(kind, flags, code, line)


def descramble(group, descrambler):
    return [descrambler.descramble(line, PAYLOAD_BITS) for line in group.line]


def blocks66(group, payloads):
    """The four 64b/66b blocks of a descrambled group."""
    blocks = []
    for k in range(4):
        data = bool((group.flags >> k) & 1)
        payload = payloads[k]
        if k == 0 and not data:
            payload = (payload & ~0xFF) | CODE_TYPE.get(group.code, 0)
        blocks.append(Block66(data, payload))
    return blocks


def flit_of(payloads):
    value = 0
    for k in range(4):
        value |= payloads[k] << (PAYLOAD_BITS * k)
    return value


def data_blocks(flit):
    mask = (1 << PAYLOAD_BITS) - 1
    return [Block66(True, (flit >> (PAYLOAD_BITS * k)) & mask) for k in range(4)]
