"""Write data words and their model code words for the SECDED testbench."""
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import secded  # noqa: E402


def main(path, count=256, seed=2):
    rng = random.Random(seed)
    values = [0, 0xFFFFFFFF, 0x80000000, 0x00000001] + [rng.getrandbits(32) for _ in range(count - 4)]
    lines = [f"{secded.encode(v):010x}" for v in values]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
