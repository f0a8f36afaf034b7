"""Bit-accurate model of the top-level tone combiner."""

ANTENNAS = 4
SHIFT = 18                       # products are Q2.30 times 2**11 per unit, z wants 256 per unit
HALF = 1 << (SHIFT - 1)

# Real sample value of one transform-sample step (256 steps per constellation
# unit), so that one unit at unit channel gain is 2048 in Q1.15.
TONE_SCALE = 2.0 ** -12


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def round_shift(value):
    return (value + HALF) >> SHIFT


def combine(h, y):
    """Return (z_i, z_q, g) for one tone from four (I, Q) estimates and samples."""
    real = 0
    imag = 0
    gain = 0
    for a in range(ANTENNAS):
        h_i, h_q = h[a]
        y_i, y_q = y[a]
        real += h_i * y_i + h_q * y_q
        imag += h_i * y_q - h_q * y_i
        gain += h_i * h_i + h_q * h_q
    z_i = saturate(round_shift(real), 16)
    z_q = saturate(round_shift(imag), 16)
    g = saturate_unsigned(round_shift(gain), 16)
    return z_i, z_q, g


def noise_variance(noise_power):
    """Descriptor noise field for a per-antenna noise power of y in Q1.15 full scale."""
    return saturate_unsigned(int(noise_power * (1 << 20) + 0.5), 16)


def observation_word(z_i, z_q, g):
    """The 64-bit observation word as the engine receives it."""
    return (z_i & 0xFFFF) | ((z_q & 0xFFFF) << 16) | ((g & 0xFFFF) << 32)
