"""Flit fields, packet building and the per-path link check."""

from dataclasses import dataclass, field

from . import crc

FLIT_BITS = 256
SEQ_MODULUS = 4096
SEQ_WINDOW = 2048

HT_BODY = 0b00
HT_HEAD = 0b01
HT_TAIL = 0b10
HT_CONTROL = 0b11

TYPE_DATA = 0
TYPE_ACK = 1
TYPE_INIT = 2

MIN_LENGTH = 3
MAX_LENGTH = 15

HEAD_FIELDS_BITS = 48
CRC_H_LSB = 48
CRC_P_LSB = 224
TAIL_COVERED_BITS = 224
SEEN_BIT = 36
RUN_BIT = 37
ZERO_LSB = 38

HEAD = "head"
BODY = "body"
TAIL = "tail"
BREAK = "break"
CONTROL = "control"


def field_of(flit, lsb, width):
    return (flit >> lsb) & ((1 << width) - 1)


def ht(flit):
    return flit & 0b11


def head_fields(ht_value, vc, packet_type, tseq, ack, length, seen=0, run=0):
    return (ht_value | (vc << 2) | (packet_type << 4) | (tseq << 8) | (ack << 20)
            | (length << 32) | (seen << SEEN_BIT) | (run << RUN_BIT))


def with_crc_h(flit):
    fields = field_of(flit, 0, HEAD_FIELDS_BITS)
    flit &= ~(0xFFFF << CRC_H_LSB)
    return flit | (crc.crc16(fields, HEAD_FIELDS_BITS) << CRC_H_LSB)


def packet_crc(flits):
    """CRC-P over the head, the bodies and the tail's bits 223:0."""
    value = 0
    width = 0
    for flit in flits[:-1]:
        value |= flit << width
        width += FLIT_BITS
    value |= field_of(flits[-1], 0, TAIL_COVERED_BITS) << width
    width += TAIL_COVERED_BITS
    return crc.crc32(value, width)


def build_packet(vc, tseq, ack, payloads):
    """A data packet from one payload per flit; payload bits the fields overwrite are ignored."""
    length = len(payloads)
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        raise ValueError("packet length must be 3 to 15 flits")
    head = (payloads[0] & ~((1 << 64) - 1)) | head_fields(HT_HEAD, vc, TYPE_DATA, tseq, ack, length)
    flits = [with_crc_h(head)]
    for payload in payloads[1:-1]:
        flits.append((payload & ~0b11) | HT_BODY)
    tail = (payloads[-1] & ((1 << CRC_P_LSB) - 1) & ~0b11) | HT_TAIL
    flits.append(tail)
    flits[-1] = tail | (packet_crc(flits) << CRC_P_LSB)
    return flits


def build_control(packet_type, ack, seen=0, run=0):
    return with_crc_h(head_fields(HT_CONTROL, 0, packet_type, 0, ack, 1, seen, run))


def head_good(flit):
    """CRC-H good and the fields legal for a head or a control flit."""
    fields = field_of(flit, 0, HEAD_FIELDS_BITS)
    if crc.crc16(fields, HEAD_FIELDS_BITS) != field_of(flit, CRC_H_LSB, 16):
        return False
    if field_of(flit, ZERO_LSB, HEAD_FIELDS_BITS - ZERO_LSB):
        return False
    packet_type = field_of(flit, 4, 4)
    length = field_of(flit, 32, 4)
    flags = field_of(flit, SEEN_BIT, 2)
    if ht(flit) == HT_HEAD:
        return packet_type == TYPE_DATA and MIN_LENGTH <= length <= MAX_LENGTH and not flags
    if ht(flit) == HT_CONTROL:
        if field_of(flit, 8, 12) or length != 1:
            return False
        return packet_type == TYPE_INIT or (packet_type == TYPE_ACK and not flags)
    return False


def tseq_of(flit):
    return field_of(flit, 8, 12)


def ack_of(flit):
    return field_of(flit, 20, 12)


def length_of(flit):
    return field_of(flit, 32, 4)


def type_of(flit):
    return field_of(flit, 4, 4)


def seen_of(flit):
    return field_of(flit, SEEN_BIT, 1)


def run_of(flit):
    return field_of(flit, RUN_BIT, 1)


def seq_ahead(a, b):
    """True when sequence number a is ahead of b within the window."""
    return 0 < (a - b) % SEQ_MODULUS < SEQ_WINDOW


@dataclass
class Copy:
    """One path's copy of a packet whose head passed CRC-H, as the link check passes it on."""
    path: str
    flits: list
    times: list
    good: bool = False
    end_time: float = None
    origin: object = None

    @property
    def tseq(self):
        return tseq_of(self.flits[0])

    @property
    def head_time(self):
        return self.times[0]


@dataclass
class Item:
    """What one block gives the merge. A head or a control flit also ends any open copy."""
    kind: str
    copy: Copy = None
    flit: int = None


@dataclass
class CheckCounts:
    crc_h_errors: int = 0
    crc_p_errors: int = 0
    lost_blocks: int = 0
    broken: int = 0


@dataclass
class LinkCheck:
    """Splits one path's flits and lost blocks into packet copies and control flits."""
    path: str
    copies: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    counts: CheckCounts = field(default_factory=CheckCounts)
    current: Copy = None

    def flit(self, flit, time, origin=None):
        kind = ht(flit)
        broken = None
        if self.current is not None:
            copy = self.current
            position = len(copy.flits)
            last = length_of(copy.flits[0]) - 1
            if kind == HT_BODY and position < last:
                self._append(flit, time)
                return Item(BODY, copy, flit)
            if kind == HT_TAIL and position == last:
                self._append(flit, time)
                copy.good = packet_crc(copy.flits) == field_of(flit, CRC_P_LSB, 32)
                if not copy.good:
                    self.counts.crc_p_errors += 1
                self._close(time)
                return Item(TAIL, copy, flit)
            broken = Item(BREAK, copy)
            self._break(time)
        if kind not in (HT_HEAD, HT_CONTROL):
            return broken
        if not head_good(flit):
            self.counts.crc_h_errors += 1
            return broken
        if kind == HT_CONTROL:
            self.controls.append((flit, time))
            return Item(CONTROL, None, flit)
        self.current = Copy(self.path, [flit], [time], origin=origin)
        self.copies.append(self.current)
        return Item(HEAD, self.current, flit)

    def lost(self, time):
        self.counts.lost_blocks += 1
        if self.current is None:
            return None
        broken = Item(BREAK, self.current)
        self._break(time)
        return broken

    def _append(self, flit, time):
        self.current.flits.append(flit)
        self.current.times.append(time)

    def _break(self, time):
        self.counts.broken += 1
        self._close(time)

    def _close(self, time):
        self.current.end_time = time
        self.current = None
