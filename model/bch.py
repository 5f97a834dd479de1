from collections import namedtuple

from galois import EXP, LOG, ORDER, multiply, power, minimal_polynomial, polynomial_multiply, polynomial_remainder

LENGTH = 256
INFO = 229
PARITY = 27

MINIMAL = {1: 0x211, 3: 0x259, 5: 0x331}
GENERATOR = 0xD612B79

assert all(minimal_polynomial(e) == MINIMAL[e] for e in MINIMAL)
assert polynomial_multiply(polynomial_multiply(MINIMAL[1], MINIMAL[3]), MINIMAL[5]) == GENERATOR
assert GENERATOR.bit_length() - 1 == PARITY

BchResult = namedtuple("BchResult", "syndromes case locator degree roots failed count flips")


def encode(info_bits):
    assert len(info_bits) == INFO
    shifted = 0
    for j, bit in enumerate(info_bits):
        if bit:
            shifted |= 1 << (LENGTH - 1 - j)
    word = shifted ^ polynomial_remainder(shifted, GENERATOR)
    return [(word >> (LENGTH - 1 - j)) & 1 for j in range(LENGTH)]


# position j carries the coefficient of x^(255 - j)
def position_syndromes(j):
    exponent = LENGTH - 1 - j
    return (EXP[exponent % ORDER], EXP[(3 * exponent) % ORDER], EXP[(5 * exponent) % ORDER])


POSITION_SYNDROMES = [position_syndromes(j) for j in range(LENGTH)]


def syndromes(bits):
    s1 = s3 = s5 = 0
    for j, bit in enumerate(bits):
        if bit:
            p1, p3, p5 = POSITION_SYNDROMES[j]
            s1 ^= p1
            s3 ^= p3
            s5 ^= p5
    return s1, s3, s5


def syndromes_horner(bits, width=4):
    # same values, accumulated width bits a step as the hardware does
    s1 = s3 = s5 = 0
    a1, a3, a5 = EXP[1], EXP[3], EXP[5]
    for start in range(0, LENGTH, width):
        for bit in bits[start:start + width]:
            s1 = multiply(s1, a1) ^ bit
            s3 = multiply(s3, a3) ^ bit
            s5 = multiply(s5, a5) ^ bit
    return s1, s3, s5


def locator(s1, s3, s5):
    if s1 == 0 and s3 == 0 and s5 == 0:
        return "a", (0, 0, 0, 0), 0
    d = power(s1, 3) ^ s3
    if d != 0:
        l2 = multiply(power(s1, 2), s3) ^ s5
        coefficients = (d, multiply(s1, d), l2, power(d, 2) ^ multiply(s1, l2))
        degree = max(i for i in range(4) if coefficients[i])
        return "b", coefficients, degree
    if s1 != 0 and s5 == power(s1, 5):
        return "c", (1, s1, 0, 0), 1
    return "d", (0, 0, 0, 0), 0


def chien(coefficients):
    logs = [LOG[c] if c else None for c in coefficients]
    roots = []
    for j in range(LENGTH):
        step = (j + ORDER - (LENGTH - 1)) % ORDER
        total = 0
        for i, log_value in enumerate(logs):
            if log_value is not None:
                total ^= EXP[(log_value + i * step) % ORDER]
        if total == 0:
            roots.append(j)
    return roots


def decode_syndromes(s1, s3, s5):
    case, coefficients, degree = locator(s1, s3, s5)
    if case in ("a", "d"):
        return BchResult((s1, s3, s5), case, coefficients, degree, [], case == "d", 0, [])
    roots = chien(coefficients)
    failed = len(roots) != degree
    return BchResult((s1, s3, s5), case, coefficients, degree, roots, failed, 0 if failed else len(roots), roots)


def decode(bits):
    return decode_syndromes(*syndromes(bits))
