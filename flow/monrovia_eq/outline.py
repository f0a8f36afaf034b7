import argparse
import json
import math
import re
from pathlib import Path

SITE = 0.054
ROW = 0.270

EDGE_STRIP = 15.0         # west and east standard-cell strips
CHANNEL_MAX = 10.0        # between the north and south engines
SPINE_STRIP = 14.0        # strips A and C, the shortest row that still gets taps
PRIOR_WIDTH = 20.330      # fakeram7_2048x39
PRIOR_HEIGHT = 166.600
PRIOR_COLUMNS = 4


def block_size(lef, name):
    text = Path(lef).read_text()
    macro = re.search(rf"MACRO\s+{name}\b(.*?)END\s+{name}\b", text, re.S)
    if not macro:
        raise SystemExit(f"outline: {lef} has no macro {name}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1]).groups()
    return float(width), float(height)


def derive(engine_width, engine_height):
    # The height is two engines and the widest channel that keeps whole rows.
    rows = math.floor((2 * engine_height + CHANNEL_MAX) / ROW + 1e-9)
    height = rows * ROW
    channel = height - 2 * engine_height

    # The outline is 2:1, so the width follows, and strip B takes what the spine has left.
    width = 2 * height
    spine = width - 2 * EDGE_STRIP - 2 * engine_width
    strip_b = spine - 2 * SPINE_STRIP - PRIOR_COLUMNS * PRIOR_WIDTH

    stacked = 2 * PRIOR_HEIGHT + channel
    problems = []
    if channel < 5.0:
        problems.append(f"channel of {channel:.2f} um leaves no room for the west and east buses")
    if strip_b < SPINE_STRIP:
        problems.append(f"strip B of {strip_b:.2f} um is under {SPINE_STRIP} um")
    if stacked > height:
        problems.append(f"two stacked prior buffers and the channel need {stacked:.2f} um")

    return {
        "engine_width_um": engine_width,
        "engine_height_um": engine_height,
        "die_width_um": round(width, 3),
        "die_height_um": round(height, 3),
        "rows": rows,
        "channel_um": round(channel, 3),
        "edge_strip_um": EDGE_STRIP,
        "spine_um": round(spine, 3),
        "strip_a_um": SPINE_STRIP,
        "strip_b_um": round(strip_b, 3),
        "strip_c_um": SPINE_STRIP,
        "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description="Top outline from the engine abstract, the spine and the edge strips.")
    parser.add_argument("--lef", required=True, help="abstract of the hardened engine")
    parser.add_argument("--out", required=True, help="prefix of the .mk and .json written")
    args = parser.parse_args()

    outline = derive(*block_size(args.lef, "eq_engine"))
    width, height = outline["die_width_um"], outline["die_height_um"]
    Path(f"{args.out}.mk").write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
    Path(f"{args.out}.json").write_text(json.dumps(outline, indent=2) + "\n")

    print(f"outline: engine {outline['engine_width_um']:.3f} x {outline['engine_height_um']:.3f} um, "
          f"die {width:.3f} x {height:.3f} um, channel {outline['channel_um']:.3f} um, "
          f"spine {outline['spine_um']:.3f} um with strip B {outline['strip_b_um']:.3f} um")
    for problem in outline["problems"]:
        print(f"outline: {problem}")
    if outline["problems"]:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
