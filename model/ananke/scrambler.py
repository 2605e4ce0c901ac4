"""Self-synchronizing x^58 + x^39 + 1 scrambler and descrambler over payload bits."""

STATE_BITS = 58
TAP = 39
# Up to 39 new bits depend only on bits already in the state, so they are done at once.
CHUNK = TAP
STATE_MASK = (1 << STATE_BITS) - 1


class _Shift:
    def __init__(self, state=0):
        # Bit k of the state is the line bit sent 58 - k bits ago.
        self.state = state & STATE_MASK

    def _taps(self, count):
        mask = (1 << count) - 1
        return ((self.state >> (STATE_BITS - TAP)) ^ self.state) & mask

    def _push(self, bits, count):
        self.state = ((self.state >> count) | (bits << (STATE_BITS - count))) & STATE_MASK


class Scrambler(_Shift):
    def scramble(self, data, width):
        out = 0
        position = 0
        while position < width:
            count = min(CHUNK, width - position)
            bits = ((data >> position) & ((1 << count) - 1)) ^ self._taps(count)
            self._push(bits, count)
            out |= bits << position
            position += count
        return out


class Descrambler(_Shift):
    def descramble(self, line, width):
        out = 0
        position = 0
        while position < width:
            count = min(CHUNK, width - position)
            bits = (line >> position) & ((1 << count) - 1)
            out |= (bits ^ self._taps(count)) << position
            self._push(bits, count)
            position += count
        return out
