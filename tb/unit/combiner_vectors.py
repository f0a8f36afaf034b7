"""Write tone pairs and the expected observation words for the combiner testbench."""
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import combiner  # noqa: E402

EXTREMES = [-32768, -32767, -1, 0, 1, 32767]


def pack(samples):
    word = 0
    for a, (i_part, q_part) in enumerate(samples):
        word |= (i_part & 0xFFFF) << (32 * a)
        word |= (q_part & 0xFFFF) << (32 * a + 16)
    return word


def random_pair(rng):
    h = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    y = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    return h, y


def realistic_pair(rng):
    # Moderate channel gains and 256-QAM points in the documented sample scale.
    h = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(4)]
    x = complex(rng.choice(range(-15, 16, 2)), rng.choice(range(-15, 16, 2)))
    y = []
    for h_i, h_q in h:
        value = complex(h_i, h_q) / 32768.0 * x * 2048.0
        y.append((int(round(value.real)) + rng.randint(-40, 40), int(round(value.imag)) + rng.randint(-40, 40)))
    return h, y


def main(path, count=400, seed=1):
    rng = random.Random(seed)
    lines = []
    for n in range(count):
        if n < 36:
            value = EXTREMES[n % len(EXTREMES)]
            other = EXTREMES[(n // len(EXTREMES)) % len(EXTREMES)]
            h = [(value, other)] * 4
            y = [(other, value)] * 4
        elif n % 2:
            h, y = random_pair(rng)
        else:
            h, y = realistic_pair(rng)
        expected = combiner.observation_word(*combiner.combine(h, y))
        lines.append(f"{pack(h):032x}{pack(y):032x}{expected:016x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
