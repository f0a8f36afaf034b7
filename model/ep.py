# FORMATS
UNIT = 256                  # one constellation unit in means and samples
V0 = 170 * UNIT             # prior variance of a 256-QAM symbol after load
DAMPING_RESET = 0x6000      # 0.75 in Q1.15
DAMPING_ONE = 0x8000

# SCALAR CONSTANTS
K_C = 756388                # 16 * 32768 * log2(e), gain of the metric curvature
VBAR_MIN = 8
NU_MIN = 4
GAIN_MAX = 2 ** 14 - 1      # extrinsic gain vbar / (vbar - nu) below 64, Q6.8
S2_FLOOR = 1                # posterior variance floor
V_FLOOR = 1                 # cavity variance floor
RATIO_CLAMP = 192           # s2 / ve of 3/4 at 2**8, where the update is clamped

# Reciprocal of a mantissa 128 + i at the middle of its interval, 10 bits
RECIPROCAL = [round(2 ** 17 / (128 + i + 0.5)) for i in range(128)]

# SOLVE LIMITS
WEIGHT_BITS = 16            # vbar / (g vbar + sigma2) in Q8.8, up to 1/g for g of 1/256
ZEROS_MAX = 26              # leading zeros of the denominator, held below 2**6


def rshift_round(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_zeros(value, bits):
    return bits - value.bit_length()


def table_reciprocal(value, bits, zeros_max):
    """Index and left shift for the reciprocal table of a value below 2**bits.

    1 / value is about RECIPROCAL[index] * 2**(shift - bits - 9) while its
    leading zeros are at most zeros_max, where the shift is held."""
    shift = min(zeros_max, leading_zeros(value, bits))
    index = ((value << shift) >> (bits - 8)) & 127
    return RECIPROCAL[index], shift


# SOLVE

def solve_tone(tone, obs, avg_var, noise_var):
    """One tone of pass X. Returns ((I, Q) solved tone, variance term)."""
    mean_i, mean_q = tone
    z_i, z_q, gain = obs

    # vbar is taken with 10 significant bits
    vbar_shift = max(0, avg_var.bit_length() - 10)
    vbar_mantissa = avg_var >> vbar_shift
    denominator = ((gain * vbar_mantissa) << vbar_shift) + 256 * noise_var + 1
    error_i = saturate(z_i - rshift_round(gain * mean_i, 12), 16)
    error_q = saturate(z_q - rshift_round(gain * mean_q, 12), 16)

    # A denominator below 2**6 has no noise part, and with vbar at 8 or more
    # the weight saturates even at the held shift.
    recip, shift = table_reciprocal(denominator, 33, ZEROS_MAX)
    weight = saturate_unsigned(rshift_round(vbar_mantissa * recip, 22 - shift - vbar_shift), WEIGHT_BITS)
    term = saturate_unsigned(rshift_round(noise_var * recip, 18 - shift), 16)

    out_i = saturate(mean_i + rshift_round(weight * error_i, 8), 16)
    out_q = saturate(mean_q + rshift_round(weight * error_q, 8), 16)
    return (out_i, out_q), term


# SCALARS

def divide_round(numerator, denominator, bits):
    return saturate_unsigned((numerator + denominator // 2) // denominator, bits)


def average_variance(sum_var, size_m):
    return max(VBAR_MIN, divide_round(sum_var, size_m, 16))


def scalars(sum_term, avg_var, size_m):
    """Constants of pass Y from the sum of solve terms and the average variance."""
    vbar = max(VBAR_MIN, avg_var)
    mean_term = divide_round(sum_term, size_m, 16)
    nu = rshift_round(vbar * mean_term, 16)
    nu = min(max(nu, NU_MIN), vbar - 1)

    recip_nu = divide_round(2 ** 30, nu, 29)
    recip_vbar = divide_round(2 ** 30, vbar, 29)
    inv_ve = max(256, rshift_round(recip_nu - recip_vbar, 6))
    return {
        "gain": min(GAIN_MAX, divide_round(256 * vbar, vbar - nu, 25)),
        "curve": max(0, rshift_round(divide_round(K_C, nu, 20) - divide_round(K_C, vbar, 20), 4)),
        "inv_ve": inv_ve,
        "nu": nu,
    }


# MOMENT MATCHING

PAM_LEVELS = list(range(1, 16, 2))


def pam_point(label):
    c0, c1, c2, c3 = ((label >> (3 - j)) & 1 for j in range(4))
    return (1 - 2 * c0) * (8 - (1 - 2 * c1) * (4 - (1 - 2 * c2) * (2 - (1 - 2 * c3))))


POINT_LABEL = {pam_point(label): label for label in range(16)}

# Distances are kept in 1/8 of a bit and saturate at 63 (7.9 bits), where
# the weight table ends.
DISTANCE_MAX = 63
EXP_TABLE = [round(255 * 2 ** (-d / 8)) for d in range(DISTANCE_MAX + 1)]
WINDOW = 4


def extrinsic_mean(x, mu, consts):
    """t = mu + gain * (x - mu), at 64 a unit."""
    return saturate(rshift_round(256 * mu + consts["gain"] * (x - mu), 10), 12)


def window(t):
    """First point index of the four points nearest t, and t from the first point at 1/64 unit."""
    clamped = max(-1024, min(1023, t))
    start = max(0, min(12, ((clamped + 960) >> 7) - 1))
    offset = clamped - 64 * (2 * start - 15)
    return start, offset


def dimension(x, mu, llrs, consts):
    """One PAM dimension over its window. Returns the moments, t and what the LLRs need."""
    t = extrinsic_mean(x, mu, consts)
    start, offset = window(t)
    curve = consts["curve"]

    # Metrics in 1/32 of a bit
    metric = []
    for j in range(WINDOW):
        label = POINT_LABEL[2 * (start + j) - 15]
        prior = -sum(llrs[b] for b in range(4) if (label >> (3 - b)) & 1)
        metric.append(((j * curve * offset) >> 6) - j * j * curve + 32 * prior)
    top = max(metric)
    distance = [min(DISTANCE_MAX, (top - m) >> 2) for m in metric]
    weight = [EXP_TABLE[d] for d in distance]

    # Moments about the most likely point, so that a narrow variance keeps
    # its precision.
    center = distance.index(0)
    total = sum(weight)
    first = sum((j - center) * w for j, w in enumerate(weight))
    second = sum((j - center) ** 2 * w for j, w in enumerate(weight))

    shift = 0 if total >= 512 else 1
    recip = RECIPROCAL[((total << shift) >> 2) & 127]
    mean_offset = rshift_round(first * recip, 9 - shift)
    moment = rshift_round(second * recip, 9 - shift)
    variance = max(0, moment - rshift_round(mean_offset * mean_offset, 10))
    mean = (2 * (start + center) - 15) * 4096 + 8 * mean_offset
    return mean, variance, t, (start, distance)


def extrinsic_llrs(window_distance, llrs):
    start, distance = window_distance
    out = []
    for b in range(4):
        near = []
        for value in (0, 1):
            found = [d for j, d in enumerate(distance)
                     if ((POINT_LABEL[2 * (start + j) - 15] >> (3 - b)) & 1) == value]
            near.append(min(found) if found else None)
        if near[1] is None:
            out.append(7)
        elif near[0] is None:
            out.append(-7)
        else:
            value = rshift_round(near[1] - near[0] - 8 * llrs[b], 3)
            out.append(max(-7, min(7, value)))
    return out


def mm_symbol(sample, cavity, priors, consts, final):
    """Moment matching of one symbol.

    sample and cavity means are (I, Q); cavity is (mean I, mean Q, variance);
    priors are the eight 4-bit LLRs. Returns a dict of the cavity inputs and,
    in a final pass, the extrinsic LLRs."""
    mu_i, mu_q, _ = cavity
    i_mean, i_var, i_t, i_window = dimension(sample[0], mu_i, priors[0:4], consts)
    q_mean, q_var, q_t, q_window = dimension(sample[1], mu_q, priors[4:8], consts)
    post_var = saturate_unsigned(max(S2_FLOOR, i_var + q_var), 16)
    result = {
        "mean": (i_mean, q_mean),
        "post_var": post_var,
        "t": (i_t, q_t),
        "old": cavity,
    }
    if final:
        result["llr"] = extrinsic_llrs(i_window, priors[0:4]) + extrinsic_llrs(q_window, priors[4:8])
    else:
        result["llr"] = [0] * 8
    return result


# CAVITY

# Reciprocal of 1 - rho at 512 for rho in [i/256, (i+1)/256), taken at the middle
GAP_RECIPROCAL = [round(512 / (1 - (i + 0.5) / 256)) for i in range(192)]


def damping_weight(damping):
    return 64 if damping >= DAMPING_ONE else damping >> 9


def cavity_symbol(mm_out, inv_ve, damping):
    """Damped cavity update. Returns ((mean I, mean Q, variance), variance term)."""
    beta = damping_weight(damping)
    mu_i, mu_q, var_old = mm_out["old"]
    post_var = mm_out["post_var"]

    # A ratio s2 / ve near 1 would put a far mean with a huge variance into
    # the cavity, which the average-variance solve does not survive. The
    # update is clamped from 3/4 on.
    ratio = (post_var * inv_ve) >> 16
    clamp = ratio >= RATIO_CLAMP
    if not clamp:
        # 1 / (1 - ratio) from the table, and the mean as t + (m - t) / (1 - ratio)
        recip = GAP_RECIPROCAL[ratio]
        var_new = saturate_unsigned(rshift_round(post_var * recip, 9), 16)
        means_new = []
        for mean, t in zip(mm_out["mean"], mm_out["t"]):
            gap = saturate(rshift_round(mean, 2) - 16 * t, 17)
            means_new.append(saturate(4 * t + rshift_round(gap * recip, 11), 16))
        clamp = var_new < V_FLOOR
    if clamp:
        var_new = V_FLOOR
        means_new = [saturate(rshift_round(mean, 4), 16) for mean in mm_out["mean"]]

    out_i = mu_i + rshift_round(beta * (means_new[0] - mu_i), 6)
    out_q = mu_q + rshift_round(beta * (means_new[1] - mu_q), 6)
    out_var = var_old + rshift_round(beta * (var_new - var_old), 6)
    return (out_i, out_q, out_var), out_var


# ONE INNER ITERATION

def pass_x(mu, avg_var, obs, sigma2, m, forward, inverse):
    tones = forward([(i, q) for i, q, _ in mu], m)
    solved = []
    sum_term = 0
    for k in range(m):
        value, term = solve_tone(tones[k], obs[k], avg_var, sigma2)
        solved.append(value)
        sum_term += term
    return inverse(solved, m), sum_term


def pass_y(samples, mu, priors, consts, beta, final):
    new_mu = []
    llrs = []
    sum_var = 0
    for n, sample in enumerate(samples):
        out = mm_symbol(sample, mu[n], priors[n], consts, final)
        llrs.append(out["llr"])
        if not final:
            word, term = cavity_symbol(out, consts["inv_ve"], beta)
            new_mu.append(word)
            sum_var += term
    return new_mu, sum_var, llrs


def inner_iteration(mu, v, obs, priors, sigma2, beta, m, forward, inverse, final, avg_var=None):
    """Pass X and pass Y (or YFINAL) of one slot.

    mu is a list of (I, Q) means, v the variances, obs (z I, z Q, g) per tone.
    avg_var is the average prior variance for pass X (mean of v if None).
    Returns (new mu, new v, next average variance, LLRs)."""
    if avg_var is None:
        avg_var = average_variance(sum(v), m)
    cavity = [(i, q, var) for (i, q), var in zip(mu, v)]
    samples, sum_term = pass_x(cavity, avg_var, obs, sigma2, m, forward, inverse)
    consts = scalars(sum_term, avg_var, m)
    new_cavity, sum_var, llrs = pass_y(samples, cavity, priors, consts, beta, final)
    if final:
        return mu, v, avg_var, llrs
    new_mu = [(i, q) for i, q, _ in new_cavity]
    new_v = [var for _, _, var in new_cavity]
    return new_mu, new_v, average_variance(sum_var, m), llrs


def equalize(obs, m, sigma2, inner, outer, beta, priors_for, forward=None, inverse=None):
    """Every outer iteration of one allocation. Returns the LLR sets."""
    if forward is None:
        import xform
        forward, inverse = xform.forward, xform.inverse
    cavity = [(0, 0, V0)] * m
    avg_var = V0
    priors = [[0] * 8 for _ in range(m)]
    llr_sets = []
    samples = None
    consts = None
    for o in range(outer):
        if o > 0:
            cavity, sum_var, _ = pass_y(samples, cavity, priors, consts, beta, False)
            avg_var = average_variance(sum_var, m)
        for i in range(inner):
            samples, sum_term = pass_x(cavity, avg_var, obs, sigma2, m, forward, inverse)
            consts = scalars(sum_term, avg_var, m)
            final = i == inner - 1
            cavity_next, sum_var, llrs = pass_y(samples, cavity, priors, consts, beta, final)
            if final:
                llr_sets.append(llrs)
            else:
                cavity = cavity_next
                avg_var = average_variance(sum_var, m)
        if o < outer - 1:
            priors = priors_for(o, llr_sets[-1])
    return llr_sets

