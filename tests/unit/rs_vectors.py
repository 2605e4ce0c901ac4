#!/usr/bin/env python3
import argparse
import pathlib
import random

# FIELD AND CODE
POLY = 0x409
N = 528
K = 514
PARITY = N - K
T = PARITY // 2
GROUP = 12
GROUPS = N // GROUP

EXP = [0] * 2046
LOG = [0] * 1024
value = 1
for exponent in range(1023):
    EXP[exponent] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x400:
        value ^= POLY
for exponent in range(1023, 2046):
    EXP[exponent] = EXP[exponent - 1023]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[(1023 - LOG[a]) % 1023]


def power(exponent):
    return EXP[exponent % 1023]


def generator():
    poly = [1]
    for j in range(PARITY):
        product = [0] * (len(poly) + 1)
        for i, coefficient in enumerate(poly):
            product[i] ^= coefficient
            product[i + 1] ^= mul(coefficient, power(j))
        poly = product
    return poly


GENERATOR = generator()


def encode(message):
    remainder = list(message) + [0] * PARITY
    for i in range(K):
        coefficient = remainder[i]
        if coefficient:
            for k in range(1, PARITY + 1):
                remainder[i + k] ^= mul(coefficient, GENERATOR[k])
    return list(message) + remainder[K:]


def syndromes(word):
    result = []
    for j in range(PARITY):
        accumulator = 0
        for symbol in word:
            accumulator = mul(accumulator, power(j)) ^ symbol
        result.append(accumulator)
    return result


# DECODER MODEL
# Same algorithm as the RTL: reformulated inversionless Berlekamp-Massey, Chien search over
# the 528 positions, Forney values from the high-order evaluator.
def key_equation(syndrome):
    cells = 3 * T + 1
    delta = [0] * (cells + 1)
    theta = [0] * cells
    for i in range(PARITY):
        delta[i] = syndrome[i]
        theta[i] = syndrome[i]
    delta[3 * T] = 1
    theta[3 * T] = 1
    gamma = 1
    order = 0
    for _ in range(PARITY):
        first = delta[0]
        updated = [mul(gamma, delta[i + 1]) ^ mul(first, theta[i]) for i in range(cells)] + [0]
        if first != 0 and order >= 0:
            theta = [delta[i + 1] for i in range(cells)]
            gamma = first
            order = -order - 1
        else:
            order += 1
        delta = updated
    return delta[T:2 * T + 1], delta[:T], order


def decode(word):
    syndrome = syndromes(word)
    if not any(syndrome):
        return list(word), {"errored": 0, "uncorrectable": 0, "mismatch": 0, "degree": 0}
    locator, evaluator, order = key_equation(syndrome)
    if order < 0:
        return list(word), {"errored": 1, "uncorrectable": 1, "mismatch": 0, "degree": 0}
    degree = (PARITY - order) // 2
    corrected = list(word)
    roots = 0
    for position in range(N):
        point = position + 1023 - (N - 1)
        total = 0
        odd = 0
        for i, coefficient in enumerate(locator):
            term = mul(coefficient, power(i * point))
            total ^= term
            if i % 2:
                odd ^= term
        if total:
            continue
        roots += 1
        omega = 0
        for i, coefficient in enumerate(evaluator):
            omega ^= mul(coefficient, power((i + PARITY) * point))
        corrected[position] ^= mul(omega, inverse(odd)) if odd else 0
    flags = {"errored": 1, "uncorrectable": 0, "mismatch": int(roots != degree), "degree": degree}
    return corrected, flags


# ERROR PATTERNS
def solve_null(matrix, columns):
    rows = [list(row) for row in matrix]
    pivots = []
    rank = 0
    for column in range(columns):
        pivot = next((r for r in range(rank, len(rows)) if rows[r][column]), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        scale = inverse(rows[rank][column])
        rows[rank] = [mul(scale, entry) for entry in rows[rank]]
        for r in range(len(rows)):
            if r != rank and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ mul(factor, b) for a, b in zip(rows[r], rows[rank])]
        pivots.append(column)
        rank += 1
    free = [c for c in range(columns) if c not in pivots][0]
    solution = [0] * columns
    solution[free] = 1
    for r, column in enumerate(pivots):
        solution[column] = rows[r][free]
    return solution


def high_degree_pattern(rng, positions):
    # Eight errors whose first seven syndromes vanish give a locator of degree 8.
    points = [power(N - 1 - p) for p in positions]
    matrix = [[power(j * LOG[x]) for x in points] for j in range(T)]
    return solve_null(matrix, len(points))


def pattern(rng, kind, count=0, start=None):
    if kind == "random":
        positions = rng.sample(range(N), count)
        return {p: rng.randrange(1, 1024) for p in positions}
    if kind == "burst":
        first = rng.randrange(N - count + 1) if start is None else start
        return {p: rng.randrange(1, 1024) for p in range(first, first + count)}
    if kind == "tail":
        positions = rng.sample(range(462, 514), count)
        return {p: rng.randrange(1, 1024) for p in positions}
    if kind == "degree":
        while True:
            positions = rng.sample(range(N), 8)
            values = high_degree_pattern(rng, positions)
            if all(values):
                return dict(zip(positions, values))
    raise ValueError(kind)


# RECORDS
# Word 0 of a record: [0] marker, [1] errored, [2] uncorrectable, [3] root mismatch,
# [7:4] degree, [15:8] groups sent before loss of alignment (255: none), [16] latency
# probe, [23:17] symbol errors put in. Then 44 received groups and 44 expected groups.
def group_word(symbols):
    word = 0
    for k, symbol in enumerate(symbols):
        word |= symbol << (10 * k)
    return word


def record(rng, errors, marker=False, abort=None, probe=False):
    message = [rng.randrange(1024) for _ in range(K)]
    codeword = encode(message)
    received = list(codeword)
    for position, error in errors.items():
        received[position] ^= error
    corrected, flags = decode(received)
    if len(errors) <= T:
        assert flags["mismatch"] == 0 and corrected == codeword, "model failed on a correctable pattern"
    header = (int(marker) | flags["errored"] << 1 | flags["uncorrectable"] << 2 | flags["mismatch"] << 3
              | flags["degree"] << 4 | (255 if abort is None else abort) << 8 | int(probe) << 16
              | len(errors) << 17)
    words = [header]
    words += [group_word(received[GROUP * g:GROUP * g + GROUP]) for g in range(GROUPS)]
    words += [group_word(corrected[GROUP * g:GROUP * g + GROUP]) for g in range(GROUPS)]
    return words, flags


def test_random(rng):
    records = []
    for index in range(140):
        choice = rng.random()
        if choice < 0.25:
            errors = {}
        elif choice < 0.80:
            errors = pattern(rng, "random", rng.randint(1, T))
        elif choice < 0.90:
            errors = pattern(rng, "burst", rng.randint(2, T))
        elif choice < 0.96:
            errors = pattern(rng, "random", rng.choice([8, 9]))
        else:
            errors = pattern(rng, "degree")
        records.append(record(rng, errors, marker=rng.random() < 0.05))
    return records


def test_burst(rng):
    records = []
    for start in (0, 5, 12, 19):
        records.append(record(rng, pattern(rng, "burst", T, start=start), probe=True))
        records.append(record(rng, {}, probe=True))
    records.append(record(rng, pattern(rng, "random", T), probe=True))
    return records


def test_back_to_back(rng):
    records = []
    for _ in range(12):
        records.append(record(rng, pattern(rng, "tail", rng.randint(1, T))))
        records.append(record(rng, {}))
    for _ in range(6):
        records.append(record(rng, pattern(rng, "tail", T)))
    return records


def test_failures(rng):
    records = []
    for _ in range(10):
        records.append(record(rng, pattern(rng, "random", rng.choice([8, 9]))))
        records.append(record(rng, pattern(rng, "degree")))
        records.append(record(rng, pattern(rng, "random", 2)))
    return records


def test_abort(rng):
    records = []
    for _ in range(10):
        records.append(record(rng, pattern(rng, "random", 3), abort=rng.randrange(1, GROUPS)))
        records.append(record(rng, pattern(rng, "random", rng.randint(0, T))))
        records.append(record(rng, {}, abort=rng.randrange(1, GROUPS)))
        records.append(record(rng, {}, abort=rng.randrange(1, GROUPS)))
        records.append(record(rng, pattern(rng, "random", rng.randint(0, T))))
    return records


def test_clean(rng):
    return [record(rng, {}) for _ in range(20)]


TESTS = {
    "random": test_random,
    "burst": test_burst,
    "b2b": test_back_to_back,
    "failures": test_failures,
    "abort": test_abort,
    "clean": test_clean,
}


def write(path, records):
    lines = [f"{len(records):032x}"]
    for words, _ in records:
        lines += [f"{word:032x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for offset, (name, build) in enumerate(TESTS.items()):
        rng = random.Random(arguments.seed * 1000 + offset)
        records = build(rng)
        write(folder / f"{name}.hex", records)
        kinds = {}
        for _, flags in records:
            key = ("clean" if not flags["errored"] else "uncorrectable" if flags["uncorrectable"]
                   else "mismatch" if flags["mismatch"] else "corrected")
            kinds[key] = kinds.get(key, 0) + 1
        print(f"{name}: {len(records)} codewords {kinds}")


if __name__ == "__main__":
    main()
