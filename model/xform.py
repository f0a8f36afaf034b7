import math

import nr_sizes

UNITY = nr_sizes.UNITY
ANGLE_BITS = 32
TABLE_BITS = 7                   # coarse angle steps per octant, log2
TABLE_ONE = 1 << 17              # coarse table scale
TWO_PI_Q12 = 25736               # 2*pi in Q12


# NUMBER HELPERS

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def q14(value):
    return int(math.floor(value * UNITY + 0.5))


def root(n, e, inverse=False):
    """exp(-2*pi*i*e/n) in Q2.14, conjugated for the inverse."""
    angle = 2.0 * math.pi * e / n
    sign = 1.0 if inverse else -1.0
    return (q14(math.cos(angle)), q14(sign * math.sin(angle)))


def twiddle_multiply(x, t):
    re = x[0] * t[0] - x[1] * t[1]
    im = x[0] * t[1] + x[1] * t[0]
    return (saturate(round_shift(re, 14)), saturate(round_shift(im, 14)))


def rotate(v, c):
    """Butterfly product with two fraction bits kept."""
    re = v[0] * c[0] - v[1] * c[1]
    im = v[0] * c[1] + v[1] * c[0]
    return (round_shift(re, 12), round_shift(im, 12))


# TWIDDLE GENERATOR

def angle_step(m):
    return int(math.floor((1 << ANGLE_BITS) / m + 0.5))


def coarse_table():
    table = []
    for index in range(1 << TABLE_BITS):
        theta = (index + 0.5) * (math.pi / 4) / (1 << TABLE_BITS)
        table.append((int(math.floor(math.cos(theta) * TABLE_ONE + 0.5)),
                      int(math.floor(math.sin(theta) * TABLE_ONE + 0.5))))
    return table


COARSE = coarse_table()


def big_twiddle(e, m, inverse=False):
    """W_M^e from the binary angle e * round(2^32 / M)."""
    phase = (e * angle_step(m)) & ((1 << ANGLE_BITS) - 1)
    octant = phase >> 29
    within = phase & ((1 << 29) - 1)
    if octant & 1:
        within = (1 << 29) - 1 - within
    index = within >> 22
    offset = (within & ((1 << 22) - 1)) - (1 << 21)
    theta = (offset >> 8) * TWO_PI_Q12 >> 12
    cos_c, sin_c = COARSE[index]
    c = cos_c - round_shift(sin_c * theta, 24)
    s = sin_c + round_shift(cos_c * theta, 24)
    unfold = {
        0: (c, s), 1: (s, c), 2: (-s, c), 3: (-c, s),
        4: (-c, -s), 5: (-s, -c), 6: (s, -c), 7: (c, -s),
    }
    cos_a, sin_a = unfold[octant]
    cos_q = round_shift(cos_a, 3)
    sin_q = round_shift(sin_a, 3)
    if inverse:
        return (cos_q, sin_q)
    return (cos_q, -sin_q)


# STAGES AND PAIRS

# Butterfly constants, Q2.14
SIN_60 = 14189                   # sin 60
R5_COS = 9159                    # (cos 72 - cos 144) / 2
R5_SIN_2 = 9630                  # sin 144
R5_SIN_DIFF = 5952               # sin 72 - sin 144
R5_SIN_SUM = 25212               # sin 72 + sin 144


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scaled(a, factor):
    return (a[0] * factor, a[1] * factor)


def product(a, constant):
    """Real constant times a complex term, two fraction bits kept."""
    return (round_shift(a[0] * constant, 12), round_shift(a[1] * constant, 12))


def small_dft(x, radix):
    """Forward DFT of 1 to 5 points with two fraction bits, in the order
    the stage unit forms it: x0 term z, base b, p, q, u, v, then
    y0 = z, y1 = b + p - jA, y2 = b - p - jB, y3 = b - p + jB, y4 = b + p + jA,
    with A = q + u and B = q - v."""
    zero = (0, 0)
    x = list(x) + [zero] * (5 - len(x))
    p = q = u = v = zero
    if radix == 5:
        t1 = add(x[1], x[4])
        t2 = add(x[2], x[3])
        t3 = sub(x[1], x[4])
        t4 = sub(x[2], x[3])
        s12 = add(t1, t2)
        z = scaled(add(x[0], s12), 4)
        b = sub(scaled(x[0], 4), s12)
        p = product(sub(t1, t2), R5_COS)
        q = product(add(t3, t4), R5_SIN_2)
        u = product(t3, R5_SIN_DIFF)
        v = product(t4, R5_SIN_SUM)
    elif radix == 4:
        s02 = add(x[0], x[2])
        d02 = sub(x[0], x[2])
        s13 = add(x[1], x[3])
        d13 = sub(x[1], x[3])
        z = scaled(add(s02, s13), 4)
        b = scaled(add(d02, sub(s02, s13)), 2)
        p = scaled(sub(d02, sub(s02, s13)), 2)
        q = scaled(d13, 4)
        v = q
    elif radix == 3:
        t1 = add(x[1], x[2])
        z = scaled(add(x[0], t1), 4)
        b = sub(scaled(x[0], 4), scaled(t1, 2))
        q = product(sub(x[1], x[2]), SIN_60)
    elif radix == 2:
        z = scaled(add(x[0], x[1]), 4)
        b = scaled(sub(x[0], x[1]), 4)
    else:
        z = scaled(x[0], 4)
        b = zero
    a_term = add(q, u)
    b_term = sub(q, v)
    r1 = add(b, p)
    r2 = sub(b, p)
    y = [z,
         (r1[0] + a_term[1], r1[1] - a_term[0]),
         (r2[0] + b_term[1], r2[1] - b_term[0]),
         (r2[0] - b_term[1], r2[1] + b_term[0]),
         (r1[0] - a_term[1], r1[1] + a_term[0])]
    order = {1: (0,), 2: (0, 1), 3: (0, 1, 4), 4: (0, 1, 2, 4), 5: (0, 1, 2, 3, 4)}
    return [y[i] for i in order[radix]]


def butterfly(values, radix, shift, inverse):
    """All outputs of one radix-r DFT over the given inputs. The inverse
    takes the forward outputs in reversed order."""
    out = small_dft(values, radix)
    if inverse:
        out = [out[(radix - k) % radix] for k in range(radix)]
    return [(saturate(round_shift(v[0], 2 + shift)), saturate(round_shift(v[1], 2 + shift)))
            for v in out]


def pair_forward(x, pair, shifts, tin):
    """Forward pair on one group in natural local order, output in position order."""
    ra, rb = nr_sizes.pair_radices(pair)
    g = ra * rb
    u = [twiddle_multiply(x[l], tin[l]) for l in range(g)]
    y = {}
    for b in range(rb):
        out = butterfly([u[a * rb + b] for a in range(ra)], ra, shifts[0], False)
        for ka in range(ra):
            y[ka, b] = twiddle_multiply(out[ka], root(g, ka * b))
    z = [None] * g
    for ka in range(ra):
        out = butterfly([y[ka, b] for b in range(rb)], rb, shifts[1], False)
        for kb in range(rb):
            z[ka * rb + kb] = out[kb]
    return z


def pair_inverse(x, pair, shifts, tin):
    """Inverse pair on one group in position order, output in natural local order."""
    ra, rb = nr_sizes.pair_radices(pair)
    g = ra * rb
    u = [twiddle_multiply(x[q], tin[q]) for q in range(g)]
    y = {}
    for ka in range(ra):
        out = butterfly([u[ka * rb + kb] for kb in range(rb)], rb, shifts[1], True)
        for b in range(rb):
            y[ka, b] = twiddle_multiply(out[b], root(g, ka * b, True))
    z = [None] * g
    for b in range(rb):
        out = butterfly([y[ka, b] for ka in range(ra)], ra, shifts[0], True)
        for a in range(ra):
            z[a * rb + b] = out[a]
    return z


# POSITIONS

def split_position(p, m):
    """Position p = j*G2*G3 + f*G3 + l as (j, f, l)."""
    g1, g2, g3, _ = nr_sizes.geometry(m)
    return p // (g2 * g3), (p // g3) % g2, p % g3


def tone_of_position(p, m):
    first, middle, last = nr_sizes.PAIRS[m]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    j, f, l = split_position(p, m)
    return (nr_sizes.digit_reverse(first, j) + g1 * nr_sizes.digit_reverse(middle, f)
            + g1 * g2 * nr_sizes.digit_reverse(last, l))


def position_of_tone(m):
    table = [0] * m
    for p in range(m):
        table[tone_of_position(p, m)] = p
    return table


# PASS STEPS ON A WHOLE DATA SET (indexed by position)

def first_forward(data, m):
    first = nr_sizes.PAIRS[m][0]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[0]
    span = g2 * g3
    k = (nr_sizes.scale(m), 0)
    out = list(data)
    for group in range(span):
        idx = [l * span + group for l in range(g1)]
        res = pair_forward([data[i] for i in idx], first, shifts, [k] * g1)
        for i, v in zip(idx, res):
            out[i] = v
    return out


def middle_forward(data, m):
    first, middle, _ = nr_sizes.PAIRS[m]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[1]
    out = list(data)
    for j in range(g1):
        k1 = nr_sizes.digit_reverse(first, j)
        for l in range(g3):
            idx = [j * g2 * g3 + f * g3 + l for f in range(g2)]
            tin = [big_twiddle((k1 * (f * g3 + l)) % m, m) for f in range(g2)]
            res = pair_forward([data[i] for i in idx], middle, shifts, tin)
            for i, v in zip(idx, res):
                out[i] = v
    return out


def last_base(m, j, f):
    first, middle, _ = nr_sizes.PAIRS[m]
    g1, g2, g3, count = nr_sizes.geometry(m)
    if count == 3:
        return g1 * nr_sizes.digit_reverse(middle, f)
    return nr_sizes.digit_reverse(first, j)


def last_forward(data, m):
    last = nr_sizes.PAIRS[m][2]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[2]
    out = list(data)
    for j in range(g1):
        for f in range(g2):
            base = last_base(m, j, f)
            idx = [j * g2 * g3 + f * g3 + l for l in range(g3)]
            tin = [big_twiddle((base * l) % m, m) for l in range(g3)]
            res = pair_forward([data[i] for i in idx], last, shifts, tin)
            for i, v in zip(idx, res):
                out[i] = v
    return out


def last_inverse(data, m):
    last = nr_sizes.PAIRS[m][2]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[2]
    k = (nr_sizes.scale(m), 0)
    out = list(data)
    for group in range(g1 * g2):
        idx = [group * g3 + l for l in range(g3)]
        res = pair_inverse([data[i] for i in idx], last, shifts, [k] * g3)
        for i, v in zip(idx, res):
            out[i] = v
    return out


def middle_inverse(data, m):
    _, middle, _ = nr_sizes.PAIRS[m]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[1]
    out = list(data)
    for j in range(g1):
        for l in range(g3):
            idx = [j * g2 * g3 + f * g3 + l for f in range(g2)]
            tin = [big_twiddle((g1 * nr_sizes.digit_reverse(middle, f) * l) % m, m, True)
                   for f in range(g2)]
            res = pair_inverse([data[i] for i in idx], middle, shifts, tin)
            for i, v in zip(idx, res):
                out[i] = v
    return out


def first_inverse(data, m):
    first = nr_sizes.PAIRS[m][0]
    g1, g2, g3, _ = nr_sizes.geometry(m)
    shifts = nr_sizes.stage_shifts(m)[0]
    span = g2 * g3
    out = list(data)
    for group in range(span):
        idx = [j * span + group for j in range(g1)]
        tin = [big_twiddle((group * nr_sizes.digit_reverse(first, j)) % m, m, True)
               for j in range(g1)]
        res = pair_inverse([data[i] for i in idx], first, shifts, tin)
        for i, v in zip(idx, res):
            out[i] = v
    return out


# TRANSFORMS

def forward_positions(x, m):
    """Time samples in natural order to tones held by position."""
    data = [tuple(v) for v in x]
    data = first_forward(data, m)
    if nr_sizes.geometry(m)[3] == 3:
        data = middle_forward(data, m)
    return last_forward(data, m)


def inverse_positions(data, m):
    """Tones held by position to time samples in natural order."""
    data = last_inverse(list(data), m)
    if nr_sizes.geometry(m)[3] == 3:
        data = middle_inverse(data, m)
    return first_inverse(data, m)


def forward(x, m):
    """Unitary DFT of M time samples, natural order in and out."""
    held = forward_positions(x, m)
    tones = [None] * m
    for p, v in enumerate(held):
        tones[tone_of_position(p, m)] = v
    return tones


def inverse(tones, m):
    """Unitary inverse DFT of M tones, natural order in and out."""
    where = position_of_tone(m)
    held = [None] * m
    for k, v in enumerate(tones):
        held[where[k]] = tuple(v)
    return inverse_positions(held, m)


# SCHEDULE (LANES = 2)
# Cycle offsets of the RTL, counted from the read issue of a sample's word.

SOLVE_LATENCY = 16
MM_LATENCY = 38
TWIDDLE_LATENCY = 3              # input and small twiddle multiplies
STAGE_LATENCY = 3                # butterfly products, accumulation, hold
READ_LATENCY = 2                 # RAM read and word register
PASS_LEAD = 5                    # twiddle generator ahead of the first read


def bank_plan(m):
    return nr_sizes.BANK_PLANS[(SOLVE_LATENCY, MM_LATENCY)][m]


def llr_plan(m):
    return nr_sizes.YFINAL_PLANS[(SOLVE_LATENCY, MM_LATENCY)][m]


def pair_latency(g):
    """First sample in to first sample out of a pair unit."""
    return g - 1 + 2 * TWIDDLE_LATENCY + 2 * STAGE_LATENCY


def x_offsets(m, ring):
    g1, g2, g3, _ = nr_sizes.geometry(m)
    to_solve = READ_LATENCY + pair_latency(g3) + 1
    ring_write = to_solve + SOLVE_LATENCY + 1
    if ring_write % 2 == 0:
        ring_write += 1
        to_solve += 1
    inverse_in = ring_write + 2 * ring + READ_LATENCY
    out_write = inverse_in + pair_latency(g3) + 3
    if out_write % 4 != 2:
        out_write += (2 - out_write) % 4
    return to_solve, ring_write, out_write


def cavity_delay():
    """Cavity write after the read of the same word, kept off the read's bank."""
    delay = MM_LATENCY + 1
    return delay + 1 if delay % 3 == 0 else delay


def y_delay(m):
    g1 = nr_sizes.geometry(m)[0]
    return 2 * g1 + READ_LATENCY + MM_LATENCY + 2 * (pair_latency(g1) - g1)


def pass_cycles(m):
    """Cycles from the pass_start cycle to the pass_done cycle, both counted,
    for X, I, Y and F."""
    g1, g2, g3, count = nr_sizes.geometry(m)
    _, ring, y_pad, fi_pad = bank_plan(m)
    first = PASS_LEAD + 3
    pairs = (g1 * g2 + 1) // 2
    _, _, out_write = x_offsets(m, ring)
    x = first + (pairs - 1) * g3 + out_write + g3
    y = first + m // 2 + y_delay(m) + y_pad
    if count == 3:
        fi = first + m // 4 + READ_LATENCY + pair_latency(g2) + fi_pad
    else:
        fi = 0
    return {"X": x, "I": fi, "Y": y, "F": fi}


def iteration_cycles(m):
    cycles = pass_cycles(m)
    return sum(cycles.values())


# TRANSFORM-BUFFER BANKS
# Data word w of a region holds positions 4w .. 4w+3. It sits at address
# region*128 + w//3 of RAM (w + k1*a + k2*(a//s) + d*region) mod 3, a = w//3,
# so the three words of one address always fall into three RAMs.

def bank_of(plan, w, region):
    k1, k2, s, d = plan
    a = w // 3
    return (w + k1 * a + k2 * (a // s) + d * region) % 3


def word_index(j, f, q, m):
    g1, g2, g3, _ = nr_sizes.geometry(m)
    return (j * g2 * g3 + f * g3) // 4 + q


def x_pairs(m):
    g1, g2, g3, _ = nr_sizes.geometry(m)
    groups = g1 * g2
    return [(g, g + 1 if g + 1 < groups else None) for g in range(0, groups, 2)]


def fi_order(m):
    g1, g2, g3, _ = nr_sizes.geometry(m)
    return [(j, f, q) for j in range(g1) for q in range(g3 // 4) for f in range(g2)]


def accesses(m, ring, y_pad=0, fi_pad=0):
    """Transform-buffer accesses of passes X, Y and F/I: (pass, cycle, word, side)."""
    g1, g2, g3, count = nr_sizes.geometry(m)
    events = []
    _, ring_write, out_write = x_offsets(m, ring)
    for index, (g0, g1_) in enumerate(x_pairs(m)):
        base = index * g3
        for q in range(g3 // 4):
            for g in (g0, g1_):
                if g is None:
                    continue
                w = word_index(g // g2, g % g2, q, m)
                events.append(("X", base + 4 * q, w, "in"))
                events.append(("X", base + out_write + 4 * q, w, "out"))
        for k in range(g3 // 2):
            if g1_ is not None:
                g = g0 if k % 2 == 0 else g1_
                w, side = word_index(g // g2, g % g2, k // 2, m), "in"
            else:
                w = word_index(g0 // g2, g0 % g2, k // 2, m)
                side = "in" if k % 2 == 0 else "out"
            events.append(("X", base + ring_write + 2 * k, w, side))
            events.append(("X", base + ring_write + 2 * ring + 2 * k, w, side))
    delay = y_delay(m) + y_pad
    quads = m // 4 // g1
    for quad in range(quads):
        for half in range(2):
            for j in range(g1):
                t = 2 * g1 * quad + half * g1 + j
                w = j * quads + quad
                events.append(("Y", t, w, "in"))
                if half == 1:
                    events.append(("Y", t + delay, w, "out"))
    if count == 3:
        fi_delay = READ_LATENCY + pair_latency(g2) + fi_pad
        for t, (j, f, q) in enumerate(fi_order(m)):
            w = word_index(j, f, q, m)
            events.append(("F", t, w, "in"))
            events.append(("F", t + fi_delay, w, "out"))
    return events


def regions(m, kind):
    """(read region, write region) of a pass."""
    if nr_sizes.geometry(m)[3] < 3:
        return {"X": (0, 1), "Y": (1, 0)}[kind]
    return {"X": (0, 1), "I": (1, 0), "Y": (0, 1), "F": (1, 0)}[kind]


def conflicts(m, plan, events):
    """Cycles in which one RAM would get two accesses."""
    found = 0
    count = nr_sizes.geometry(m)[3]
    kinds = ("X", "Y", "F", "I") if count == 3 else ("X", "Y")
    for kind in kinds:
        source = "F" if kind == "I" else kind
        r_in, r_out = regions(m, kind)
        busy = {}
        for pass_kind, t, w, side in events:
            if pass_kind != source:
                continue
            region = r_in if side == "in" else r_out
            busy.setdefault(t, []).append(bank_of(plan, w, region))
        for banks in busy.values():
            if len(banks) != len(set(banks)):
                found += 1
    return found


def search_bank_plan(m):
    """First (plan, ring, y_pad, fi_pad) without conflicts, or None."""
    import itertools
    plans = list(itertools.product(range(3), range(3), range(1, 49), range(3)))
    for ring in (1, 3, 5, 7, 9):
        for y_pad in range(4):
            for fi_pad in range(4):
                events = accesses(m, ring, y_pad, fi_pad)
                for plan in plans:
                    if conflicts(m, plan, events) == 0:
                        return plan, ring, y_pad, fi_pad
    return None


def yfinal_conflicts(m, llr_plan, delay):
    """Cycles of pass YFINAL in which an LLR write meets a read on one RAM."""
    plan, ring, y_pad, fi_pad = bank_plan(m)
    g1 = nr_sizes.geometry(m)[0]
    r_in, r_out = regions(m, "Y")
    reads = {}
    for _, t, w, side in accesses(m, ring, y_pad, fi_pad):
        if _ == "Y" and side == "in":
            reads[t] = bank_of(plan, w, r_in)
    offset = READ_LATENCY + pair_latency(g1) + MM_LATENCY + delay
    quads = m // 4 // g1
    found = 0
    for quad in range(quads):
        for j in range(g1):
            t = 2 * g1 * quad + g1 + j + offset
            if reads.get(t) == bank_of(llr_plan, j * quads + quad, r_out):
                found += 1
    return found


def search_llr_plan(m):
    """Bank coefficients of the LLR set and the LLR write delay of pass YFINAL."""
    import itertools
    g1 = nr_sizes.geometry(m)[0]
    for delay in range(min(g1, 8)):
        for k1, k2, s in itertools.product(range(3), range(3), range(1, 49)):
            if yfinal_conflicts(m, (k1, k2, s, 0), delay) == 0:
                return (k1, k2, s, 0), delay
    return None


def yfinal_gap(m):
    """Idle cycles after each half of pass YFINAL that put every LLR write
    into a cycle without a read: the smallest half period P >= 2*G1 with the
    write delay modulo P inside [G1, P - G1]."""
    g1 = nr_sizes.geometry(m)[0]
    delay = READ_LATENCY + pair_latency(g1) + MM_LATENCY
    period = 2 * g1
    while not g1 <= delay % period <= period - g1:
        period += 1
    return period - g1


def yfinal_plan(m):
    """(LLR bank coefficients, LLR write delay, gap) of pass YFINAL."""
    found = search_llr_plan(m)
    if found is not None:
        return found[0], found[1], 0
    plan = bank_plan(m)[0]
    return (plan[0], plan[1], plan[2], 0), 0, yfinal_gap(m)
