import math

SIZES = sorted(12 * 2**a * 3**b * 5**c
               for a in range(8) for b in range(5) for c in range(4)
               if 12 * 2**a * 3**b * 5**c <= 1536)

# Stage pairs in forward order: first pair (pass Y), middle pair (pass F),
# last pair (pass X). An empty tuple is a pair that does not exist.
PAIRS = {
    12: ((), (), (3, 4)),
    24: ((2, 3), (), (4,)),
    36: ((3, 3), (), (4,)),
    48: ((4,), (), (3, 4)),
    60: ((5,), (), (4, 3)),
    72: ((3, 3), (), (2, 4)),
    96: ((2, 4), (), (4, 3)),
    108: ((3, 3), (), (4, 3)),
    120: ((5, 2), (), (4, 3)),
    144: ((3, 4), (), (4, 3)),
    180: ((3, 5), (), (4, 3)),
    192: ((4, 3), (), (4, 4)),
    216: ((2, 3), (3, 3), (4,)),
    240: ((5, 3), (), (4, 4)),
    288: ((4, 2), (3, 3), (4,)),
    300: ((3, 5), (), (4, 5)),
    324: ((3, 3), (3, 3), (4,)),
    360: ((3, 3), (5,), (2, 4)),
    384: ((4,), (4, 3), (2, 4)),
    432: ((3,), (3, 4), (3, 4)),
    480: ((4,), (2, 5), (4, 3)),
    540: ((3, 3), (5, 3), (4,)),
    576: ((4,), (4, 3), (3, 4)),
    600: ((5,), (2, 5), (4, 3)),
    648: ((3, 2), (3, 3), (4, 3)),
    720: ((5,), (3, 4), (4, 3)),
    768: ((3,), (4, 4), (4, 4)),
    864: ((2, 3), (3, 4), (3, 4)),
    900: ((3, 5), (5,), (4, 3)),
    960: ((5,), (4, 4), (4, 3)),
    972: ((3, 3), (3, 3), (4, 3)),
    1080: ((3, 3), (2, 5), (4, 3)),
    1152: ((2, 4), (3, 4), (3, 4)),
    1200: ((3, 5), (5,), (4, 4)),
    1296: ((3, 3), (4, 3), (3, 4)),
    1440: ((3, 4), (2, 5), (3, 4)),
    1500: ((5,), (5, 3), (4, 5)),
    1536: ((3, 2), (4, 4), (4, 4)),
}

# Transform-buffer bank plan: (k1, k2, s, d) of the bank function, ring
# distance of pass X in words, extra write delay of pass Y and of passes F/I.
# Found by the conflict search in the transform model (search_bank_plan).
BANK_PLAN = {
    12: ((0, 0, 1, 2), 1, 0, 0),
    24: ((0, 0, 1, 0), 1, 0, 0),
    36: ((0, 0, 1, 1), 1, 0, 0),
    48: ((2, 1, 2, 0), 1, 0, 0),
    60: ((2, 1, 2, 2), 1, 0, 0),
    72: ((0, 0, 1, 2), 1, 0, 0),
    96: ((2, 1, 2, 0), 1, 0, 0),
    108: ((2, 1, 2, 2), 1, 0, 0),
    120: ((2, 1, 2, 0), 1, 0, 0),
    144: ((2, 1, 2, 0), 1, 0, 0),
    180: ((2, 1, 2, 2), 1, 0, 0),
    192: ((0, 0, 1, 0), 7, 0, 0),
    216: ((0, 1, 2, 0), 1, 0, 0),
    240: ((0, 0, 1, 1), 7, 1, 0),
    288: ((0, 0, 1, 0), 1, 0, 0),
    300: ((0, 2, 13, 2), 1, 1, 0),
    324: ((0, 1, 3, 2), 1, 0, 2),
    360: ((0, 0, 1, 2), 1, 0, 2),
    384: ((0, 1, 8, 0), 1, 0, 2),
    432: ((2, 2, 2, 1), 1, 1, 0),
    480: ((2, 1, 2, 1), 1, 3, 1),
    540: ((0, 1, 2, 2), 1, 0, 0),
    576: ((2, 1, 2, 0), 1, 0, 1),
    600: ((2, 1, 2, 2), 1, 3, 3),
    648: ((0, 2, 1, 0), 5, 0, 0),
    720: ((2, 2, 12, 1), 5, 0, 0),
    768: ((0, 0, 1, 0), 7, 0, 0),
    864: ((2, 1, 2, 1), 1, 0, 3),
    900: ((2, 1, 2, 2), 1, 1, 0),
    960: ((2, 1, 2, 2), 1, 3, 3),
    972: ((0, 2, 1, 2), 5, 1, 2),
    1080: ((2, 1, 2, 1), 1, 2, 1),
    1152: ((2, 1, 2, 0), 1, 0, 1),
    1200: ((0, 0, 1, 1), 7, 2, 0),
    1296: ((2, 1, 2, 0), 1, 1, 1),
    1440: ((2, 1, 2, 1), 1, 0, 1),
    1500: ((0, 1, 10, 2), 1, 0, 2),
    1536: ((0, 0, 1, 1), 7, 0, 1),
}

# LLR set of pass YFINAL: bank coefficients (k1, k2, s, d), LLR write delay
# and idle cycles after each half, from yfinal_plan in the transform model.
YFINAL_PLAN = {
    12: ((0, 0, 1, 0), 0, 0),
    24: ((0, 0, 1, 0), 0, 0),
    36: ((0, 0, 1, 0), 0, 0),
    48: ((0, 0, 1, 0), 0, 0),
    60: ((0, 0, 1, 0), 0, 0),
    72: ((0, 0, 1, 0), 0, 0),
    96: ((0, 0, 1, 0), 0, 0),
    108: ((0, 0, 1, 0), 0, 0),
    120: ((0, 0, 1, 0), 0, 0),
    144: ((0, 0, 1, 0), 0, 0),
    180: ((0, 1, 1, 0), 0, 0),
    192: ((0, 0, 1, 0), 1, 0),
    216: ((0, 1, 2, 0), 0, 0),
    240: ((0, 0, 1, 0), 1, 0),
    288: ((0, 0, 1, 0), 0, 0),
    300: ((0, 2, 8, 0), 2, 0),
    324: ((0, 1, 3, 0), 1, 0),
    360: ((0, 0, 1, 0), 1, 0),
    384: ((0, 1, 14, 0), 0, 0),
    432: ((1, 1, 2, 0), 0, 0),
    480: ((0, 2, 2, 0), 3, 0),
    540: ((1, 2, 2, 0), 2, 0),
    576: ((2, 1, 2, 0), 0, 6),
    600: ((1, 1, 27, 0), 1, 0),
    648: ((0, 2, 1, 0), 0, 10),
    720: ((2, 2, 12, 0), 1, 0),
    768: ((0, 0, 1, 0), 1, 0),
    864: ((2, 1, 2, 0), 0, 0),
    900: ((2, 1, 2, 0), 0, 0),
    960: ((1, 1, 45, 0), 1, 0),
    972: ((0, 2, 1, 0), 0, 14),
    1080: ((0, 2, 2, 0), 2, 0),
    1152: ((2, 1, 2, 0), 0, 9),
    1200: ((0, 1, 33, 0), 0, 0),
    1296: ((2, 1, 2, 0), 0, 14),
    1440: ((0, 1, 1, 0), 0, 0),
    1500: ((0, 1, 10, 0), 2, 0),
    1536: ((0, 0, 1, 0), 0, 0),
}

SHIFT = {1: 0, 2: 0, 3: 1, 4: 1, 5: 1}   # butterfly right shift by radix
UNITY = 16384                            # 1.0 in the Q2.14 twiddle format


def is_nr_size(m):
    return m in PAIRS


def pair_radices(pair):
    """(ra, rb) of a pair; a single stage runs as ra with rb = 1."""
    if len(pair) == 0:
        return (1, 1)
    if len(pair) == 1:
        return (pair[0], 1)
    return pair


def geometry(m):
    """Pair sizes G1 (first), G2 (middle), G3 (last) and the pair count."""
    first, middle, last = PAIRS[m]
    g1 = math.prod(first)
    g2 = math.prod(middle)
    g3 = math.prod(last)
    count = sum(1 for pair in PAIRS[m] if pair)
    return g1, g2, g3, count


def stage_shifts(m):
    """Right shifts of the stages (ra, rb) of each pair, first to last."""
    shifts = [[SHIFT[r] for r in pair_radices(pair)] for pair in PAIRS[m]]
    if scale_raw(shifts, m) >= 2.0:
        # Only M = 972 gets here: its last pair's first stage keeps its bit.
        shifts[2][0] -= 1
    return shifts


def scale_raw(shifts, m):
    return 2.0 ** sum(sum(s) for s in shifts) / math.sqrt(m)


def scale(m):
    """Per-size multiplier K_M in Q2.14, applied at the input of the first
    pair of each direction."""
    value = scale_raw(stage_shifts(m), m)
    return int(math.floor(value * UNITY + 0.5))


def digit_reverse(pair, d):
    """Transform index K held at pair-local position d = ka*rb + kb."""
    ra, rb = pair_radices(pair)
    return d // rb + ra * (d % rb)
