from collections import namedtuple

BLOCK = 16
COLUMNS = 16
LAYERS = 4
LENGTH = BLOCK * COLUMNS
INFO = 192
ITERATIONS = 3

SHIFTS = [
    [None, 2, 7, 4, None, 11, 9, 13, None, 9, 0, 8, None, 1, 4, 10],
    [2, None, 9, 11, 7, None, 4, 11, 1, None, 10, 14, 4, None, 0, 14],
    [10, 4, None, 12, 3, 6, None, 6, 10, 0, None, 5, 6, 6, None, 4],
    [1, 2, 9, None, 9, 8, 14, None, 14, 10, 14, None, 7, 5, 11, None],
]

LdpcResult = namedtuple("LdpcResult", "decisions posteriors corrected")


def layer_columns(layer):
    return [c for c in range(COLUMNS) if SHIFTS[layer][c] is not None]


def variable(layer, row, column):
    return BLOCK * column + (row + SHIFTS[layer][column]) % BLOCK


def check_rows():
    rows = []
    for layer in range(LAYERS):
        for row in range(BLOCK):
            rows.append([variable(layer, row, c) for c in layer_columns(layer)])
    return rows


CHECK_ROWS = check_rows()
CHECK_MASKS = [sum(1 << v for v in row) for row in CHECK_ROWS]


def parity_inverse():
    # gauss-jordan on the 64 x 64 parity part, rows carry the inverse alongside
    size = LENGTH - INFO
    rows = [((mask >> INFO), 1 << q) for q, mask in enumerate(CHECK_MASKS)]
    for bit in range(size):
        pivot = next((i for i in range(bit, size) if rows[i][0] >> bit & 1), None)
        if pivot is None:
            return None
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for i in range(size):
            if i != bit and rows[i][0] >> bit & 1:
                rows[i] = (rows[i][0] ^ rows[bit][0], rows[i][1] ^ rows[bit][1])
    return [inverse for _, inverse in rows]


PARITY_INVERSE = parity_inverse()


def parity_of(value):
    return bin(value).count("1") & 1


def encode(info_bits):
    assert len(info_bits) == INFO
    info = sum(bit << v for v, bit in enumerate(info_bits))
    check_syndrome = sum(parity_of(mask & info) << q for q, mask in enumerate(CHECK_MASKS))
    parity = [parity_of(row & check_syndrome) for row in PARITY_INVERSE]
    return list(info_bits) + parity


def check(bits):
    word = sum(bit << v for v, bit in enumerate(bits))
    return all(parity_of(mask & word) == 0 for mask in CHECK_MASKS)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def layer_pass(layer, posteriors, messages):
    columns = layer_columns(layer)
    for row in range(BLOCK):
        old = messages[layer][row]
        variables = [variable(layer, row, c) for c in columns]
        extrinsic = [posteriors[v] - old[c] for v, c in zip(variables, columns)]
        q = [clamp(x, -15, 15) for x in extrinsic]
        magnitudes = [abs(x) for x in q]
        min1 = min(magnitudes)
        index = magnitudes.index(min1)
        min2 = min(m for k, m in enumerate(magnitudes) if k != index)
        parity = 0
        for x in q:
            parity ^= x < 0
        for k, (v, c) in enumerate(zip(variables, columns)):
            magnitude = min2 if k == index else min1
            new = -magnitude if parity ^ (q[k] < 0) else magnitude
            old[c] = new
            # the full extrinsic value is kept for the update, because adding the new message
            # to the clamped one lets a converged posterior decay and change sign
            posteriors[v] = clamp(extrinsic[k] + new, -31, 31)


def decode(channel, trace=None):
    assert len(channel) == LENGTH and all(-7 <= x <= 7 for x in channel)
    posteriors = list(channel)
    messages = [[[0] * COLUMNS for _ in range(BLOCK)] for _ in range(LAYERS)]
    for iteration in range(ITERATIONS):
        for layer in range(LAYERS):
            layer_pass(layer, posteriors, messages)
            if trace is not None:
                trace.append(list(posteriors))
    decisions = [1 if p < 0 else 0 for p in posteriors]
    corrected = sum(d ^ (x < 0) for d, x in zip(decisions, channel))
    return LdpcResult(decisions, posteriors, corrected)
