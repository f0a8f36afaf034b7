import argparse
import importlib.util
import json
import re
import sys
import tomllib
from pathlib import Path

# ENGINE PARTITION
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


# TOP LEVEL
# The top's figures come from the flow's settings, the sign-off limits, the
# specification's port table and the macros' own views, so that the check
# follows them and no figure is typed twice.
ASPECT = 2.0                      # the specification's 2:1 outline
LEGAL = {"N", "FN", "FS", "S"}
ORIENT_NAME = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
FLIP = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_ENABLE = "scan_en"
# chain lists of the stitch script and the clock port that each must stay on
STITCH_CLOCKS = {"clk_chains": "clk", "reg_chain": "reg_clk"}


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def read_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects, layer = [], None
                for shape in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body):
                    if shape.group(1):
                        layer = shape.group(1)
                    else:
                        rects.append((layer, *(float(value) for value in shape.groups()[1:])))
                pins[pin_name] = {"direction": direction.group(1) if direction else "INPUT",
                                  "use": use.group(1) if use else "SIGNAL", "rects": rects}
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "block": bool(re.search(r"CLASS\s+BLOCK", body)), "pins": pins, "lef": path}
    return macros


def read_placed_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    site = min((float(step) / units for step in re.findall(r"^ROW .* STEP (\S+) 0", text, re.M)), default=0.0)

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient, status)
        else:
            name, master = item.split()[1:3]
            components[unescape(name)] = (master, None, None, None, "UNPLACED")

    pins = {}
    for item in section(text, "PINS"):
        name = unescape(item.split()[1])
        net = re.search(r"\+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        shapes = [(layer, *(float(value) / units for value in corners))
                  for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                                    r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)]
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        pins[name] = {"net": unescape(net.group(1)) if net else None,
                      "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
                      "orient": placed.group(3) if placed else None}

    nets, routed = {}, {}
    for item in section(text, "NETS"):
        name = unescape(item.split()[1])
        head = item.split("+")[0]
        nets[name] = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW) (M\d+)", item))
        if layers:
            routed[name] = layers

    special = {}
    for item in section(text, "SPECIALNETS"):
        name = unescape(item.split()[1])
        use = re.search(r"\+ USE (\S+)", item)
        special[name] = {"use": use.group(1) if use else "SIGNAL",
                         "layers": set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW) (M\d+)", item))}

    blockages = []
    for item in section(text, "BLOCKAGES"):
        if "PLACEMENT" not in item.split("RECT")[0]:
            continue
        for corners in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
            x0, y0, x1, y1 = (float(value) / units for value in corners)
            blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    return {"die": die, "rows": rows, "site": site, "components": components, "pins": pins,
            "nets": nets, "routed": routed, "special": special, "blockages": blockages}


def read_make_settings(path, known):
    """Export lines of a flow configuration, with $(NAME) expanded from known values and earlier lines."""
    values = dict(known)
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(export\s+)?(\w+)\s*([?:]?)=\s*(.*)", line)
        if not match or "$(abspath" in line or "$(dir" in line or "$(sort" in line:
            continue
        exported, name, kind, value = match.groups()
        if kind == "?" and name in values:
            continue
        for _ in range(5):
            value = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ref.group(0)), value)
        values[name] = value.strip()
        if exported:
            settings[name] = values[name]
    return settings


def spec_port_edges(spec_path):
    """{port bit: edge} from the Edge column of the specification's top-level port table."""
    text = Path(spec_path).read_text()
    heading = re.search(r"^Top-level ports\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n)", text, re.S | re.M)
    if not heading:
        raise SystemExit(f"floorplan: {spec_path} has no section Top-level ports")
    rows = []
    for line in heading.group(1).splitlines():
        if rows and line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    if not rows or "Signals" not in rows[0] or "Edge" not in rows[0]:
        raise SystemExit("floorplan: the specification's port table has no Signals and Edge columns")
    signal_column, edge_column = rows[0].index("Signals"), rows[0].index("Edge")
    edges = {}
    for row in rows[1:]:
        edge = row[edge_column].split()[0].lower()
        for name in re.findall(r"``([^`]+)``", row[signal_column]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    edges[f"{bus.group(1)}[{bit}]"] = edge
            else:
                edges[name] = edge
    return edges


def own_pin_edge(macro):
    """The one edge of its own frame on which every signal pin of a macro lies."""
    width, height = macro["size"]
    common = None
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        touched = set()
        for _, x0, y0, x1, y1 in pin["rects"]:
            touched |= {edge for edge, hit in (("west", x0 <= 0.001), ("east", x1 >= width - 0.001),
                                               ("south", y0 <= 0.001), ("north", y1 >= height - 0.001)) if hit}
        common = touched if common is None else common & touched
    return next(iter(common)) if common and len(common) == 1 else None


def placed_box(master_size, x, y, orient):
    width, height = master_size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def pin_box(pin):
    x, y = pin["location"]
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
            "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}
    rotate = turn.get(pin["orient"], turn["N"])
    points = [rotate(u, v) for _, u0, v0, u1, v1 in pin["shapes"] for u, v in ((u0, v0), (u1, v1))]
    if not points:
        return (x, y, x, y)
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def check_top_pins(layout, spec_edges, top_layer, faults):
    width, height = layout["die"][2], layout["die"][3]
    wrong, unknown, high = [], [], []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x0, y0, x1, y1 = pin_box(pin)
        edges = {edge for edge, hit in (("west", x0 <= 0.01), ("east", x1 >= width - 0.01),
                                        ("south", y0 <= 0.01), ("north", y1 >= height - 0.01)) if hit}
        wanted = spec_edges.get(name)
        if wanted is None:
            unknown.append(name)
        elif wanted not in edges:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {wanted}")
        if top_layer and any((layer_number(layer) or 0) > top_layer for layer, *_ in pin["shapes"]):
            high.append(name)
    for line in wrong[:10]:
        faults.append(f"pin {line}")
    if len(wrong) > 10:
        faults.append(f"{len(wrong) - 10} more pins lie off their edge")
    if unknown:
        faults.append(f"{len(unknown)} ports are in no interface of the specification's port table, first {unknown[0]}")
    missing = sorted(set(spec_edges) - set(layout["pins"]))
    if missing:
        faults.append(f"{len(missing)} ports of the specification's port table are not in the layout, first {missing[0]}")
    if high:
        faults.append(f"{len(high)} signal pins lie above M{top_layer}, first {high[0]}")
    counts = {}
    for name in layout["pins"]:
        if name in spec_edges:
            counts[spec_edges[name]] = counts.get(spec_edges[name], 0) + 1
    return counts


def macro_boxes(layout, macros):
    boxes = {}
    for name, (master, x, y, orient, status) in layout["components"].items():
        if master in macros and macros[master]["block"]:
            if x is None:
                boxes[name] = None
            else:
                boxes[name] = (master, *placed_box(macros[master]["size"], x, y, orient), orient)
    return boxes


def check_top_macros(layout, macros, partitions, min_strip, faults):
    die_width, die_height = layout["die"][2], layout["die"][3]
    boxes = macro_boxes(layout, macros)
    placed = {name: box for name, box in boxes.items() if box is not None}
    for name in sorted(set(boxes) - set(placed)):
        faults.append(f"macro {name} is not placed")
    tolerance = layout["site"] or 0.001

    for name, (master, x0, y0, x1, y1, orient) in sorted(placed.items()):
        if orient not in LEGAL:
            faults.append(f"macro {name} has orientation {ORIENT_NAME.get(orient, orient)}, not R0, MY, MX or R180")
            continue
        own = own_pin_edge(macros[master])
        if own is None:
            faults.append(f"macro {master} has signal pins on more than one edge or none ({macros[master]['lef']})")
            continue
        edge = FLIP[orient].get(own, own)

        # room in front of the pin edge, up to the next macro or the die edge
        others = [box for other, box in placed.items() if other != name]
        if edge in ("west", "east"):
            facing = [box for box in others if overlap(y0, y1, box[2], box[4]) > 0.001]
            room = (x0 - max([box[3] for box in facing if box[3] <= x0 + 0.001] + [0.0]) if edge == "west"
                    else min([box[1] for box in facing if box[1] >= x1 - 0.001] + [die_width]) - x1)
        else:
            facing = [box for box in others if overlap(x0, x1, box[1], box[3]) > 0.001]
            room = (y0 - max([box[4] for box in facing if box[4] <= y0 + 0.001] + [0.0]) if edge == "south"
                    else min([box[2] for box in facing if box[2] >= y1 - 0.001] + [die_height]) - y1)
        if room < min_strip - tolerance:
            faults.append(f"macro {name} ({ORIENT_NAME[orient]}) faces {room:.2f} um of rows on its pin edge ({edge}), "
                          f"under {min_strip} um")

        # a partition turns its pin edge to the spine
        if master in partitions:
            toward = "east" if (x0 + x1) / 2 < die_width / 2 else "west"
            if edge != toward:
                faults.append(f"partition {name} ({ORIENT_NAME[orient]}) has its pins on its {edge} edge, "
                              f"not toward the spine ({toward})")
    return placed


def cell_area(layout, macros):
    area = 0.0
    for master, x, y, orient, status in layout["components"].values():
        cell = macros.get(master)
        if cell and not cell["block"] and cell["size"]:
            area += cell["size"][0] * cell["size"][1]
    return area


def check_channels_between(layout, placed, partitions, macros, channel_max, faults):
    """Plain channels between partitions: gaps with no other macro in them."""
    parts = sorted((name, box) for name, box in placed.items() if box[0] in partitions)
    others = [box for name, box in placed.items() if box[0] not in partitions]
    channels, spines = [], []
    for index, (name_a, a) in enumerate(parts):
        for name_b, b in parts[index + 1:]:
            x_common = overlap(a[1], a[3], b[1], b[3])
            y_common = overlap(a[2], a[4], b[2], b[4])
            if x_common > 0.001 and y_common > 0.001:
                faults.append(f"partitions {name_a} and {name_b} overlap")
                continue
            if x_common > 0.001:
                low, high = (a, b) if a[2] < b[2] else (b, a)
                gap = (max(a[1], b[1]), low[4], min(a[3], b[3]), high[2])
            elif y_common > 0.001:
                left, right = (a, b) if a[1] < b[1] else (b, a)
                gap = (left[3], max(a[2], b[2]), right[1], min(a[4], b[4]))
            else:
                continue
            between = [box for box in others if overlap(gap[0], gap[2], box[1], box[3]) > 0.001
                       and overlap(gap[1], gap[3], box[2], box[4]) > 0.001]
            size = (gap[3] - gap[1]) if x_common > 0.001 else (gap[2] - gap[0])
            if between:
                spines.append(round(size, 3))
                continue
            channels.append(round(size, 3))
            if size > channel_max + 0.001:
                faults.append(f"channel of {size:.3f} um between {name_a} and {name_b}, over {channel_max} um")
            check_channel_contents(layout, macros, name_a, name_b, gap, faults)
    return channels, spines


def check_channel_contents(layout, macros, name_a, name_b, gap, faults):
    # The channel is kept free of placed logic, so only repair buffers land in it.
    x0, y0, x1, y1 = gap
    covered = any(box[0] <= x0 + 0.001 and box[1] <= y0 + 0.001 and box[2] >= x1 - 0.001 and box[3] >= y1 - 0.001
                  for box in layout["blockages"])
    if not covered:
        faults.append(f"the channel between {name_a} and {name_b} has no placement blockage over it")
    logic = []
    for name, (master, x, y, orient, status) in layout["components"].items():
        cell = macros.get(master)
        if x is None or not cell or cell["block"] or BUFFER.match(master) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = placed_box(cell["size"], x, y, orient)
        if overlap(x0, x1, box[0], box[2]) > 0.001 and overlap(y0, y1, box[1], box[3]) > 0.001:
            logic.append(name)
    if logic:
        faults.append(f"{len(logic)} cells other than buffers are placed in the channel between {name_a} and {name_b}, "
                      f"first {logic[0]}")


def row_height(rows):
    levels = sorted({bottom for left, bottom, right in rows})
    steps = [round(upper - lower, 4) for lower, upper in zip(levels, levels[1:])]
    return min(steps, default=0.0)


def check_top_keepouts(layout, placed, halo_x, halo_y, faults):
    rows = layout["rows"]
    height = row_height(rows)
    for name, (master, x0, y0, x1, y1, orient) in sorted(placed.items()):
        for left, bottom, right in rows:
            if left < x1 + halo_x - 0.001 and right > x0 - halo_x + 0.001 and \
                    bottom < y1 + halo_y - 0.001 and bottom + height > y0 - halo_y + 0.001:
                faults.append(f"a row at ({left:.3f}, {bottom:.3f}) reaches into the keep-out of {name}")
                break


def check_top_layers(layout, settings, routing, faults):
    top = layer_number(routing.get("top_layer"))
    supply = layer_number(routing.get("top_supply_layer"))
    if top is None or supply is None:
        faults.append("the limits have no [routing] top_layer and top_supply_layer")
        return None
    highest = layer_number(settings.get("MAX_ROUTING_LAYER"))
    lowest = layer_number(settings.get("MIN_ROUTING_LAYER"))
    clock = layer_number(settings.get("MIN_CLK_ROUTING_LAYER", settings.get("MIN_ROUTING_LAYER")))
    if highest != top:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M{top}")
    if lowest is None or clock is None or not 1 <= lowest <= clock <= (highest or 0):
        faults.append(f"routing layers MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} and "
                      f"MIN_CLK_ROUTING_LAYER {settings.get('MIN_CLK_ROUTING_LAYER')} do not lie under the top layer")

    for net, layers in layout["routed"].items():
        over = sorted(layer for layer in layers if layer_number(layer) > top)
        if over:
            faults.append(f"net {net} is routed on {over}, above M{top}")
            break
    for net, wiring in layout["special"].items():
        numbers = {layer_number(layer) for layer in wiring["layers"]} - {None}
        if wiring["use"] not in ("POWER", "GROUND"):
            if any(number > top for number in numbers):
                faults.append(f"special net {net} ({wiring['use']}) has wiring above M{top}")
            continue
        if any(number > supply for number in numbers):
            faults.append(f"supply net {net} has wiring above M{supply}")
        missing = [f"M{number}" for number in range(top + 1, supply + 1) if number not in numbers]
        if missing:
            faults.append(f"supply net {net} has no straps on {missing}")
    supplies = [net for net, wiring in layout["special"].items() if wiring["use"] in ("POWER", "GROUND")]
    if len(supplies) < 2:
        faults.append(f"the grid has {len(supplies)} supply nets")
    return top


class Netlist:
    """Drivers and loads of every net, with pin directions from the cells' and macros' views."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.components = layout["components"]
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.components.get(instance, ("",))[0]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout["pins"].get(pin, {})
            return "OUTPUT" if port.get("direction") == "INPUT" else "INPUT"
        cell = self.macros.get(self.master(instance))
        if not cell or pin not in cell["pins"]:
            return None
        return "OUTPUT" if cell["pins"][pin]["direction"] in ("OUTPUT", "INOUT") else "INPUT"

    def is_buffer(self, instance):
        return instance != "PIN" and bool(BUFFER.match(self.master(instance)))

    def is_scan_flop(self, instance):
        pins = self.macros.get(self.master(instance), {"pins": {}})["pins"]
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def output_net(self, instance):
        for pin, cell_pin in self.macros.get(self.master(instance), {"pins": {}})["pins"].items():
            if cell_pin["direction"] == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def source(self, net):
        """The driver of a net, behind any buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or not self.is_buffer(driver[0]):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def sinks(self, net):
        """The loads of a net, ahead of any buffers and inverters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if self.is_buffer(instance):
                    frontier.append(self.output_net(instance))
                else:
                    found.append((instance, pin))
        return found

    def clock_port(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(16):
            driver = self.source(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            gate = self.macros.get(self.master(driver[0]), {"pins": {}})["pins"]
            if "GCLK" not in gate or driver[1] != "GCLK":
                return None
            net = self.net_of.get((driver[0], "CLK"))
        return None


def chain_settings(stitch_script):
    # The hook may source the stitch script from its own folder.
    text = Path(stitch_script).read_text()
    for name in re.findall(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]\s*$", text, re.M):
        text += "\n" + (Path(stitch_script).parent / name).read_text()
    chains = {}
    for variable, clock in STITCH_CLOCKS.items():
        match = re.search(rf"^\s*set\s+{variable}\s+\{{?([\d\s]+)\}}?\s*$", text, re.M)
        if not match:
            raise SystemExit(f"floorplan: {stitch_script} sets no {variable}")
        for chain in match.group(1).split():
            chains[int(chain)] = clock
    return chains


def describe(source):
    if source is None:
        return "nothing"
    instance, pin = source
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def check_top_chains(layout, macros, partitions, top_chains, asynchronous, faults):
    netlist = Netlist(layout, macros)
    ports = {int(match.group(1)) for name in layout["pins"] if (match := re.fullmatch(r"scan_in\[(\d+)\]", name))}
    owner = {}

    # PARTITION CHAINS
    # Engine k takes scan_in[n k + i] and scan_out[n k + i] for its own chain i.
    for name, (master, *_) in sorted(layout["components"].items()):
        if master not in partitions:
            continue
        index = re.search(r"(\d+)$", name)
        width = sum(1 for pin in macros[master]["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin))
        if index is None or width == 0:
            faults.append(f"partition {name} has no engine number or no scan chains")
            continue
        for chain in range(width):
            wanted = int(index.group(1)) * width + chain
            owner.setdefault(wanted, []).append(name)
            source = netlist.source(netlist.net_of.get((name, f"scan_in[{chain}]")))
            if source != ("PIN", f"scan_in[{wanted}]"):
                faults.append(f"{name}/scan_in[{chain}] is driven from {describe(source)}, not port scan_in[{wanted}]")
            sinks = netlist.sinks(netlist.net_of.get((name, f"scan_out[{chain}]")))
            if ("PIN", f"scan_out[{wanted}]") not in sinks:
                faults.append(f"{name}/scan_out[{chain}] does not reach scan_out[{wanted}]")
        if netlist.source(netlist.net_of.get((name, SCAN_ENABLE))) != ("PIN", SCAN_ENABLE):
            faults.append(f"{name}/{SCAN_ENABLE} is not driven from the {SCAN_ENABLE} port")

    # TOP CHAINS
    flops = sorted(name for name in layout["components"] if netlist.is_scan_flop(name))
    in_chain, lengths = {}, {}
    for chain, clock in sorted(top_chains.items()):
        owner.setdefault(chain, []).append("top")
        net = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members, reached = [], False
        for _ in range(len(flops) + 1):
            sinks = netlist.sinks(net)
            if ("PIN", f"scan_out[{chain}]") in sinks:
                reached = True
                break
            step = [instance for instance, pin in sinks if pin == "SI" and netlist.is_scan_flop(instance)]
            if len(step) != 1:
                break
            flop = step[0]
            if flop in in_chain:
                faults.append(f"flop {flop} is in chains {in_chain[flop]} and {chain}")
                break
            in_chain[flop] = chain
            members.append(flop)
            net = netlist.output_net(flop)
        lengths[chain] = len(members)
        if not reached:
            faults.append(f"chain {chain} does not reach scan_out[{chain}] (after {len(members)} flops)")
        other = [flop for flop in members if netlist.clock_port(flop) != clock]
        if other:
            faults.append(f"chain {chain} holds {len(other)} flops off {clock}, first {other[0]} "
                          f"on {netlist.clock_port(other[0])}")
        if members and first_synchronizer_stage(netlist, members[-1], asynchronous):
            faults.append(f"chain {chain} ends on {members[-1]}, the first stage of a synchronizer")

    missing = [flop for flop in flops if flop not in in_chain]
    if missing:
        faults.append(f"{len(missing)} of {len(flops)} scan flops are in no chain, first {missing[0]}")
    for chain_clock in set(top_chains.values()):
        group = [lengths[chain] for chain, clock in top_chains.items() if clock == chain_clock]
        if len(group) > 1 and max(group) - min(group) > max(2, 0.01 * max(group)):
            faults.append(f"chains on {chain_clock} are unbalanced: {min(group)} to {max(group)} flops")
    enables = [flop for flop in flops if netlist.source(netlist.net_of.get((flop, "SE"))) != ("PIN", SCAN_ENABLE)]
    if enables:
        faults.append(f"{len(enables)} scan flops take SE from elsewhere than {SCAN_ENABLE}, first {enables[0]}")

    for chain in sorted(ports | set(owner)):
        users = owner.get(chain, [])
        if len(users) != 1:
            faults.append(f"scan_in[{chain}] serves {users or 'no chain'}")
    return lengths


def first_synchronizer_stage(netlist, flop, asynchronous):
    """A flop whose data comes straight from an asynchronous input or from a flop on another clock."""
    source = netlist.source(netlist.net_of.get((flop, "D")))
    if source is None:
        return False
    if source[0] == "PIN":
        return source[1] in asynchronous
    if netlist.is_scan_flop(source[0]):
        return netlist.clock_port(source[0]) != netlist.clock_port(flop)
    return False


def load_module(path):
    spec = importlib.util.spec_from_file_location(Path(path).stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_top(args):
    faults = []
    design = json.loads(Path(args.design).read_text())
    designs = Path(args.design).parent
    partitions = {name for name in design["macros"] if (designs / f"{name}.json").exists()}
    settings = read_make_settings(args.config, {"HERE": str(Path(args.config).parent.resolve()),
                                                "PLATFORM_DIR": args.platform, "ENGINE_VIEWS": args.views})
    routing = tomllib.loads(Path(args.limits).read_text()).get("routing", {})
    derivation = load_module(args.outline_script)
    outline = json.loads(Path(args.outline).read_text())
    spec_edges = spec_port_edges(design["spec"])

    macro_lefs = settings.get("ADDITIONAL_LEFS", "").split()
    unresolved = [path for path in macro_lefs if "$(" in path or not Path(path).exists()]
    if unresolved or not macro_lefs:
        raise SystemExit(f"floorplan: macro views not found: {unresolved or 'ADDITIONAL_LEFS is empty'}")
    macros = read_macros(args.lef + macro_lefs)
    layout = read_placed_def(args.def_file)
    die_width, die_height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]

    # OUTLINE
    if abs(die_width - outline["die_width_um"]) > 0.001 or abs(die_height - outline["die_height_um"]) > 0.001:
        faults.append(f"die {die_width:.3f} x {die_height:.3f} um differs from the outline "
                      f"{outline['die_width_um']:.3f} x {outline['die_height_um']:.3f} um")
    if abs(die_width - ASPECT * die_height) > 0.01:
        faults.append(f"die {die_width:.3f} x {die_height:.3f} um is not {ASPECT:g}:1")
    row_area = sum(right - left for left, bottom, right in layout["rows"]) * row_height(layout["rows"])
    utilization = cell_area(layout, macros) / row_area if row_area else 0.0

    # PINS, MACROS, CHANNELS AND KEEP-OUTS
    top_layer = check_top_layers(layout, settings, routing, faults)
    sides = check_top_pins(layout, spec_edges, top_layer, faults)
    placed = check_top_macros(layout, macros, partitions, derivation.SPINE_STRIP, faults)
    channels, spines = check_channels_between(layout, placed, partitions, macros, derivation.CHANNEL_MAX, faults)
    tap_script = Path(settings.get("TAPCELL_TCL", "")).read_text()
    halo = {axis: re.search(rf"-halo_width_{axis}\s+(\S+)", tap_script) for axis in "xy"}
    if not all(halo.values()):
        faults.append("the tap script sets no -halo_width_x and -halo_width_y")
    else:
        check_top_keepouts(layout, placed, float(halo["x"].group(1)), float(halo["y"].group(1)), faults)

    # SCAN CHAINS
    resets = [design["reset"]] + design.get("more_resets", [])
    asynchronous = {reset["port"] for reset in resets if reset and not reset.get("sync")}
    lengths = check_top_chains(layout, macros, partitions, chain_settings(settings["POST_GLOBAL_PLACE_TCL"]),
                               asynchronous, faults)

    engines = sum(1 for box in placed.values() if box[0] in partitions)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, {engines} partitions and "
          f"{len(placed) - engines} other macros, pins {dict(sorted(sides.items()))}, "
          f"channels {channels} um, spines {spines} um, utilization of the rows {utilization:.3f}")
    print(f"floorplan: top chains {dict(sorted(lengths.items()))}, signal routing limit M{top_layer}")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)



def check_engine(args):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("engine", "top"), default="engine")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", help="top: the design's JSON, which names its macros and specification")
    parser.add_argument("--limits", help="top: sign-off limits with the [routing] layers")
    parser.add_argument("--outline-script", help="top: the script that derives the outline")
    parser.add_argument("--platform", help="top: the platform folder, for $(PLATFORM_DIR)")
    parser.add_argument("--views", default="", help="top: the partition's views, for $(ENGINE_VIEWS)")
    parser.add_argument("--lef", action="append", default=[], help="top: standard-cell views")
    args = parser.parse_args()
    if args.level == "engine":
        check_engine(args)
    missing = [option for option in ("design", "limits", "outline_script", "platform", "lef") if not getattr(args, option)]
    if missing:
        parser.error("--level top needs " + ", ".join("--" + option.replace("_", "-") for option in missing))
    check_top(args)


if __name__ == "__main__":
    main()
