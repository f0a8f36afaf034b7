import argparse
import json
import re
import sys

ALLOWED_ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
RAM_MASTER = "fakeram_256x128"
RAM_SIZE = (16.72, 84.0)
TAP_MASTER = re.compile(r"^TAPCELL_")
UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.005
MIN_CHANNEL = 14.0
CHAINS = 8
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        layers = re.findall(r"LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        location = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = (layers, location, use.group(1) if use else "SIGNAL")

    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    special_layers = set(re.findall(r"^\s*(?:\+ ROUTED|NEW) (M\d+)", "\n".join(section(text, "SPECIALNETS")), re.M))
    return die, rows, components, pins, nets, special_layers


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def ram_boxes(components):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master == RAM_MASTER:
            boxes[name] = (x, y, x + RAM_SIZE[0], y + RAM_SIZE[1], orient)
    return boxes


def check_macros(components, faults):
    for name, (x0, y0, x1, y1, orient) in ram_boxes(components).items():
        if orient not in ALLOWED_ORIENTS:
            faults.append(f"macro {name} has orientation {orient}, not R0, MY, MX or R180")


def check_channels(components, rows, faults):
    boxes = ram_boxes(components)
    core_left = min(row[0] for row in rows)
    core_right = max(row[2] for row in rows)
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        if orient not in PIN_SIDE:
            continue
        if PIN_SIDE[orient] == "west":
            neighbours = [box[2] for other, box in boxes.items()
                          if other != name and box[2] <= x0 + 0.01 and box[1] < y1 and box[3] > y0]
            room = x0 - max(neighbours + [core_left])
        else:
            neighbours = [box[0] for other, box in boxes.items()
                          if other != name and box[0] >= x1 - 0.01 and box[1] < y1 and box[3] > y0]
            room = min(neighbours + [core_right]) - x1
        if room < MIN_CHANNEL - 0.01:
            faults.append(f"macro {name} faces a channel of {room:.2f} um on its pin side, under {MIN_CHANNEL} um")


def check_keepouts(components, rows, settings, faults):
    # no row may reach into the halo around a RAM
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    row_height = 0.27
    for name, (x0, y0, x1, y1, orient) in ram_boxes(components).items():
        for left, bottom, right in rows:
            if left < x1 + halo_x - 0.01 and right > x0 - halo_x + 0.01 and \
                    bottom < y1 + halo_y - 0.01 and bottom + row_height > y0 - halo_y + 0.01:
                faults.append(f"a row at ({left:.2f}, {bottom:.2f}) reaches into the halo of {name}")
                break


def check_taps(components, rows, faults):
    taps = {}
    for master, x, y, orient in components.values():
        if TAP_MASTER.match(master) and x is not None:
            taps.setdefault(round(y, 3), []).append(x)
    untapped = [row for row in rows if not any(row[0] - 0.01 <= x < row[2] for x in taps.get(round(row[1], 3), []))]
    if untapped:
        faults.append(f"{len(untapped)} rows have no tap, the first at ({untapped[0][0]:.2f}, {untapped[0][1]:.2f})")


def check_pins(die, pins, faults):
    east = die[2]
    for name, (layers, location, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if any(layer != SUPPLY_LAYER for layer in layers):
                faults.append(f"supply pin {name} is on {sorted(set(layers))}, not {SUPPLY_LAYER}")
            continue
        if location is None:
            faults.append(f"pin {name} is not placed")
        elif abs(location[0] - east) > 0.5:
            faults.append(f"pin {name} at ({location[0]:.2f}, {location[1]:.2f}) is off the spine edge (x = {east:.2f})")


def trace_chains(components, nets, faults):
    # Follow scan_in[i] through SI -> QN of each scan flop, and through any
    # buffer or inverter that repair put on the way, to scan_out[i].
    readers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("QN", "Y"):
                output_net[instance] = net

    lengths = []
    for chain in range(CHAINS):
        start = next((net for net, connections in nets.items() if ("PIN", f"scan_in[{chain}]") in connections), None)
        if start is None:
            faults.append(f"scan_in[{chain}] drives no net")
            continue
        net, length, seen, reached = start, 0, set(), False
        while net is not None and not reached:
            # breadth-first through buffer trees to the next SI or to scan_out
            frontier, step = [net], None
            while frontier and step is None and not reached:
                current = frontier.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                if ("PIN", f"scan_out[{chain}]") in nets.get(current, []):
                    reached = True
                    break
                for instance, pin in readers.get(current, []):
                    master = components.get(instance, ("",))[0]
                    if pin == "SI" and master.startswith("SDFH"):
                        length += 1
                        step = output_net.get(instance)
                        break
                    if pin == "A" and re.match(r"^(BUF|INV|HB)", master) and instance in output_net:
                        frontier.append(output_net[instance])
            net = step
        if not reached:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)

    flops = sum(1 for master, *_ in components.values() if master.startswith("SDFH"))
    if lengths and sum(lengths) != flops:
        faults.append(f"chains hold {sum(lengths)} of {flops} scan flops")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        faults.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    return lengths


def check_settings(settings, special_layers, faults):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    above = sorted(layer for layer in special_layers if int(layer[1:]) > int(TOP_LAYER[1:]))
    if above:
        faults.append(f"supply wiring on {above}, above {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    die, rows, components, pins, nets, special_layers = read_def(args.def_file)
    outline = json.load(open(args.outline))
    settings = read_config(args.config)
    faults = []

    # UTILIZATION AT THE FLOORPLAN
    if abs(outline["utilization"] - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at the floorplan is {outline['utilization']:.3f}, not {UTILIZATION}")

    check_macros(components, faults)
    check_channels(components, rows, faults)
    check_keepouts(components, rows, settings, faults)
    check_taps(components, rows, faults)
    check_pins(die, pins, faults)
    lengths = trace_chains(components, nets, faults)
    check_settings(settings, special_layers, faults)

    rams = len(ram_boxes(components))
    print(f"floorplan: core {outline['core_width_um']:.1f} x {outline['core_height_um']:.1f} um, "
          f"utilization {outline['utilization']:.3f}, {rams} RAMs, {len(pins)} pins, chains {lengths}")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
