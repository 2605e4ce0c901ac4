"""Systematic RS(528,514) encoder and decoder over GF(2^10)."""

from dataclasses import dataclass, field

import numpy as np

from . import gf

N = 528
K = 514
PARITY = N - K
T = PARITY // 2

EXP = np.array(gf.EXP, dtype=np.int64)
LOG = np.array(gf.LOG, dtype=np.int64)

# Symbol s is the coefficient of x^(527 - s).
EXPONENT = np.arange(N - 1, -1, -1, dtype=np.int64)


def _generator():
    polynomial = [1]
    for j in range(PARITY):
        polynomial = gf.poly_mul(polynomial, [gf.alpha_power(j), 1])
    return polynomial


GENERATOR = _generator()


def _parity_matrix():
    """Row s holds x^(527 - s) mod g(x), lowest degree first, for each message symbol."""
    rows = np.zeros((K, PARITY), dtype=np.int64)
    remainder = [0] * PARITY
    remainder[0] = 1
    for _ in range(PARITY):
        remainder = _times_x_mod_generator(remainder)
    for s in range(K - 1, -1, -1):
        rows[s] = remainder
        remainder = _times_x_mod_generator(remainder)
    return rows


def _times_x_mod_generator(remainder):
    top = remainder[-1]
    shifted = [0] + remainder[:-1]
    return [shifted[i] ^ gf.mul(top, GENERATOR[i]) for i in range(PARITY)]


PARITY_MATRIX = _parity_matrix()
PARITY_MATRIX_LOG = np.where(PARITY_MATRIX > 0, LOG[PARITY_MATRIX], -1)


def encode(message):
    """Return the 528-symbol codeword of 514 message symbols."""
    if len(message) != K:
        raise ValueError("message must have 514 symbols")
    symbols = np.asarray(message, dtype=np.int64)
    used = np.nonzero(symbols)[0]
    remainder = np.zeros(PARITY, dtype=np.int64)
    if used.size:
        logs = LOG[symbols[used]][:, None] + PARITY_MATRIX_LOG[used]
        terms = np.where(PARITY_MATRIX_LOG[used] >= 0, EXP[logs % gf.ORDER], 0)
        remainder = np.bitwise_xor.reduce(terms, axis=0)
    parity = [int(remainder[degree]) for degree in range(PARITY - 1, -1, -1)]
    return [int(symbol) for symbol in message] + parity


def syndromes(codeword):
    """S_j = r(alpha^j) for j = 0 to 13."""
    symbols = np.asarray(codeword, dtype=np.int64)
    used = np.nonzero(symbols)[0]
    if used.size == 0:
        return [0] * PARITY
    powers = np.arange(PARITY, dtype=np.int64)[:, None] * EXPONENT[used][None, :]
    terms = EXP[(LOG[symbols[used]][None, :] + powers) % gf.ORDER]
    return [int(value) for value in np.bitwise_xor.reduce(terms, axis=1)]


def berlekamp_massey(syndrome):
    """Return the error locator (lowest degree first, constant 1) and its LFSR length."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, previous_discrepancy)
        updated = locator[:]
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            previous_discrepancy = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def chien_search(locator):
    """Symbol positions s whose location alpha^(527 - s) is the inverse of a locator root."""
    total = np.zeros(N, dtype=np.int64)
    for degree, coefficient in enumerate(locator):
        if coefficient:
            total ^= EXP[(LOG[coefficient] - degree * EXPONENT) % gf.ORDER]
    return [int(s) for s in np.nonzero(total == 0)[0]]


def evaluator(syndrome, locator):
    """Omega(x) = S(x) Lambda(x) mod x^14."""
    return gf.poly_mul(syndrome, locator)[:PARITY]


def forney(syndrome, locator, positions):
    """Error values at the given positions; a zero derivative gives the value 0."""
    omega = evaluator(syndrome, locator)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for s in positions:
        location = gf.alpha_power(int(EXPONENT[s]))
        location_inverse = gf.inv(location)
        denominator = gf.poly_eval(derivative, location_inverse)
        if denominator == 0:
            values.append(0)
            continue
        numerator = gf.mul(location, gf.poly_eval(omega, location_inverse))
        values.append(gf.div(numerator, denominator))
    return values


@dataclass
class Decoded:
    codeword: list
    syndrome_nonzero: bool = False
    length: int = 0
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)
    flagged_degree: bool = False
    flagged_roots: bool = False

    @property
    def uncorrectable(self):
        return self.flagged_degree or self.flagged_roots

    @property
    def corrected(self):
        return len(self.positions)


def decode(received):
    """Decode as the streaming decoder does, with its two uncorrectable flags."""
    codeword = list(received)
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return Decoded(codeword)
    locator, length = berlekamp_massey(syndrome)
    if length > T:
        return Decoded(codeword, True, length, flagged_degree=True)
    positions = chien_search(locator)
    values = forney(syndrome, locator, positions)
    for s, value in zip(positions, values):
        codeword[s] ^= value
    return Decoded(codeword, True, length, positions, values,
                   flagged_roots=len(positions) != length)


def error_syndromes(errors):
    """Syndromes of an error pattern given as {position: value}, without a codeword."""
    return syndromes([errors.get(s, 0) for s in range(N)])
