"""Link layer rules: the two-path merge at the receiver and the Go-back-N transmitter."""

from collections import deque
from dataclasses import dataclass

from . import flits as fl

BYPASS_BUFFER_FLITS = 64

BYPASS = 1
CORRECTED = 2
EITHER = 3
# A copy counts as forwarded on arrival when no other copy of its packet waits, and the copy
# before it came by the same path or ended this many cycles earlier; otherwise which copy starts
# depends on the merge's timing.
QUIET_CYCLES = 12


@dataclass
class Forwarded:
    copy: fl.Copy
    start: float
    end: float
    mark: int


@dataclass
class MergeCounts:
    packets_a: int = 0
    packets_b: int = 0
    stale_discards: int = 0
    bypass_drops: int = 0
    error_tails: int = 0
    ahead_discards: int = 0


class Merge:
    """Forward the first good-headed copy with T-Seq equal to R_Exp, in time order of arrival."""

    def __init__(self):
        self.r_exp = 0
        self.owner = None
        self.buffer = deque()
        self.held = None
        self.held_since = 0.0
        self.shift = 0.0
        self.last_path = None
        self.last_end = float("-inf")
        self.output = []
        self.counts = MergeCounts()

    def run(self, copies_b, copies_a):
        next_b = 0
        next_a = 0
        while True:
            times = []
            if self.owner is not None:
                times.append((self.owner.end, 0, "end"))
            if next_b < len(copies_b):
                times.append((copies_b[next_b].head_time, 1, "b"))
            if next_a < len(copies_a) and self.held is None:
                times.append((copies_a[next_a].head_time + self.shift, 2, "a"))
            if not times:
                break
            now, _, event = min(times)
            if event == "end":
                self._finish(now)
            elif event == "b":
                self._bypass(copies_b[next_b], now)
                next_b += 1
            else:
                self._corrected(copies_a[next_a], now)
                next_a += 1
        return self.output

    # OWNERSHIP
    def _start(self, copy, now, mark):
        waiting = any(entry.tseq == copy.tseq for entry in self.buffer)
        waiting |= self.held is not None and self.held is not copy and self.held.tseq == copy.tseq
        settled = copy.path == self.last_path or now - self.last_end >= QUIET_CYCLES
        if mark != EITHER and (waiting or not settled):
            mark = EITHER
        if copy.path == "A":
            end = copy.end_time + self.shift
        else:
            end = max(copy.end_time, now + len(copy.flits))
        self.owner = Forwarded(copy, now, end, mark)
        self.output.append(self.owner)

    def _finish(self, now):
        copy = self.owner.copy
        if copy.good:
            self.r_exp = (self.r_exp + 1) % fl.SEQ_MODULUS
            if copy.path == "A":
                self.counts.packets_a += 1
            else:
                self.counts.packets_b += 1
        else:
            self.counts.error_tails += 1
        self.last_path = copy.path
        self.last_end = now
        self.owner = None
        self._advance(now)

    def _bypass_holds_expected(self):
        if self.owner is not None and self.owner.copy.tseq == self.r_exp:
            return True
        return any(copy.tseq == self.r_exp for copy in self.buffer)

    def _advance(self, now):
        while self.buffer and not fl.seq_ahead(self.buffer[0].tseq, self.r_exp) \
                and self.buffer[0].tseq != self.r_exp:
            self.buffer.popleft()
            self.counts.stale_discards += 1
        if self.owner is None and self.buffer and self.buffer[0].tseq == self.r_exp:
            self._start(self.buffer.popleft(), now, EITHER)
        if self.held is None:
            return
        held = self.held
        if held.tseq == self.r_exp:
            if self.owner is None:
                self._release(now)
                self._start(held, now, EITHER)
            return
        if not fl.seq_ahead(held.tseq, self.r_exp):
            self._release(now)
            self.counts.stale_discards += 1
            return
        if not self._bypass_holds_expected():
            self._discard_ahead(now)

    # PATH B
    def _bypass(self, copy, now):
        if copy.tseq == self.r_exp:
            if self.owner is None:
                self._start(copy, now, BYPASS)
            else:
                self.counts.stale_discards += 1
        elif fl.seq_ahead(copy.tseq, self.r_exp):
            used = sum(len(entry.flits) for entry in self.buffer)
            if used + fl.length_of(copy.flits[0]) <= BYPASS_BUFFER_FLITS:
                self.buffer.append(copy)
            else:
                self.counts.bypass_drops += 1
        else:
            self.counts.stale_discards += 1

    # PATH A
    def _corrected(self, copy, now):
        if copy.tseq == self.r_exp:
            if self.owner is None:
                self._start(copy, now, CORRECTED)
            elif self.owner.copy.path == "B" and self.owner.copy.tseq == copy.tseq:
                self._hold(copy, now)
            else:
                self.counts.stale_discards += 1
        elif fl.seq_ahead(copy.tseq, self.r_exp):
            self._hold(copy, now)
            if not self._bypass_holds_expected():
                self._discard_ahead(now)
        else:
            self.counts.stale_discards += 1

    def _hold(self, copy, now):
        self.held = copy
        self.held_since = now

    def _release(self, now):
        self.shift += now - self.held_since
        self.held = None

    def _discard_ahead(self, now):
        """Packet R_Exp is lost on both paths: drop the corrected copy and the bypass buffer."""
        self._release(now)
        self.counts.ahead_discards += 1
        self.counts.stale_discards += len(self.buffer)
        self.buffer.clear()


@dataclass
class StoredPacket:
    seq: int
    vc: int
    payloads: list


class Transmitter:
    """Go-back-N sender: numbering, replay buffer, replay timer and acknowledgment-only packets."""

    def __init__(self, timeout=2048, ack_interval=1024, capacity=256):
        self.timeout = max(timeout, 1024)
        self.ack_interval = max(ack_interval, 64)
        self.capacity = capacity
        self.next_seq = 0
        self.stored = deque()
        self.pending = deque()
        self.replay = None
        self.replay_wanted = False
        self.deadline = None
        self.line = deque()
        self.r_seq = fl.SEQ_MODULUS - 1
        self.acknowledging = False
        self.last_sent = float("-inf")
        self.counts = {"packets": 0, "replays": 0, "replayed_flits": 0, "acks_sent": 0}

    # CROSSBAR SIDE
    def free(self):
        return self.capacity - sum(len(packet.payloads) for packet in self.stored)

    def offer(self, vc, payloads, now):
        """Take a whole packet while credits run and cover the longest packet."""
        if self.replay_wanted or self.replay is not None or self.free() < fl.MAX_LENGTH:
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
        if not self.stored:
            return
        freed = (ack - self.stored[0].seq + 1) % fl.SEQ_MODULUS
        if not 1 <= freed <= len(self.stored):
            return
        for _ in range(freed):
            done = self.stored.popleft()
            if self.pending and self.pending[0] is done:
                self.pending.popleft()
        self.deadline = now + self.timeout if self.stored else None

    def received(self, r_seq, stale=False):
        """Our receiver accepted a packet whole or discarded a stale copy."""
        if r_seq != self.r_seq or stale:
            self.acknowledging = True
        self.r_seq = r_seq

    def peer_restart(self):
        """The peer was reset: renumber the unacknowledged packets from 0 and replay them."""
        for seq, packet in enumerate(self.stored):
            packet.seq = seq
        self.next_seq = len(self.stored)
        self.replay_wanted = bool(self.stored)

    # LINE SIDE
    def send(self, now):
        """The next flit for the transmit PCS with T-Seq, Ack and both CRCs inserted, or None."""
        if self.deadline is not None and now >= self.deadline:
            self.deadline = None
            self.replay_wanted = True
        if not self.line:
            self._next_packet(now)
        if self.line:
            self.last_sent = now
            if self.replay is not None:
                self.counts["replayed_flits"] += 1
            return self.line.popleft()
        if self.acknowledging and now - self.last_sent >= self.ack_interval:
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
            # Ack and both CRCs are inserted here, after the buffer, so a replay acknowledges afresh.
            self.line.extend(fl.build_packet(packet.vc, packet.seq, self.r_seq, packet.payloads))
