import numpy as np

import combiner
import ep
import nr_sizes
import xform

ANTENNAS = 4
BITS_PER_SYMBOL = 8
SYMBOLS_PER_BEAT = 4
PRIOR_LIMIT = 7                 # decoder stand-in output range is -7..7
FFT_SIZE = 4096                 # carrier sampling grid for the channel taps


# NUMBER HELPERS

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def q15(value):
    return saturate(int(np.floor(value * 32768.0 + 0.5)), 16)


# TRANSMITTER

def label(bits):
    return (int(bits[0]) << 3) | (int(bits[1]) << 2) | (int(bits[2]) << 1) | int(bits[3])


def transmit(m, rng):
    bits = rng.integers(0, 2, size=(m, BITS_PER_SYMBOL))
    symbols = []
    for n in range(m):
        i_point = ep.pam_point(label(bits[n, 0:4]))
        q_point = ep.pam_point(label(bits[n, 4:8]))
        symbols.append((i_point * ep.UNIT, q_point * ep.UNIT))
    return bits, symbols


# CHANNEL

def channel_response(m, rng, taps, delay_spread, gain):
    delays = np.sort(rng.integers(0, max(1, 4 * delay_spread), size=taps))
    powers = np.exp(-delays / max(1.0, float(delay_spread)))
    powers = powers / powers.sum()
    tones = np.arange(m)
    response = np.zeros((ANTENNAS, m), dtype=complex)
    for a in range(ANTENNAS):
        weights = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) * np.sqrt(powers / 2)
        for weight, delay in zip(weights, delays):
            response[a] += weight * np.exp(-2j * np.pi * tones * delay / FFT_SIZE)
    return gain * response


def receive(tones, response, snr_db, tone_scale, rng):
    sent = np.array([complex(i, q) for i, q in tones]) * tone_scale
    clean = response * sent[np.newaxis, :]
    signal_power = np.mean(np.abs(clean) ** 2)
    noise_power = signal_power / (10.0 ** (snr_db / 10.0))
    noise = (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape)) * np.sqrt(noise_power / 2)
    return clean + noise, noise_power


def quantize(values):
    return [[(q15(v.real), q15(v.imag)) for v in row] for row in values]


# Tones that take the combiner past 16 bits. Over all inputs the real and
# imaginary sums lie in [-2**33 + 2**18, 2**33] and [-2**33 + 2**17,
# 2**33 - 2**17], so after rounding z_i and z_q reach +32768 (saturated to
# 32767) but never -32769. A case lists tones for each part:
#   "saturating_tones": {"z_i": [...], "z_q": [...]}
# z_i: h = y = (-32768, -32768) on every antenna, a real sum of 2**33 and an
#      imaginary sum of 0.
# z_q: h = (-32768, -32768) and y = (32767, -32768) on every antenna, an
#      imaginary sum of 2**33 - 2**17 and a real sum of 2**17.
SATURATING_WORDS = {
    "z_i": ((-32768, -32768), (-32768, -32768)),
    "z_q": ((-32768, -32768), (32767, -32768)),
}


def force_saturating_tones(estimates, samples, tones):
    for part, ks in tones.items():
        h, y = SATURATING_WORDS[part]
        for k in ks:
            for a in range(ANTENNAS):
                estimates[a][k] = h
                samples[a][k] = y


# BEATS

def pack_antennas(samples):
    word = 0
    for a, (i_part, q_part) in enumerate(samples):
        word |= to_unsigned(i_part, 16) << (32 * a)
        word |= to_unsigned(q_part, 16) << (32 * a + 16)
    return word


def tone_beats(estimates, samples):
    m = len(estimates[0])
    beats = []
    for k in range(m):
        h = [estimates[a][k] for a in range(ANTENNAS)]
        y = [samples[a][k] for a in range(ANTENNAS)]
        beats.append((1, 0, pack_antennas(h)))
        beats.append((0, int(k == m - 1), pack_antennas(y)))
    return beats


def pack_symbol(llrs):
    word = 0
    for j, value in enumerate(llrs):
        word |= to_unsigned(value, 4) << (4 * j)
    return word


def symbol_beats(llr_set, tuser):
    beats = []
    count = len(llr_set) // SYMBOLS_PER_BEAT
    for b in range(count):
        word = 0
        for s in range(SYMBOLS_PER_BEAT):
            word |= pack_symbol(llr_set[SYMBOLS_PER_BEAT * b + s]) << (32 * s)
        beats.append((tuser, int(b == count - 1), word))
    return beats


def descriptor(alloc):
    word = alloc["carrier"] & 0x3
    word |= (alloc["m"] & 0x7FF) << 2
    word |= (alloc["tag"] & 0xFF) << 13
    word |= ((alloc["inner"] - 1) & 0x7) << 21
    word |= ((alloc["outer"] - 1) & 0x7) << 24
    word |= (alloc.get("noise_var", 0) & 0xFFFF) << 32
    return word


# DECODER STAND-IN

def decoder(extrinsic, bits, reliability):
    priors = []
    for n, llrs in enumerate(extrinsic):
        row = []
        for j, value in enumerate(llrs):
            push = reliability if bits[n][j] == 0 else -reliability
            row.append(max(-PRIOR_LIMIT, min(PRIOR_LIMIT, value + push)))
        priors.append(row)
    return priors


# EP LOOP

# Pass order of one slot. Outer iteration 0 starts from the loaded state with
# zero priors. Every later one starts with pass Y repeated on the last pass-I
# output and the new priors. Each outer iteration may have its own damping,
# because a slot samples DAMPING when each of its passes Y starts.
def equalize(observations, m, noise_var, inner, outer, damping, decoder_step):
    cavity = [(0, 0, ep.V0)] * m
    avg_var = ep.V0
    priors = [[0] * BITS_PER_SYMBOL for _ in range(m)]
    samples = None
    consts = None
    llr_sets = []
    prior_sets = []
    for o in range(outer):
        beta = damping[o]
        if o > 0:
            cavity, sum_var, _ = ep.pass_y(samples, cavity, priors, consts, beta, False)
            avg_var = ep.average_variance(sum_var, m)
        for i in range(inner):
            samples, sum_term = ep.pass_x(cavity, avg_var, observations, noise_var, m,
                                          xform.forward, xform.inverse)
            consts = ep.scalars(sum_term, avg_var, m)
            final = i == inner - 1
            new_cavity, sum_var, llrs = ep.pass_y(samples, cavity, priors, consts, beta, final)
            if final:
                llr_sets.append(llrs)
            else:
                cavity = new_cavity
                avg_var = ep.average_variance(sum_var, m)
        if o < outer - 1:
            priors = decoder_step(llr_sets[-1])
            prior_sets.append(priors)
    return llr_sets, prior_sets


# ALLOCATION

def damping_schedule(alloc, case):
    value = alloc.get("damping", case.get("damping", ep.DAMPING_RESET))
    if isinstance(value, list):
        return value + [value[-1]] * (alloc["outer"] - len(value))
    return [value] * alloc["outer"]


def run_allocation(alloc, case):
    m = alloc["m"]
    rng = np.random.default_rng(alloc["seed"])
    channel = dict(case["channel"], **alloc.get("channel", {}))
    snr_db = alloc.get("snr_db", case["snr_db"])
    reliability = alloc.get("reliability", case["reliability"])

    bits, symbols = transmit(m, rng)
    tones = xform.forward(symbols, m)
    response = channel_response(m, rng, channel["taps"], channel["delay_spread"], channel["gain"])
    received, noise_power = receive(tones, response, snr_db, combiner.TONE_SCALE, rng)
    estimates = quantize(response)
    samples = quantize(received)
    force_saturating_tones(estimates, samples, alloc.get("saturating_tones", {}))

    observations = []
    for k in range(m):
        h = [estimates[a][k] for a in range(ANTENNAS)]
        y = [samples[a][k] for a in range(ANTENNAS)]
        observations.append(combiner.combine(h, y))
    noise_var = combiner.noise_variance(noise_power)
    alloc = dict(alloc, noise_var=noise_var)

    llr_sets, prior_sets = equalize(observations, m, noise_var, alloc["inner"], alloc["outer"],
                                    damping_schedule(alloc, case),
                                    lambda extrinsic: decoder(extrinsic, bits, reliability))

    return {
        "descriptor": descriptor(alloc),
        "tones": tone_beats(estimates, samples),
        "llr": [beat for o, llrs in enumerate(llr_sets)
                for beat in symbol_beats(llrs, llr_tuser(alloc["tag"], o == alloc["outer"] - 1))],
        "prior": [beat for priors in prior_sets for beat in symbol_beats(priors, alloc["tag"])],
    }


def llr_tuser(tag, final):
    return (tag & 0xFF) | (int(final) << 8)


def refused_allocation(alloc):
    return {"descriptor": descriptor(alloc), "tones": [], "llr": [], "prior": []}


def run_case(case):
    results = []
    for alloc in case["allocations"]:
        if nr_sizes.is_nr_size(alloc["m"]):
            results.append(run_allocation(alloc, case))
        else:
            results.append(refused_allocation(alloc))
    return results
