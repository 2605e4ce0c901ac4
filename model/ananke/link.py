"""Link layer rules: link start, the two-path merge at the receiver and the Go-back-N transmitter."""

import math
from collections import deque
from dataclasses import dataclass

from . import flits as fl
from .transcode import DATA, LOST

ACK_INTERVAL_MINIMUM = 1024
REPLAY_TIMEOUT_MINIMUM = 1024
BYPASS_BUFFER_FLITS = 64
# One codeword of blocks held at the decoder output while path A is stalled.
DECODER_SPARE_BLOCKS = 20
HEAD_CREDITS = fl.MAX_LENGTH + 1
# A path B copy is written only with room for the longest packet, so no copy is cut short.
STORE_ROOM = fl.MAX_LENGTH
CROSSBAR_GRANT = 32

BYPASS = 1
CORRECTED = 2
EITHER = 3
# A copy counts as forwarded on arrival when no other copy of its packet waits, and the copy
# before it came by the same path or ended this many cycles earlier; otherwise which copy starts
# depends on the merge's timing.
QUIET_CYCLES = 12

# LINK START STATES AND ACTIONS
HOLD = "hold"
WAIT = "wait"
SEEN = "seen"
RUN = "run"
RESTART = "restart"
RENUMBER = "renumber"

# SEQUENCE CLASSES
EXPECTED = "expected"
AHEAD = "ahead"
STALE = "stale"

# MERGE SOURCES AND PATH MODES
CUT = "cut"
BUFFERED = "buffered"
FROM_A = "path A"
FREE = "free"
TAKE = "take"
STORE = "store"
DROP = "drop"


class LinkStart:
    """An end's link-start state, the INITs it sends and what a received INIT makes it do."""

    def __init__(self, interval=ACK_INTERVAL_MINIMUM, reset_time=0):
        self.interval = max(interval, ACK_INTERVAL_MINIMUM)
        self.reset(reset_time)

    def reset(self, now):
        self.state = HOLD
        self.hold_end = now + self.interval
        self.next_init = now
        self.answers = 0
        self.history = [(now, HOLD)]

    @property
    def running(self):
        return self.state == RUN

    def update(self, now):
        if self.state == HOLD and now >= self.hold_end:
            self._enter(WAIT, now)

    def take(self, seen, run, now):
        """A good INIT from path A; returns what the receive and transmit sides do besides answering."""
        if self.state == HOLD:
            return set()
        if not seen:
            if self.state == RUN:
                self.answers += 1
                return {RESTART, RENUMBER}
            self._enter(SEEN, now)
            return {RESTART}
        if not run:
            # An INIT from a running end is never answered, so two running ends exchange none.
            self.answers += 1
        self._enter(RUN, now)
        return set()

    def init_flags(self, now):
        """Seen and Run of the INIT to send at this packet boundary, or None."""
        if self.answers:
            self.answers -= 1
            return 1, 1
        if self.state != RUN and now >= self.next_init:
            self.next_init = now + self.interval
            return int(self.state == SEEN), 0
        return None

    def _enter(self, state, now):
        if state != self.state:
            self.state = state
            self.history.append((now, state))


def relation(tseq, r_exp):
    difference = (tseq - r_exp) % fl.SEQ_MODULUS
    if difference == 0:
        return EXPECTED
    return AHEAD if difference < fl.SEQ_WINDOW else STALE


class Crossbar:
    """The crossbar's receive port: returns credits, and checks and keeps what it is sent."""

    def __init__(self, grant=CROSSBAR_GRANT, hold_open=False):
        self.grant = grant
        # The crossbar may keep its credits while a packet is open at its input.
        self.hold_open = hold_open
        self.packets = []
        self.reset()

    def reset(self):
        self.open = None

    def returns(self, held):
        return held < self.grant and not (self.hold_open and self.open is not None)

    def take(self, flit, error):
        kind = fl.ht(flit)
        if self.open is None:
            if kind != fl.HT_HEAD:
                raise AssertionError("flit outside a packet at the crossbar")
            self.open = [flit]
            return
        if kind == fl.HT_HEAD:
            raise AssertionError("head inside an open packet at the crossbar")
        self.open.append(flit)
        if kind != fl.HT_TAIL:
            return
        if not error:
            whole = len(self.open) == fl.length_of(self.open[0])
            if not whole or fl.packet_crc(self.open) != fl.field_of(flit, fl.CRC_P_LSB, 32):
                raise AssertionError("damaged packet delivered without the error flag")
        self.packets.append((self.open, error))
        self.open = None

    def delivered(self):
        return [flits for flits, error in self.packets if not error]


@dataclass
class Forwarded:
    copy: fl.Copy
    start: int
    mark: int
    source: str
    end: int = None
    good: bool = False
    closing: bool = False


@dataclass
class MergeCounts:
    packets_a: int = 0
    packets_b: int = 0
    stale_discards: int = 0
    bypass_drops: int = 0
    error_tails: int = 0
    ahead_discards: int = 0
    give_ups: int = 0
    dropped_not_running: int = 0
    largest_backlog: int = 0


@dataclass
class Arrival:
    cycle: int
    kind: str
    flit: int
    origin: object


class Merge:
    """link_merge cycle by cycle, with both link checks, the bypass buffer and the decoder's spare."""

    def __init__(self, start, crossbar=None):
        self.start = start
        self.crossbar = crossbar or Crossbar()
        self.check_b = fl.LinkCheck("B")
        self.check_a = fl.LinkCheck("A")
        self.output = []
        self.counts = MergeCounts()
        self.notices = []
        self.incoming_b = deque()
        self.incoming_a = deque()
        self.reset()

    def reset(self):
        """Core reset: R_Exp, both paths, the bypass buffer and the credits start again."""
        self.r_exp = 0
        self.owner = None
        self.a_mode = FREE
        self.b_mode = FREE
        self.buffer = deque()
        self.read_wait = False
        self.a_first = False
        self.credits = 0
        self.advance = False
        self.incoming_b.clear()
        self.incoming_a.clear()
        self.decoder = deque()
        self.a_item = None
        self.a_item_cycle = None
        self.a_on_time = False
        self.check_b.current = None
        self.check_a.current = None
        self.last_path = None
        self.last_end = -math.inf

    # INPUTS
    def arrive_b(self, time, kind, flit=None, origin=None):
        """A block at link_check B's input."""
        self.incoming_b.append(Arrival(math.ceil(time), kind, flit, origin))

    def arrive_a(self, time, kind, flit=None, origin=None):
        """A block at the decoder output, where a stall holds it."""
        self.incoming_a.append(Arrival(math.ceil(time), kind, flit, origin))

    def idle(self):
        waiting = self.buffer and self._buffer_starts(self.r_exp)
        return not (self.incoming_b or self.incoming_a or self.decoder or self.a_item
                    or self.owner or waiting)

    # ONE CYCLE
    def cycle(self, now):
        self.start.update(now)
        running = self.start.running
        self.advance = False
        returned = self.crossbar.returns(self.credits)

        b_item = self._path_b_item(now, running)
        a_item = self.a_item
        if a_item is not None and a_item.kind == fl.HEAD and self.a_item_cycle == now and running:
            self.notices.append(("ack", fl.ack_of(a_item.flit)))
        owner = self.owner
        claims = self._b_claims()
        buffer_had_r_exp = self._buffer_starts(self.r_exp)
        a_used = False
        b_used = False
        buffer_read = False

        # OPEN PACKET CONTINUES
        if owner is not None and owner.closing:
            self._send_error_tail(now)
        elif owner is not None and owner.source == CUT:
            if b_item is not None:
                b_used = self._continue(b_item, now)
                if self.owner is None:
                    self.b_mode = FREE
        elif owner is not None and owner.source == FROM_A and self.credits > 0:
            if a_item is not None:
                a_used = self._continue(a_item, now)
                if self.owner is None:
                    self.a_mode = FREE
        elif owner is not None and owner.source == BUFFERED and self.credits > 0:
            if not self.read_wait and self.buffer:
                entry = self.buffer.popleft()
                buffer_read = True
                if entry.kind == fl.HEAD:
                    raise AssertionError("bypass buffer holds a head inside a packet")
                self._continue(entry, now)

        # NEW PACKET STARTS
        if owner is None and running and self.credits >= HEAD_CREDITS:
            if not self.read_wait and not self.a_first and buffer_had_r_exp:
                self._start(self.buffer.popleft(), BUFFERED, now)
                buffer_read = True
            elif (a_item is not None and a_item.kind == fl.HEAD and self.a_mode != TAKE
                  and self._relation(a_item) == EXPECTED and not claims):
                self._start(a_item, FROM_A, now)
                self.a_mode = TAKE
                a_used = True
            elif (b_item is not None and b_item.kind == fl.HEAD and self._relation(b_item) == EXPECTED
                  and not self.buffer):
                self._start(b_item, CUT, now)
                self.b_mode = TAKE
                b_used = True
        self.read_wait = buffer_read

        # PATH B: STORE OR DROP
        if b_item is not None and not b_used:
            self._path_b(b_item, now, running)

        # PATH A: DROP OR WAIT
        if a_item is not None and not a_used:
            a_used = self._path_a(a_item, now, running, claims)

        # The decoder can't stop the line, so a head still waiting when its output is full is
        # dropped; the sender's replay brings the packet again.
        if (a_item is not None and not a_used and a_item.kind == fl.HEAD and self.a_mode != TAKE
                and len(self.decoder) >= DECODER_SPARE_BLOCKS):
            self.a_mode = DROP
            a_used = True
            self.counts.give_ups += 1

        # A WAITING HEAD R_EXP KEEPS ITS PLACE
        self.a_first = (a_item is not None and not a_used and a_item.kind == fl.HEAD
                        and self.a_mode != TAKE and running and self._relation(a_item) == EXPECTED
                        and (self.a_first or (not self._b_owns() and not buffer_had_r_exp)))

        # STALE PACKET LEAVES THE BYPASS BUFFER
        if (self.buffer and self.buffer[0].kind == fl.HEAD and self._relation(self.buffer[0]) == STALE
                and not (self.owner is not None and self.owner.source == BUFFERED)):
            self.buffer.popleft()
            while self.buffer and self.buffer[0].kind != fl.HEAD:
                self.buffer.popleft()
            if not self.buffer and self.b_mode == STORE:
                self.b_mode = DROP
            self._stale()

        if returned:
            self.credits += 1
        if self.advance:
            self.r_exp = (self.r_exp + 1) % fl.SEQ_MODULUS
            self.notices.append(("accepted", (self.r_exp - 1) % fl.SEQ_MODULUS))
        while self.incoming_a and self.incoming_a[0].cycle <= now:
            if len(self.decoder) >= DECODER_SPARE_BLOCKS:
                raise AssertionError("decoder output overflows while path A is stalled")
            self.decoder.append(self.incoming_a.popleft())
        self.counts.largest_backlog = max(self.counts.largest_backlog, len(self.decoder))
        if a_used or a_item is None:
            self._load_a(now)

    # PATH INPUTS
    def _path_b_item(self, now, running):
        if not self.incoming_b or self.incoming_b[0].cycle > now:
            return None
        block = self.incoming_b.popleft()
        if block.kind == DATA:
            item = self.check_b.flit(block.flit, now, block.origin)
        elif block.kind == LOST:
            item = self.check_b.lost(now)
        else:
            return None
        if item is not None and item.kind == fl.HEAD and running:
            self.notices.append(("ack", fl.ack_of(item.flit)))
        return item

    def _load_a(self, now):
        self.a_item = None
        if not self.decoder:
            return
        block = self.decoder.popleft()
        self.a_on_time = block.cycle == now
        self.a_item_cycle = now + 1
        if block.kind == DATA:
            self.a_item = self.check_a.flit(block.flit, now + 1, block.origin)
        elif block.kind == LOST:
            self.a_item = self.check_a.lost(now + 1)

    # CROSSBAR OUTPUT
    def _send(self, flit, error=False):
        if self.credits <= 0:
            raise AssertionError("flit sent to the crossbar without a credit")
        self.credits -= 1
        self.crossbar.take(flit, error)

    def _start(self, item, source, now):
        copy = item.copy
        self.owner = Forwarded(copy, now, self._mark(copy, source, now), source)
        self.output.append(self.owner)
        self._send(item.flit)

    def _continue(self, item, now):
        """The open packet's next flit; True when the item is used up."""
        if item.kind == fl.BODY:
            self._send(item.flit)
            return True
        if item.kind == fl.TAIL:
            good = item.copy.good
            self._send(item.flit, error=not good)
            self._end(now, good)
            return True
        self._send_error_tail(now)
        return item.kind == fl.BREAK

    def _send_error_tail(self, now):
        self._send(fl.HT_TAIL, error=True)
        self._end(now, False)

    def _end(self, now, good):
        owner = self.owner
        owner.end = now
        owner.good = good
        if good:
            self.advance = True
            if owner.copy.path == "A":
                self.counts.packets_a += 1
            else:
                self.counts.packets_b += 1
        else:
            self.counts.error_tails += 1
        self.last_path = owner.copy.path
        self.last_end = now
        self.owner = None

    def _mark(self, copy, source, now):
        if source == BUFFERED:
            return EITHER
        if source == FROM_A and not (self.a_on_time and self.a_item_cycle == now):
            return EITHER
        waiting = any(entry.kind == fl.HEAD and entry.copy.tseq == copy.tseq for entry in self.buffer)
        held = self.a_item
        waiting |= (held is not None and held.kind == fl.HEAD and held.copy is not copy
                    and held.copy.tseq == copy.tseq)
        settled = copy.path == self.last_path or now - self.last_end >= QUIET_CYCLES
        if waiting or not settled:
            return EITHER
        return BYPASS if source == CUT else CORRECTED

    # PATH B
    def _path_b(self, item, now, running):
        if item.kind in (fl.HEAD, fl.CONTROL):
            storing = self.b_mode == STORE
            if storing:
                # The stored copy lost its tail: close it in the buffer. A head in this cycle is
                # dropped, because the buffer takes one write a cycle.
                self._store(fl.Item(fl.BREAK))
                self.b_mode = DROP
            if item.kind == fl.CONTROL:
                self.b_mode = FREE
                self._control(item.flit, "B", now, running)
            elif storing:
                self.counts.bypass_drops += 1
            elif not running:
                self.b_mode = DROP
                self.counts.dropped_not_running += 1
            elif self._relation(item) == STALE:
                self.b_mode = DROP
                self._stale()
            elif len(self.buffer) + STORE_ROOM <= BYPASS_BUFFER_FLITS:
                self._store(item)
                self.b_mode = STORE
            else:
                self.b_mode = DROP
                self.counts.bypass_drops += 1
        elif self.b_mode == STORE:
            self._store(item)
            if item.kind != fl.BODY:
                self.b_mode = FREE

    def _store(self, item):
        if len(self.buffer) >= BYPASS_BUFFER_FLITS:
            raise AssertionError("bypass buffer overflows")
        self.buffer.append(item)

    def _buffer_starts(self, seq):
        return bool(self.buffer) and self.buffer[0].kind == fl.HEAD and self.buffer[0].copy.tseq == seq

    def _b_owns(self):
        return self.owner is not None and self.owner.source in (CUT, BUFFERED)

    def _b_claims(self):
        """Path B forwards packet R_Exp or has it next in the bypass buffer."""
        return self._b_owns() or (not self.a_first and self._buffer_starts(self.r_exp))

    # PATH A
    def _path_a(self, item, now, running, claims):
        """Drops or waits; True when the item is used up."""
        if item.kind == fl.CONTROL:
            self._control(item.flit, "A", now, running)
            return True
        if item.kind != fl.HEAD or self.a_mode == TAKE:
            return self.a_mode != TAKE
        if not running:
            self.a_mode = DROP
            self.counts.dropped_not_running += 1
            return True
        found = self._relation(item)
        if found == STALE:
            self.a_mode = DROP
            self._stale()
            return True
        if found == EXPECTED or claims:
            return False
        # Packet R_Exp was lost on both paths: drop what is ahead so that the replay is accepted.
        self.a_mode = DROP
        self.counts.ahead_discards += 1
        self._empty_buffer()
        return True

    def _relation(self, item):
        return relation(item.copy.tseq, self.r_exp)

    # CONTROL PACKETS AND RESTART
    def _control(self, flit, path, now, running):
        if fl.type_of(flit) == fl.TYPE_ACK:
            if running:
                self.notices.append(("ack", fl.ack_of(flit)))
            return
        if path != "A":
            return
        actions = self.start.take(fl.seen_of(flit), fl.run_of(flit), now)
        if RESTART in actions:
            self._restart()
        if RENUMBER in actions:
            self.notices.append(("renumber",))

    def _restart(self):
        """Restart receive: R_Exp to 0, the open packet closed with an error tail, buffer emptied."""
        self.r_exp = 0
        self.advance = False
        if self.owner is not None:
            self.owner.closing = True
        if self.a_mode == TAKE:
            self.a_mode = DROP
        if self.b_mode == TAKE:
            self.b_mode = DROP
        self._empty_buffer()
        self.a_first = False
        self.notices.append(("restart",))

    def _empty_buffer(self):
        self.counts.stale_discards += sum(1 for entry in self.buffer if entry.kind == fl.HEAD)
        self.buffer.clear()
        if self.b_mode == STORE:
            self.b_mode = DROP

    def _stale(self):
        self.counts.stale_discards += 1
        self.notices.append(("stale",))


def receive(start, blocks_b, blocks_a, crossbar=None, limit=1_000_000):
    """Runs the merge over both paths' blocks, each (time, kind, flit, origin), until it is idle."""
    merge = Merge(start, crossbar)
    for block in blocks_b:
        merge.arrive_b(*block)
    for block in blocks_a:
        merge.arrive_a(*block)
    now = 0
    while not merge.idle():
        if now >= limit:
            raise RuntimeError("the merge did not settle")
        merge.cycle(now)
        now += 1
    return merge


@dataclass
class StoredPacket:
    seq: int
    vc: int
    payloads: list
    sent: bool = False


class Transmitter:
    """Go-back-N sender: numbering, replay buffer, replay timer, ACK-only and INIT packets."""

    def __init__(self, start, timeout=2048, ack_interval=ACK_INTERVAL_MINIMUM, capacity=256):
        self.start = start
        self.timeout = max(timeout, REPLAY_TIMEOUT_MINIMUM)
        self.ack_interval = max(ack_interval, ACK_INTERVAL_MINIMUM)
        self.capacity = capacity
        self.counts = {"packets": 0, "replays": 0, "replayed_flits": 0, "acks_sent": 0,
                       "inits_sent": 0, "restarts": 0}
        self.reset()

    def reset(self):
        """Core reset: the packets in the replay buffer are lost and numbering starts from 0."""
        self.next_seq = 0
        self.stored = deque()
        self.pending = deque()
        self.replay = None
        self.replay_wanted = False
        self.deadline = None
        self.line = deque()
        self.r_seq = fl.SEQ_MODULUS - 1
        self.acknowledging = False
        self.last_sent = -math.inf

    # CROSSBAR SIDE
    def free(self):
        return self.capacity - sum(len(packet.payloads) for packet in self.stored)

    def offer(self, vc, payloads, now):
        """Take a whole packet while running, with credits that cover the longest packet."""
        if not self.start.running or self.replay_wanted or self.replay is not None:
            return False
        if self.free() < fl.MAX_LENGTH:
            return False
        if not self.stored:
            self.deadline = now + self.timeout
        packet = StoredPacket(self.next_seq, vc, list(payloads))
        self.next_seq = (self.next_seq + 1) % fl.SEQ_MODULUS
        self.stored.append(packet)
        self.pending.append(packet)
        self.counts["packets"] += 1
        return True

    # RECEIVE SIDE INPUTS
    def acknowledge(self, ack, now):
        """The peer's R_Seq; progress frees the buffer and restarts the timer."""
        if not self.start.running or not self.stored:
            return
        sent = sum(1 for packet in self.stored if packet.sent)
        freed = (ack - self.stored[0].seq + 1) % fl.SEQ_MODULUS
        if not 1 <= freed <= sent:
            return
        for _ in range(freed):
            done = self.stored.popleft()
            if self.pending and self.pending[0] is done:
                self.pending.popleft()
            if self.replay and self.replay[0] is done:
                self.replay.popleft()
        self.deadline = now + self.timeout if self.stored else None

    def received(self, r_seq, stale=False):
        """Our receiver accepted a packet whole or discarded a stale copy."""
        if r_seq != self.r_seq or stale:
            self.acknowledging = True
        self.r_seq = r_seq

    def restart_receive(self):
        self.r_seq = fl.SEQ_MODULUS - 1
        self.acknowledging = False

    def renumber(self):
        """The peer restarted: number the unacknowledged packets from 0 and replay them all."""
        for seq, packet in enumerate(self.stored):
            packet.seq = seq
            packet.sent = False
        self.next_seq = len(self.stored)
        self.replay_wanted = bool(self.stored)
        self.counts["restarts"] += 1

    # LINE SIDE
    def send(self, now):
        """The next flit for the transmit PCS with T-Seq, Ack and both CRCs inserted, or None."""
        running = self.start.running
        if running and self.deadline is not None and now >= self.deadline:
            self.deadline = None
            self.replay_wanted = True
        if not self.line:
            flags = self.start.init_flags(now)
            if flags is not None:
                self.last_sent = now
                self.counts["inits_sent"] += 1
                return fl.build_control(fl.TYPE_INIT, self.r_seq, *flags)
            if running:
                self._next_packet(now)
        if self.line:
            self.last_sent = now
            if self.replay is not None:
                self.counts["replayed_flits"] += 1
            return self.line.popleft()
        if running and self.acknowledging and now - self.last_sent >= self.ack_interval:
            # Repeated at the interval while the line is idle, so a lost one is made good.
            self.last_sent = now
            self.counts["acks_sent"] += 1
            return fl.build_control(fl.TYPE_ACK, self.r_seq)
        return None

    def _next_packet(self, now):
        """Replays start only at a packet boundary, and restart the timer when they end."""
        if self.replay_wanted:
            self.replay_wanted = False
            self.replay = deque(self.stored)
            self.pending.clear()
            self.counts["replays"] += 1
        source = self.replay if self.replay is not None else self.pending
        if not source and self.replay is not None:
            self.replay = None
            self.deadline = now + self.timeout if self.stored else None
            source = self.pending
        if source:
            packet = source.popleft()
            packet.sent = True
            # Ack and both CRCs are inserted here, after the buffer, so a replay acknowledges afresh.
            self.line.extend(fl.build_packet(packet.vc, packet.seq, self.r_seq, packet.payloads))


class End:
    """One port: the link start that its receive merge and its transmitter share."""

    def __init__(self, interval=ACK_INTERVAL_MINIMUM, timeout=2048, crossbar=None):
        self.start = LinkStart(interval)
        self.transmitter = Transmitter(self.start, timeout, interval)
        self.merge = Merge(self.start, crossbar)

    def reset(self, now):
        self.start.reset(now)
        self.transmitter.reset()
        self.merge.reset()
        self.merge.crossbar.reset()

    def cycle(self, now, line_slot):
        """One core cycle; returns the flit for the line when this cycle has a line slot."""
        self.merge.cycle(now)
        for notice in self.merge.notices:
            if notice[0] == "ack":
                self.transmitter.acknowledge(notice[1], now)
            elif notice[0] == "accepted":
                self.transmitter.received(notice[1])
            elif notice[0] == "stale":
                self.transmitter.received(self.transmitter.r_seq, stale=True)
            elif notice[0] == "restart":
                self.transmitter.restart_receive()
            else:
                self.transmitter.renumber()
        self.merge.notices.clear()
        return self.transmitter.send(now) if line_slot else None
