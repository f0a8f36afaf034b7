"""Extended Hamming (39,32) code of the prior words."""

DATA_BITS = 32
CHECK_BITS = 7

# Hamming positions 1 to 38 that are not powers of two, in order, one per data bit.
DATA_POSITIONS = [p for p in range(3, 39) if p & (p - 1) != 0]
assert len(DATA_POSITIONS) == DATA_BITS


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for j in range(6):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if (position >> j) & 1:
                bit ^= (data >> i) & 1
        checks |= bit << j
    overall = parity(data) ^ parity(checks)
    return checks | (overall << 6)


def encode(data):
    """39-bit word: data in bits 31:0, check bits 6:0 in bits 38:32."""
    data &= (1 << DATA_BITS) - 1
    return data | (check_bits(data) << DATA_BITS)


def decode(word):
    """Return (data, corrected, erased); an erased word reads as zero."""
    data = word & ((1 << DATA_BITS) - 1)
    stored = (word >> DATA_BITS) & 0x3F
    syndrome = (check_bits(data) & 0x3F) ^ stored
    odd = parity(word)
    if syndrome == 0 and not odd:
        return data, False, False
    if not odd:
        return 0, False, True
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, True, False
    if syndrome in DATA_POSITIONS:
        return data ^ (1 << DATA_POSITIONS.index(syndrome)), True, False
    return 0, False, True


if __name__ == "__main__":
    import random

    rng = random.Random(1)
    for _ in range(2000):
        value = rng.getrandbits(32)
        word = encode(value)
        assert decode(word) == (value, False, False)
        first = rng.randrange(39)
        assert decode(word ^ (1 << first)) == (value, True, False)
        second = rng.choice([b for b in range(39) if b != first])
        assert decode(word ^ (1 << first) ^ (1 << second)) == (0, False, True)
    print("secded model self-check passed")
