# ----------------------------------------------------------------------------
# arith.py  Integer rounding, saturation and complex helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def saturate_symmetric(value, width):
    high = (1 << (width - 1)) - 1
    return min(max(value, -high), high)


# ----------------------------------------------------------------------------
# Complex values as (I, Q) pairs of integers
# ----------------------------------------------------------------------------

ZERO = (0, 0)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cround(a, shift):
    return (round_shift(a[0], shift), round_shift(a[1], shift))


def csat(a, width):
    return (saturate(a[0], width), saturate(a[1], width))


def csat_symmetric(a, width):
    return (saturate_symmetric(a[0], width), saturate_symmetric(a[1], width))


def cclips(a, width):
    return csat(a, width) != a


def dot(a_values, b_values, conj_b=False):
    total_i = 0
    total_q = 0
    for a, b in zip(a_values, b_values):
        if conj_b:
            b = (b[0], -b[1])
        total_i += a[0] * b[0] - a[1] * b[1]
        total_q += a[0] * b[1] + a[1] * b[0]
    return (total_i, total_q)


# ----------------------------------------------------------------------------
# Packing {Q[15:0], I[15:0]}
# ----------------------------------------------------------------------------

def pack16(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)
