PRIMITIVE = 0x211
ORDER = 511

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x200:
        value ^= PRIMITIVE
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def alpha(n):
    return EXP[n % ORDER]


def minimal_polynomial(exponent):
    coset = []
    member = exponent % ORDER
    while member not in coset:
        coset.append(member)
        member = (member * 2) % ORDER
    coefficients = [1]
    for member in coset:
        product = [0] * (len(coefficients) + 1)
        for i, coefficient in enumerate(coefficients):
            product[i + 1] ^= coefficient
            product[i] ^= multiply(coefficient, alpha(member))
        coefficients = product
    assert all(c in (0, 1) for c in coefficients)
    return sum(c << i for i, c in enumerate(coefficients))


def polynomial_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def polynomial_remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend
