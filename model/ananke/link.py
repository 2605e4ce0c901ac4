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
