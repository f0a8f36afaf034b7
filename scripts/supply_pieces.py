"""Analysis copy of a hardened partition's abstract with its supply stripes in pieces.

The partition's supply pins are long stripes on its top layer. Inside the
partition its current reaches each stripe through the vias from the straps one
layer below, so the stripe is fed all along its length. The top's static drop
analysis joins an instance's supply pin to one node in the middle of each pin
shape, so a whole stripe's current enters the top's grid at that one point.

This script writes a copy of the abstract in which each supply stripe is cut
into pieces, one for each strap of the same net below it, cut half-way between
straps. Every piece then carries the current of one strap's crossing, at the
crossing. The metal is the same: the pieces abut and cover the stripe exactly.
The straps are read from the partition's final DEF.

Only this analysis copy is cut; the hand-off abstract keeps whole stripes.
"""

import argparse
import re
import sys

STRIPE = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def read_straps(def_path, nets, layer):
    """Centre x (um) of every vertical strap of each net on layer, from SPECIALNETS."""
    straps = {net: set() for net in nets}
    units = None
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            head = line.strip()
            if head.startswith("- "):
                name = head.split()[1]
                net = name if name in straps else None
            if net is None:
                continue
            match = STRIPE.match(line)
            if not match or match.group(1) != layer:
                continue
            x1, y1, x2, y2 = match.group(3, 4, 5, 6)
            if x2 == "*" or x2 == x1:
                straps[net].add(int(x1))
    if units is None:
        raise SystemExit(f"supply_pieces: no UNITS line in {def_path}")
    for name, found in straps.items():
        if len(found) < 2:
            raise SystemExit(f"supply_pieces: {len(found)} vertical {layer} straps of {name} in {def_path}")
    return {name: sorted(x / units for x in found) for name, found in straps.items()}


def cuts_for(straps, x1, x2):
    """Cut points half-way between consecutive straps, strictly inside (x1, x2)."""
    inner = [x for x in straps if x1 <= x <= x2]
    cuts = [(a + b) / 2 for a, b in zip(inner, inner[1:])]
    return [c for c in cuts if x1 < c < x2]


def split_lef(lef_lines, straps, layer):
    out = []
    counts = {name: [0, 0] for name in straps}   # stripes, pieces
    pin = None
    current_layer = None
    for line in lef_lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in straps else None
            current_layer = None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[:1] == ["LAYER"]:
            current_layer = words[1]
        match = RECT.match(line)
        if pin is None or current_layer != layer or not match:
            out.append(line)
            continue
        indent = match.group(1)
        x1, y1, x2, y2 = (float(v) for v in match.group(2, 3, 4, 5))
        if (x2 - x1) <= (y2 - y1):
            raise SystemExit(f"supply_pieces: {pin} shape {line.strip()} on {layer} is not a horizontal stripe")
        edges = [x1] + cuts_for(straps[pin], x1, x2) + [x2]
        if len(edges) < 3:
            raise SystemExit(f"supply_pieces: no {pin} strap under {line.strip()}")
        counts[pin][0] += 1
        for left, right in zip(edges, edges[1:]):
            out.append(f"{indent}RECT {left:.3f} {y1:.3f} {right:.3f} {y2:.3f} ;\n")
            counts[pin][1] += 1
    for name, (stripes, pieces) in counts.items():
        if stripes == 0:
            raise SystemExit(f"supply_pieces: pin {name} has no {layer} stripe in the abstract")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.nets, args.strap_layer)
    with open(args.lef) as handle:
        lines = handle.readlines()
    out, counts = split_lef(lines, straps, args.pin_layer)
    with open(args.out, "w") as handle:
        handle.write("# Analysis copy written by scripts/supply_pieces.py: supply stripes cut at the\n")
        handle.write("# partition's own straps, for the top's static drop analysis only.\n")
        handle.writelines(out)
    for name, (stripes, pieces) in counts.items():
        print(f"supply_pieces: {name}: {stripes} {args.pin_layer} stripes into {pieces} pieces at "
              f"{len(straps[name])} {args.strap_layer} straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
