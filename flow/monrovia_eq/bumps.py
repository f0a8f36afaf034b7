import argparse
import re
from pathlib import Path

BUMP_PITCH = 30.0         # VDD and VSS alternate along rows and columns
PAD = 15.0                # bump pad, square
POINTS_ALONG = (-5.0, 0.0, 5.0)


def m9_straps(def_text):
    """{net: [(x, y_low, y_high)]} of the vertical M9 stripes."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
            _, x1, y1, x2, y2 = match.groups()
            if x2 != "*" and x2 != x1:
                continue
            low, high = sorted((int(y1), int(y1 if y2 == "*" else y2)))
            straps.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    width, height = (int(value) / units for value in die.groups()[2:])
    return straps, width, height


def bump_sources(straps, width, height):
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"bumps: the DEF has no M9 straps on {net}")
    columns = int(width // BUMP_PITCH)
    rows = int(height // BUMP_PITCH)
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2

    # Centre each bump midway between a VDD and a VSS strap, so that both nets
    # get the same number of straps under their pads.
    middles = [(vdd + vss) / 2 for vdd, _, _ in straps["VDD"] for vss, _, _ in straps["VSS"] if abs(vdd - vss) < BUMP_PITCH / 4]
    x0 = min(middles, key=lambda middle: abs(middle - x0))
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x, y = x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH
            points = [(strap_x, y + along)
                      for strap_x, low, high in straps[net] if abs(strap_x - x) <= PAD / 2
                      for along in POINTS_ALONG if low <= y + along <= high]
            if not points:
                raise SystemExit(f"bumps: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
            sources[net] += points
            bumps[net] += 1
    return sources, bumps, columns, rows


def power_table(sources, bumps, columns, rows):
    lines = ["[power]",
             'mode = "func"',
             f"# {columns} x {rows} bumps at {BUMP_PITCH:g} um, {bumps['VDD']} VDD and {bumps['VSS']} VSS, "
             f"each fed at the M9 straps of its net under its {PAD:g} um pad"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def split_power_table(text):
    """The configuration before, within and after its [power] table."""
    if "[power]" not in text:
        return text.rstrip("\n") + "\n\n", "", ""
    start = text.index("[power]")
    lines = text[start:].split("\n")
    end = next((index for index in range(1, len(lines)) if lines[index].startswith("[")), len(lines))
    while end > 1 and (lines[end - 1].startswith("#") or not lines[end - 1].strip()):
        end -= 1
    return text[:start], "\n".join(lines[:end]).rstrip("\n") + "\n", "\n".join(lines[end:])


def main():
    parser = argparse.ArgumentParser(description="Bump feed points on the M9 mesh, as the sign-off [power] table.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--toml", required=True, help="configuration whose [power] table is replaced")
    parser.add_argument("--check", action="store_true", help="fail if the table differs, and change nothing")
    args = parser.parse_args()

    straps, width, height = m9_straps(Path(args.def_file).read_text())
    sources, bumps, columns, rows = bump_sources(straps, width, height)
    table = power_table(sources, bumps, columns, rows)
    config = Path(args.toml)
    head, current, tail = split_power_table(config.read_text())

    # Keys after the sources (the macros' power) belong to the configuration
    # and are kept as they are.
    extra = current[len(table):] if current.startswith(table) else ""
    if any(line.strip() and not line.startswith(("#", "macro_mw.")) for line in extra.splitlines()):
        raise SystemExit(f"bumps: the [power] table of {config} holds keys after its sources other than macro_mw")
    if args.check:
        if current != table + extra:
            raise SystemExit(f"bumps: the [power] table of {config} is not the one that the die "
                             f"({width:.2f} x {height:.2f} um, {columns} x {rows} bumps) gives; run make monrovia_eq-bumps")
        print(f"bumps: the [power] table matches the die ({columns} x {rows} bumps)")
        return
    config.write_text(head + table + extra + ("\n" + tail if tail else ""))
    print(f"bumps: {columns} x {rows}, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points")


if __name__ == "__main__":
    main()
