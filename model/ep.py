# FORMATS
UNIT = 256                  # one constellation unit in means and samples
V0 = 170 * UNIT             # prior variance of a 256-QAM symbol after load
DAMPING_RESET = 0x6000      # 0.75 in Q1.15
DAMPING_ONE = 0x8000

# SCALAR CONSTANTS
K_A = 3025551               # 512 * log2(e) * 2**12, gain of the linear metric term
K_G = 94548                 # 65536 * log2(e), gain of the quadratic metric term
K_TV = 22713                # 2**20 / (32 * log2(e)), linear term back to t / ve
VBAR_MIN = 8
NU_MIN = 4
S2_FLOOR = 1                # posterior variance floor
V_FLOOR = 1                 # cavity variance floor

# RECIPROCAL SEED TABLE
SEED_INDEX_BITS = 7
SEED = [(2 ** 26 + m) // (2 * m) for m in (32768 + 256 * i + 128 for i in range(128))]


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


def newton(x16):
    """Seed and one Newton step for a mantissa in [2**15, 2**16).

    Returns y0 and the correction m17; y0 * m17 is about 2**41 / x16."""
    y0 = SEED[(x16 >> 8) & 127]
    t = x16 * y0
    m17 = (2 ** 17 - 1) - (t >> 9)
    return y0, m17


# SOLVE

def solve_tone(tone, obs, avg_var, noise_var):
    """One tone of pass X. Returns ((I, Q) solved tone, variance term)."""
    mean_i, mean_q = tone
    z_i, z_q, gain = obs

    denominator = gain * avg_var + 256 * noise_var + 1
    error_i = saturate(z_i - rshift_round(gain * mean_i, 12), 18)
    error_q = saturate(z_q - rshift_round(gain * mean_q, 12), 18)

    lz = leading_zeros(denominator, 33)
    x16 = ((denominator << lz) >> 17) & 0xFFFF
    y0, m17 = newton(x16)

    weight = saturate_unsigned(rshift_round(avg_var * y0 * m17, 32 - lz), 18)
    term = saturate_unsigned(rshift_round(noise_var * y0 * m17, 34 - lz), 16)

    out_i = saturate(mean_i + rshift_round(weight * error_i, 14), 16)
    out_q = saturate(mean_q + rshift_round(weight * error_q, 14), 16)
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
        "coef_x": divide_round(K_A, nu, 20),
        "coef_mu": divide_round(K_A, vbar, 20),
        "quad": saturate_unsigned(rshift_round(inv_ve * K_G, 24), 16),
        "inv_ve": inv_ve,
        "nu": nu,
    }


# MOMENT MATCHING

PAM_LEVELS = list(range(1, 16, 2))


def pam_point(label):
    c0, c1, c2, c3 = ((label >> (3 - j)) & 1 for j in range(4))
    return (1 - 2 * c0) * (8 - (1 - 2 * c1) * (4 - (1 - 2 * c2) * (2 - (1 - 2 * c3))))


POINT_LABEL = {pam_point(label): label for label in range(16)}

# Metrics are kept in 1/8 of a bit. A distance saturates at 63 (7.9 bits),
# where the weight table ends.
METRIC_SHIFT = 5
DISTANCE_MAX = 63
EXP_TABLE = [round(255 * 2 ** (-d / 8)) for d in range(DISTANCE_MAX + 1)]
RECIP_TABLE = [round(2 ** 20 / (256 + i + 0.5)) for i in range(256)]


def linear_term(x, mu, consts):
    full = x * consts["coef_x"] - mu * consts["coef_mu"]
    return full, saturate(rshift_round(full, 12), 22)


def dimension(x, mu, llrs, consts):
    """One PAM dimension. Returns moments and the distances for the LLRs."""
    full, linear = linear_term(x, mu, consts)
    tv = saturate(rshift_round((full >> 8) * K_TV, 12), 31)

    metric = {}
    for point, label in POINT_LABEL.items():
        k = abs(point)
        prior = 0
        for j in range(4):
            if (label >> (3 - j)) & 1:
                prior -= 256 * llrs[j]
        metric[point] = (point * linear - k * k * consts["quad"] + prior) >> METRIC_SHIFT
    top = max(metric.values())
    distance = {p: min(DISTANCE_MAX, top - v) for p, v in metric.items()}
    weight = {p: EXP_TABLE[d] for p, d in distance.items()}

    total = sum(weight.values())
    first = sum(p * w for p, w in weight.items())
    second = sum(p * p * w for p, w in weight.items())

    # Moments about the most likely point, so that a narrow variance keeps
    # its precision.
    center = min(p for p, d in distance.items() if d == 0)
    first_c = first - center * total
    second_c = second - 2 * center * first + center * center * total

    shift = 11 - (total.bit_length() - 1)
    recip = RECIP_TABLE[((total << shift) >> 3) - 256]
    offset = rshift_round(first_c * recip, 13 - shift)
    moment = rshift_round(second_c * recip, 7 - shift)
    mean = (center << 16) + (offset << 6)
    variance = moment - rshift_round(offset * offset, 4)
    return mean, variance, tv, distance


def extrinsic_llrs(distance, llrs):
    out = []
    for j in range(4):
        near = [min(d for p, d in distance.items() if ((POINT_LABEL[p] >> (3 - j)) & 1) == b)
                for b in (0, 1)]
        value = rshift_round(near[1] - near[0] - 8 * llrs[j], 3)
        out.append(max(-7, min(7, value)))
    return out


def mm_symbol(sample, cavity, priors, consts, final):
    """Moment matching of one symbol.

    sample and cavity means are (I, Q); cavity is (mean I, mean Q, variance);
    priors are the eight 4-bit LLRs. Returns a dict of the cavity inputs and,
    in a final pass, the extrinsic LLRs."""
    mu_i, mu_q, var_old = cavity
    i_mean, i_var, i_tv, i_dist = dimension(sample[0], mu_i, priors[0:4], consts)
    q_mean, q_var, q_tv, q_dist = dimension(sample[1], mu_q, priors[4:8], consts)
    post_var = saturate_unsigned(max(S2_FLOOR, rshift_round(i_var + q_var, 8)), 16)
    result = {
        "mean": (saturate(rshift_round(i_mean, 4), 18), saturate(rshift_round(q_mean, 4), 18)),
        "post_var": post_var,
        "tv": (i_tv, q_tv),
        "old": cavity,
    }
    if final:
        result["llr"] = extrinsic_llrs(i_dist, priors[0:4]) + extrinsic_llrs(q_dist, priors[4:8])
    else:
        result["llr"] = [0] * 8
    return result


# CAVITY

def cavity_symbol(mm_out, inv_ve, damping):
    """Damped cavity update. Returns ((mean I, mean Q, variance), variance term)."""
    beta = min(damping, DAMPING_ONE)
    mu_i, mu_q, var_old = mm_out["old"]
    post_var = mm_out["post_var"]

    lz = leading_zeros(post_var, 16)
    y0, m17 = newton((post_var << lz) & 0xFFFF)
    recip = rshift_round(y0 * m17, 17 - lz)
    precision = recip - inv_ve

    numerators = []
    for mean, tv in zip(mm_out["mean"], mm_out["tv"]):
        numerators.append(saturate(rshift_round(mean * recip, 12) - tv, 30))

    clamp = precision <= 0
    if not clamp:
        lzp = leading_zeros(precision, 26)
        y0p, m17p = newton(((precision << lzp) >> 10) & 0xFFFF)
        var_new = saturate_unsigned(rshift_round(y0p * m17p, 27 - lzp), 16)
        means_new = [saturate(rshift_round(((n * y0p) >> 10) * m17p, 33 - lzp), 16)
                     for n in numerators]
        clamp = var_new < V_FLOOR
    if clamp:
        var_new = V_FLOOR
        means_new = [saturate(rshift_round(mean, 4), 16) for mean in mm_out["mean"]]

    keep = DAMPING_ONE - beta
    out_i = saturate(rshift_round(beta * means_new[0] + keep * mu_i, 15), 16)
    out_q = saturate(rshift_round(beta * means_new[1] + keep * mu_q, 15), 16)
    out_var = saturate_unsigned(rshift_round(beta * var_new + keep * var_old, 15), 16)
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

