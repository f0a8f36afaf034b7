import numpy as np

import combiner
import ep
import system

ANTENNAS = system.ANTENNAS
FULL_SCALE = 32768.0
SAMPLE_SCALE = 2048.0 / FULL_SCALE       # y = h * x * 2048 / 32768, x in constellation units
SYMBOL_ENERGY = 170.0                    # mean |x|**2 of 256-QAM, constellation units


# TRANSMITTER

def transmit(m, rng):
    bits = rng.integers(0, 2, size=(m, system.BITS_PER_SYMBOL))
    points = np.array([complex(ep.pam_point(system.label(bits[n, 0:4])),
                               ep.pam_point(system.label(bits[n, 4:8]))) for n in range(m)])
    return bits, np.fft.fft(points) / np.sqrt(m)


# CHANNEL

# Each antenna gets its own tap count and draw, and is then scaled to the
# exact rms gain, so that every antenna sees the same signal power.
def channel_response(m, rng, max_taps, delay_spread, gain):
    tones = np.arange(m)
    response = np.zeros((ANTENNAS, m), dtype=complex)
    for a in range(ANTENNAS):
        taps = int(rng.integers(1, max_taps + 1))
        delays = np.sort(rng.integers(0, 4 * delay_spread, size=taps))
        powers = np.exp(-delays / float(delay_spread))
        powers = powers / powers.sum()
        weights = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) * np.sqrt(powers / 2)
        for weight, delay in zip(weights, delays):
            response[a] += weight * np.exp(-2j * np.pi * tones * delay / system.FFT_SIZE)
        response[a] *= gain / np.sqrt(np.mean(np.abs(response[a]) ** 2))
    return response


def quantize(values):
    codes = [[(system.q15(v.real), system.q15(v.imag)) for v in row] for row in values]
    peak = max(max(abs(i), abs(q)) for row in codes for i, q in row)
    if peak >= 32767:
        raise ValueError(f"a quantized value reaches full scale ({peak})")
    return codes


def as_complex(codes):
    return np.array([[complex(i, q) for i, q in row] for row in codes]) / FULL_SCALE


# FLOATING-POINT REFERENCE

# Per-tone LMMSE on the quantized estimates and samples, then the inverse
# transform. The estimate is divided by the mean tone bias, which is the usual
# unbiased form for DFT-spread data, and each dimension is sliced to the
# nearest PAM point.
def lmmse_bits(estimates, samples, noise_power):
    h = as_complex(estimates) * SAMPLE_SCALE
    y = as_complex(samples)
    gain = np.sum(np.abs(h) ** 2, axis=0)
    tones = SYMBOL_ENERGY * np.sum(np.conj(h) * y, axis=0) / (SYMBOL_ENERGY * gain + noise_power)
    bias = np.mean(SYMBOL_ENERGY * gain / (SYMBOL_ENERGY * gain + noise_power))
    symbols = np.fft.ifft(tones) * np.sqrt(len(tones)) / bias
    decided = []
    for value in symbols:
        row = []
        for part in (value.real, value.imag):
            point = int(np.clip(2 * np.floor(part / 2) + 1, -15, 15))
            label = ep.POINT_LABEL[point]
            row.extend((label >> (3 - j)) & 1 for j in range(4))
        decided.append(row)
    return np.array(decided)


# ALLOCATION

def run_allocation(alloc, case):
    m = alloc["m"]
    rng = np.random.default_rng(alloc["seed"])
    channel = case["channel"]

    bits, tones = transmit(m, rng)
    response = channel_response(m, rng, channel["taps"], channel["delay_spread"], channel["gain"])
    clean = response * tones[np.newaxis, :] * SAMPLE_SCALE
    noise_power = np.mean(np.abs(clean) ** 2) / 10.0 ** (case["snr_db"] / 10.0)
    noise = (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape)) * np.sqrt(noise_power / 2)
    estimates = quantize(response)
    samples = quantize(clean + noise)

    errors = int(np.sum(lmmse_bits(estimates, samples, noise_power) != bits))
    if errors:
        raise ValueError(f"tag {alloc['tag']}: the floating-point LMMSE makes {errors} bit errors")

    observations = []
    for k in range(m):
        observations.append(combiner.combine([estimates[a][k] for a in range(ANTENNAS)],
                                             [samples[a][k] for a in range(ANTENNAS)]))
    noise_var = combiner.noise_variance(noise_power)
    alloc = dict(alloc, noise_var=noise_var)
    llr_sets, prior_sets = system.equalize(observations, m, noise_var, alloc["inner"], alloc["outer"],
                                           system.damping_schedule(alloc, case),
                                           lambda extrinsic: system.decoder(extrinsic, bits, case["reliability"]))

    return {
        "descriptor": system.descriptor(alloc),
        "tones": system.tone_beats(estimates, samples),
        "llr": [beat for o, llrs in enumerate(llr_sets)
                for beat in system.symbol_beats(llrs, system.llr_tuser(alloc["tag"], o == alloc["outer"] - 1))],
        "prior": [beat for priors in prior_sets for beat in system.symbol_beats(priors, alloc["tag"])],
        "bits": [beat for _ in llr_sets for beat in system.symbol_beats(bits.tolist(), 0)],
    }
