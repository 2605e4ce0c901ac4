"""Arithmetic in GF(2^10) with the primitive polynomial x^10 + x^3 + 1."""

BITS = 10
ORDER = (1 << BITS) - 1
PRIMITIVE = 0x409

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & (1 << BITS):
        value ^= PRIMITIVE
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_degree(coefficients):
    for degree in range(len(coefficients) - 1, -1, -1):
        if coefficients[degree]:
            return degree
    return -1
