from collections import namedtuple

# gray mapping (msb, lsb) to nominal soft value
LEVELS = {(0, 0): -48, (0, 1): -16, (1, 1): 16, (1, 0): 48}
SOFT_MIN = -64
SOFT_MAX = 63

Thresholds = namedtuple("Thresholds", "slice inner outer")

DEFAULT = Thresholds(32, (4, 8, 12), (24, 32, 40))

ADDRESS_SLICE = 0x01
ADDRESS_INNER = 0x02
ADDRESS_OUTER = 0x03


def pack_pair(pair):
    return pair[0] | pair[1] << 8 | pair[2] << 16


def unpack_pair(word):
    return (word & 0x3F, (word >> 8) & 0x3F, (word >> 16) & 0x3F)


def apply_write(thresholds, address, data):
    if address == ADDRESS_SLICE:
        return thresholds._replace(slice=data & 0x3F)
    if address == ADDRESS_INNER:
        return thresholds._replace(inner=unpack_pair(data))
    if address == ADDRESS_OUTER:
        return thresholds._replace(outer=unpack_pair(data))
    return thresholds


def to_signed(value, width=7):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def magnitude(y):
    return min(abs(y), 63)


def hard_lsb(y, thresholds):
    return 1 if magnitude(y) < thresholds.slice else 0


def msb_llr(y, lsb, thresholds):
    if y == 0:
        return 0
    pair = thresholds.inner if lsb else thresholds.outer
    a = magnitude(y)
    n = sum(1 for breakpoint in pair if a >= breakpoint)
    size = 1 + 2 * n
    return -size if y > 0 else size


def soft_value(msb, lsb, noise):
    return max(SOFT_MIN, min(SOFT_MAX, round(LEVELS[(msb, lsb)] + noise)))
