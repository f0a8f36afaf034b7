#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(L|R|SL)$")
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+) has (\d+) flops")


class NetlistError(Exception):
    pass


# NETLIST READING
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [net_name(text)] if text else []
    bits = []
    for part in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1]):
        bits.append(net_name(part))
    return bits


def connections(text):
    """Pin connections of one instance body as {pin: text}."""
    result = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        open_at = text.find("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        index = open_at
        while index < len(text):
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        result[pin] = text[open_at + 1:index].strip()
        position = index + 1


def module_text(path, top):
    text = Path(path).read_text()
    match = re.search(r"(?m)^\s*module\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise NetlistError(f"{path}: no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise NetlistError(f"{path}: module {top} has no end")
    return text[match.start():end]


def declared_ports(text):
    """Ports of a module as {name: (direction, width)}."""
    ports = {}
    for direction, bounds, names in re.findall(
            r"(?m)^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        width = 1
        if bounds:
            high, low = [int(value) for value in re.findall(r"\d+", bounds)]
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[net_name(name)] = (direction, width)
    return ports


class Netlist:
    def __init__(self, path, top, macros):
        text = module_text(path, top)
        self.path = path
        self.ports = declared_ports(text)
        self.loads = {}
        self.cells = {}
        self.macro_pins = {}
        self.aliases = {}
        body = text[text.find(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                left, right = net_name(left), net_name(right)
                self.aliases.setdefault(right, []).append(left)
                self.aliases.setdefault(left, []).append(right)
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: cannot read statement: {statement[:120]}")
            master, name, pins = match.group(1), net_name(match.group(2)), connections(match.group(3))
            if master in macros:
                self.add_macro(name, master, pins, macros[master])
                continue
            self.cells[name] = (master, {pin: net_name(net) for pin, net in pins.items() if net})
            kind = self.kind(master)
            if kind == "flop":
                self.add_load(pins.get("SI"), (name, "SI"))
                self.add_load(pins.get("SE"), (name, "SE"))
            elif kind in ("buffer", "inverter"):
                self.add_load(pins.get("A"), (name, "A"))

    @staticmethod
    def kind(master):
        if SCAN_FLOP.match(master):
            return "flop"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return "other"

    def add_load(self, net, load):
        if net:
            self.loads.setdefault(net_name(net), []).append(load)

    def add_macro(self, name, master, pins, chains):
        outputs = {}
        for pin in ("scan_in", "scan_out"):
            bits = split_concatenation(pins.get(pin, ""))
            width = chains["width"]
            if len(bits) != width:
                raise NetlistError(f"{self.path}: {name}.{pin} has {len(bits)} bits, not {width}")
            for position, net in enumerate(bits):
                index = width - 1 - position
                if pin == "scan_in":
                    self.add_load(net, (name, f"scan_in[{index}]"))
                else:
                    outputs[index] = net
        self.macro_pins[name] = (master, outputs)

    def reach(self, net):
        """Scan loads behind a net, through buffers, inverters and assigns, with their inversion."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                pending.append((alias, parity))
            if current in self.ports and self.ports[current][0] == "output":
                found.append(("port", current, parity))
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", current)
            if bit and bit.group(1) in self.ports and self.ports[bit.group(1)][0] == "output":
                found.append(("port", current, parity))
            for instance, pin in self.loads.get(current, []):
                if instance in self.macro_pins:
                    found.append(("macro", (instance, pin), parity))
                    continue
                master, nets = self.cells[instance]
                kind = self.kind(master)
                if kind == "flop":
                    found.append(("flop" if pin == "SI" else "enable", instance, parity))
                elif kind in ("buffer", "inverter") and "Y" in nets:
                    pending.append((nets["Y"], parity ^ (kind == "inverter")))
        return found


# CHAIN TRACING
def trace_chain(netlist, index, macros):
    net = f"scan_in[{index}]"
    if net not in netlist.loads and net not in netlist.aliases:
        raise NetlistError(f"chain {index}: scan_in[{index}] drives nothing")
    flops = []
    segments = []
    parity = 0
    visited = set()
    while True:
        reached = [item for item in netlist.reach(net) if item[0] != "enable"]
        scan_outputs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out[")]
        reached = [item for item in reached if item[0] != "port"] + scan_outputs
        if not reached:
            raise NetlistError(f"chain {index}: stops after {len(flops)} flops at net {net}")
        if len(reached) > 1:
            names = ", ".join(str(item[1]) for item in reached[:4])
            raise NetlistError(f"chain {index}: net {net} forks to {names}")
        kind, target, path_parity = reached[0]
        parity ^= path_parity
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise NetlistError(f"chain {index}: ends on {target}")
            break
        if kind == "macro":
            instance, pin = target
            master, outputs = netlist.macro_pins[instance]
            inner = int(re.search(r"\d+", pin).group())
            chain = macros[master]["chains"][str(inner)]
            segments.append({"instance": instance, "chain": inner, "length": chain["length"]})
            parity ^= chain["invert"]
            net = outputs[inner]
            continue
        if target in visited:
            raise NetlistError(f"chain {index}: loops back to {target}")
        visited.add(target)
        flops.append(target)
        parity ^= 1
        net = netlist.cells[target][1].get("QN")
        if not net:
            raise NetlistError(f"chain {index}: {target} has no QN net")
    length = len(flops) + sum(segment["length"] for segment in segments)
    return {"port": index, "length": length, "own_flops": len(flops), "invert": parity,
            "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
            "segments": segments}, flops


def stitch_report(paths, base):
    reported = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"no stitch log {path}")
        for line in Path(path).read_text(errors="replace").splitlines():
            match = STITCH_LINE.search(line)
            if match:
                reported[base + int(match.group(1))] = int(match.group(2))
    if not reported:
        raise NetlistError(f"no scan_stitch lines in {', '.join(paths)}")
    return reported


def trace(args):
    macros = {}
    for entry in args.macro:
        master, path = entry.split("=", 1)
        macros[master] = json.loads(Path(path).read_text())
    netlist = Netlist(args.netlist, args.top, macros)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise NetlistError(f"{args.netlist}: {args.top} has no scan_in or scan_out port")
    width = netlist.ports["scan_in"][1]
    flop_total = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    plain = [name for name, (master, _) in netlist.cells.items()
             if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master)]

    # Every flop takes scan_en on SE, without inversion.
    enables = netlist.reach("scan_en")
    enabled = {item[1] for item in enables if item[0] == "enable" and item[2] == 0}
    inverted = [item[1] for item in enables if item[0] == "enable" and item[2] == 1]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops or latches are no scan cells, for example {plain[0]}")
    if inverted:
        problems.append(f"{len(inverted)} flops take scan_en inverted, for example {inverted[0]}")
    if len(enabled) != flop_total:
        problems.append(f"scan_en reaches SE of {len(enabled)} of {flop_total} scan flops")

    chains = {}
    chained = set()
    for index in range(width):
        try:
            chain, flops = trace_chain(netlist, index, macros)
        except NetlistError as error:
            problems.append(str(error))
            continue
        chains[str(index)] = chain
        chained.update(flops)
    if len(chained) != flop_total:
        problems.append(f"{flop_total - len(chained)} of {flop_total} scan flops are in no chain")

    reported = {}
    if args.stitch_log:
        try:
            reported = stitch_report(args.stitch_log, args.log_base)
        except NetlistError as error:
            problems.append(str(error))
    for index, chain in chains.items():
        count = reported.get(int(index))
        if count is None and chain["own_flops"] and args.stitch_log:
            problems.append(f"chain {index}: {chain['own_flops']} flops that no stitch log reports")
        elif count is not None and count != chain["own_flops"]:
            problems.append(f"chain {index}: {chain['own_flops']} flops in the netlist, {count} in the stitch log")
    for index in sorted(set(reported) - {int(key) for key in chains}):
        problems.append(f"chain {index}: in the stitch log but not traced in the netlist")

    for index in range(width):
        chain = chains.get(str(index))
        if chain:
            via = "".join(f" + {segment['instance']}:{segment['chain']} ({segment['length']})"
                          for segment in chain["segments"])
            print(f"chain {index}: {chain['own_flops']} flops{via} = {chain['length']}, "
                  f"{'inverting' if chain['invert'] else 'not inverting'}")
    result = {"netlist": str(args.netlist), "top": args.top, "width": width, "flops": flop_total,
              "chains": chains, "problems": problems}
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    if args.model:
        write_chain_model(args.model, args.top, netlist.ports, chains)
    if args.bench:
        write_bench_include(args.bench, args.top, netlist.ports, chains, width)
    for problem in problems:
        print(f"scan_flush: {problem}", file=sys.stderr)
    print(f"scan_flush: {len(chains)} of {width} chains traced, {flop_total} scan flops")
    return 1 if problems else 0


# BENCH AND MODELS
def port_declaration(name, direction, width):
    return f"  {direction} wire {'' if width == 1 else f'[{width - 1}:0] '}{name}"


def write_chain_model(path, top, ports, chains):
    """A partition as its chains alone, for the level above."""
    lines = [f"module {top} ("]
    lines.append(",\n".join(port_declaration(name, *ports[name]) for name in ports))
    lines.append(");")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {{{width}{{1'bx}}}};")
    for index, chain in sorted(chains.items(), key=lambda item: int(item[0])):
        length = chain["length"]
        lines.append(f"  reg [{length - 1}:0] chain{index};")
        lines.append(f"  always @(posedge clk) chain{index} <= {{chain{index}[{length - 2}:0], "
                     f"scan_en ? scan_in[{index}] : 1'bx}};")
        lines.append(f"  assign scan_out[{index}] = chain{index}[{length - 1}] ^ 1'b{chain['invert']};")
    width = ports["scan_out"][1]
    for index in range(width):
        if str(index) not in chains:
            lines.append(f"  assign scan_out[{index}] = 1'bx;")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_bench_include(path, top, ports, chains, width):
    lengths = [chains[str(index)]["length"] if str(index) in chains else 0 for index in range(width)]
    inverts = [chains[str(index)]["invert"] if str(index) in chains else 0 for index in range(width)]
    lines = [
        f"localparam int CHAINS = {width};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(value) for value in inverts)}}};",
        f"localparam int LONGEST = {max(lengths) if lengths else 0};",
    ]
    # clocks follow the shift clock, resets stay inactive and the rest is 0
    bindings = []
    for name, (direction, port_width) in ports.items():
        if name == "scan_in":
            bindings.append(".scan_in(chain_in)")
        elif name == "scan_out":
            bindings.append(".scan_out(chain_out)")
        elif name == "scan_en":
            bindings.append(".scan_en(scan_enable)")
        elif direction != "input":
            bindings.append(f".{name}()")
        elif name == "clk" or name.endswith("_clk"):
            bindings.append(f".{name}(clock)")
        elif name.endswith("rst_n"):
            bindings.append(f".{name}(1'b1)")
        else:
            bindings.append(f".{name}('0)")
    Path(path).write_text("\n".join(lines) + "\n")
    instance = [f"{top} dut (", ",\n".join("  " + binding for binding in bindings), ");"]
    Path(path).with_name("scan_dut.svh").write_text("\n".join(instance) + "\n")


# SIMULATION RESULT
def report(args):
    expected = json.loads(Path(args.json).read_text())
    log = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
    seen = {}
    for match in re.finditer(r"scan chain (\d+): length (\d+), seen (-?\d+), (\d+) of (\d+) bits wrong", log):
        seen[match.group(1)] = [int(value) for value in match.groups()[1:]]
    problems = list(expected["problems"])
    for index in range(expected["width"]):
        chain = expected["chains"].get(str(index))
        result = seen.get(str(index))
        if chain is None:
            continue
        if result is None:
            problems.append(f"chain {index}: no result in {args.log}")
            continue
        length, delay, wrong, compared = result
        if length != chain["length"] or delay != chain["length"] or wrong or not compared:
            problems.append(f"chain {index}: length {chain['length']}, seen {delay}, {wrong} of {compared} bits wrong")
    if "scan flush: pass" not in log:
        problems.append(f"no pass line in {args.log}")
    for problem in problems:
        print(f"scan_flush: {problem}", file=sys.stderr)
    lengths = sorted({chain["length"] for chain in expected["chains"].values()})
    print(f"scan_flush: {len(seen)} chains flushed, lengths {lengths}, "
          f"{'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--stitch-log", action="append", default=[])
    tracing.add_argument("--log-base", type=int, default=0, help="port of the log's chain 0")
    tracing.add_argument("--macro", action="append", default=[], help="MASTER=CHAINS.json of a partition")
    tracing.add_argument("--json", required=True)
    tracing.add_argument("--bench", help="bench include to write, with scan_dut.svh beside it")
    tracing.add_argument("--model", help="chain model of this level to write")
    judging = commands.add_parser("report")
    judging.add_argument("--json", required=True)
    judging.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return trace(args) if args.command == "trace" else report(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
