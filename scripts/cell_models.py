#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# LIBERTY READING
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path, wanted):
    """Cells of one Liberty file as {name: {"pins": [...], "ff": ..., "icg": ...}}."""
    cells = {}
    cell = None
    pin = None
    ff = None
    depth = 0
    with open_text(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2)
                if depth == 1 and kind == "cell":
                    cell = None
                    if wanted is None or name in wanted:
                        cell = {"pins": [], "ff": None, "icg": None}
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    pin = None
                    ff = None
                    if kind == "pin":
                        pin = {"name": name, "direction": None, "function": None}
                        cell["pins"].append(pin)
                    elif kind in ("ff", "latch"):
                        ff = {"kind": kind, "states": [part.strip() for part in name.split(",")]}
                        cell["ff"] = ff
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
                        pin["function" if key == "state_function" else key] = value
                    elif depth == 3 and ff is not None and key in ("clocked_on", "next_state", "enable", "data_in"):
                        ff[key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
                ff = None
    return cells


# FUNCTION TRANSLATION
# Liberty binds ! tighter than ^, ^ tighter than AND (* & or a space) and AND
# tighter than OR (+ |). Verilog ranks & above ^, so every operation is
# parenthesized on the way out.
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            result.append(("name", match.group(1)))
        elif match.group(2) and not match.group(2).isspace():
            result.append(("op", match.group(2)))
    return result


def to_verilog(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = "(~" + primary() + ")"
        elif kind == "op" and value == "(":
            result = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function: {text}")
        elif kind == "name":
            result = {"0": "1'b0", "1": "1'b1"}.get(value, value)
        else:
            raise ValueError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            result = "(~" + result + ")"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = "(" + result + " ^ " + primary() + ")"
        return result

    def both():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind == "name" or (kind == "op" and value in "!(")):
                return result
            result = "(" + result + " & " + exclusive() + ")"

    def either():
        result = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = "(" + result + " | " + both() + ")"
        return result

    result = either()
    if position != len(items):
        raise ValueError(f"trailing text in function: {text}")
    return result


# MODEL WRITING
def edge(clocked_on):
    clocked_on = clocked_on.strip()
    if re.fullmatch(r"\w+", clocked_on):
        return "posedge " + clocked_on
    inverted = re.fullmatch(r"\(?\s*!\s*(\w+)\s*\)?", clocked_on)
    if inverted:
        return "negedge " + inverted.group(1)
    raise ValueError(f"unsupported clock: {clocked_on}")


def write_model(name, cell):
    inputs = [pin["name"] for pin in cell["pins"] if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    lines = [f"module {name} ({', '.join([pin['name'] for pin in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    # Flops update through nonblocking assignments, so that a clock that
    # passes more buffers than its neighbour's still samples the old data.
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: unsupported clock gate {cell['icg']}")
        lines += [
            "  reg IQ;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      IQ <= ENA | SE;",
        ]
    elif cell["ff"]:
        ff = cell["ff"]
        if ff["kind"] != "ff" or "clear" in ff or "preset" in ff:
            raise ValueError(f"{name}: unsupported storage {ff['kind']}")
        state, complement = ff["states"]
        lines += [
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            f"  always @({edge(ff['clocked_on'])})",
            f"    {state} <= {to_verilog(ff['next_state'])};",
        ]
    for pin in outputs:
        if pin["function"] is None:
            raise ValueError(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {to_verilog(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(netlists):
    names = set()
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(")
    for path in netlists:
        with open(path) as text:
            for line in text:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--netlist", action="append", default=[], help="model only the cells it uses")
    parser.add_argument("--cell", action="append", default=[], help="model this cell")
    parser.add_argument("--skip", action="append", default=[], help="cell modelled elsewhere (a RAM)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        wanted = set(args.cell) | used_cells(args.netlist)
        wanted -= set(args.skip)
        cells = {}
        for path in args.lib:
            cells.update(read_cells(path, wanted or None))
    except OSError as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"cell_models: no Liberty model for {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            out.write(write_model(name, cells[name]))
    print(f"cell_models: {len(cells)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
