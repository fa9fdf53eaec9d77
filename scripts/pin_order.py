#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# The centre column of about 25 um holds both clock controllers, where the
# clock trees begin, so a clock or its reset enters within 12.5 um of the
# middle of its edge. The west end is the west fifth of the south edge.
CENTRE_HALF_WIDTH = 12.5
WEST_END_SHARE = 0.2

# Floorplan groups: the pattern, the edge and where along it.
GROUPS = [
    ("line receive, working", r"line_rx_working_", "N", "west half"),
    ("line transmit, working", r"line_tx_working_", "N", "west half"),
    ("line receive, standby", r"line_rx_standby_", "N", "east half"),
    ("line transmit, standby", r"line_tx_standby_", "N", "east half"),
    ("line clock and reset", r"(clk_line|line_rst_n)$", "N", "middle"),
    ("client stream in", r"s_axis_(?!tready$)|m_axis_tready$", "S", "anywhere"),
    ("client stream out", r"m_axis_(?!tready$)|s_axis_tready$", "S", "anywhere"),
    ("register ring, its clock and reset", r"ring_|clk_ring$", "S", "west end"),
    ("core and scan clocks, core reset", r"(clk_core|scan_clk|core_rst_n)$", "S", "middle"),
    ("test controls and chains", r"test_|scan_en$|scan_in\[|scan_out\[", "S", "anywhere"),
    ("pass-through in", r"tm_in_", "W", "anywhere"),
    ("pass-through out", r"tm_out_", "E", "anywhere"),
]
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}

misses = []


def miss(message):
    misses.append(message)
    print(f"MISS: {message}", file=sys.stderr)


def stop(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


# DEF
def statements(path, section):
    """Statements of one DEF section, each joined into one line."""
    found = []
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith(section + " ")
                continue
            if stripped.startswith("END " + section):
                return found
            current.append(stripped)
            if stripped.endswith(";"):
                found.append(" ".join(current))
                current = []
    stop(f"{path} has no complete {section} section")


def read_def(path):
    with open(path) as text:
        head = text.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    pins = {}
    for statement in statements(path, "PINS"):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not place or not shapes:
            pins[name] = None
            continue
        if place.group(3) != "N":
            stop(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        rects = [(layer, (x + int(x1)) / dbu, (y + int(y1)) / dbu, (x + int(x2)) / dbu, (y + int(y2)) / dbu)
                 for layer, x1, y1, x2, y2 in shapes]
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }

    # Straps of the supply nets on M8 and M9, which end flush with their points.
    straps = defaultdict(list)
    net = None
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if wire and net in SUPPLY_USE:
                layer, width = wire.group(1), int(wire.group(2))
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                if y1 == y2:
                    box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                else:
                    box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                straps[net].append((layer,) + tuple(value / dbu for value in box))
    return die, pins, straps


def port_cells(path, names):
    """The cell that each signal pin meets inside the block, where it meets one only."""
    masters = {}
    for statement in statements(path, "COMPONENTS"):
        fields = statement.split()
        masters[fields[1]] = fields[2]
    cells = {}
    for statement in statements(path, "NETS"):
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        ports = [pin for owner, pin in connections if owner == "PIN" and pin in names]
        if not ports:
            continue
        instances = [owner for owner, pin in connections if owner != "PIN"]
        for port in ports:
            if len(instances) == 1 and instances[0] in masters:
                cells[port] = masters[instances[0]].replace("_ASAP7_75t", "")
            else:
                cells[port] = f"{len(instances)} cells"
    return cells


def read_lef(path):
    pins = {}
    obstructed = set()
    name = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": "", "use": "", "rects": []}
            elif words[0] == "OBS":
                name = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
                if name == "OBS":
                    obstructed.add(layer)
            elif name and name != "OBS" and words[0] == "RECT":
                pins[name]["rects"].append((layer,) + tuple(float(value) for value in words[1:5]))
    return pins, obstructed


# PLACE OF EACH PIN
def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def place_pins(die, pins):
    rows = []
    for name, pin in pins.items():
        if pin is None:
            miss(f"pin {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x1, y1, x2, y2 = pin["rects"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        rows.append({"name": name, "direction": pin["direction"], "layer": layer,
                     "x": x, "y": y, "edge": edge_of(die, x, y)})

    # Order along each edge, west to east on north and south, south to north on west and east.
    for edge in "NSWE":
        on_edge = [row for row in rows if row["edge"] == edge]
        on_edge.sort(key=lambda row: (row["x"], row["y"]) if edge in "NS" else (row["y"], row["x"]))
        for position, row in enumerate(on_edge, start=1):
            row["order"] = position
    return rows


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# CHECKS
def check_groups(die, rows):
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    results = []
    for row in rows:
        if row["layer"] not in SIGNAL_LAYERS:
            miss(f"pin {row['name']} is on {row['layer']}, outside the signal layers M2 to M7")
        owners = [group for group in GROUPS if re.match(group[1], row["name"])]
        if len(owners) != 1:
            miss(f"pin {row['name']} belongs to {len(owners)} floorplan groups, not one")

    for label, pattern, edge, along in GROUPS:
        members = [row for row in rows if re.match(pattern, row["name"])]
        faults = []
        if not members:
            faults.append("no pin")
        for row in members:
            if row["edge"] != edge:
                faults.append(f"{row['name']} on the {EDGE_NAMES[row['edge']]} edge")
                continue
            position = row["x"] if edge in "NS" else row["y"]
            if along == "west half" and position > middle:
                faults.append(f"{row['name']} at x {position:.3f} um, east of the middle")
            elif along == "east half" and position < middle:
                faults.append(f"{row['name']} at x {position:.3f} um, west of the middle")
            elif along == "middle" and abs(position - middle) > CENTRE_HALF_WIDTH:
                faults.append(f"{row['name']} at x {position:.3f} um, {abs(position - middle):.3f} um from the middle")
            elif along == "west end" and position > die[0] + WEST_END_SHARE * width:
                faults.append(f"{row['name']} at x {position:.3f} um, east of the west end")
        for fault in faults:
            miss(f"{label}: {fault}")
        place = EDGE_NAMES[edge] + " edge" + ("" if along == "anywhere" else f", {along}")
        results.append((label, len(members), place, "met" if not faults else f"{len(faults)} misses"))

    # The pass-through bus keeps its bit order from the west edge to the east edge.
    inputs = {bit(row["name"]): row for row in rows if row["name"].startswith("tm_in_data[")}
    outputs = {bit(row["name"]): row for row in rows if row["name"].startswith("tm_out_data[")}
    order_in = [index for index, _ in sorted(inputs.items(), key=lambda item: item[1]["y"])]
    order_out = [index for index, _ in sorted(outputs.items(), key=lambda item: item[1]["y"])]
    if len(order_in) != 512 or sorted(order_in) != sorted(order_out):
        miss(f"pass-through bus: {len(order_in)} bits in and {len(order_out)} bits out, not the same 512")
        same = "bits differ"
    elif order_in != order_out:
        first = next(place for place, (a, b) in enumerate(zip(order_in, order_out)) if a != b)
        miss(f"pass-through bus: bit order differs at place {first + 1} from the south, "
             f"tm_in_data[{order_in[first]}] against tm_out_data[{order_out[first]}]")
        same = "order differs"
    else:
        same = "met"
    offsets = [outputs[index]["y"] - inputs[index]["y"] for index in inputs if index in outputs]
    if offsets and max(offsets) - min(offsets) < 1e-3:
        heights = f"each out pin {offsets[0]:.3f} um above its in pin"
    elif offsets:
        heights = f"out pins {min(offsets):.3f} to {max(offsets):.3f} um above their in pins"
    else:
        heights = "no pair"
    results.append(("pass-through bit order, west to east", len(order_in), f"same order, {heights}", same))
    return results


def check_abstract(lef_path, pins, straps, rows):
    lef_pins, obstructed = read_lef(lef_path)
    before = len(misses)
    for row in rows:
        name = row["name"]
        if name not in lef_pins:
            miss(f"abstract: pin {name} is missing")
            continue
        wanted = [(layer, round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)) for layer, x1, y1, x2, y2 in pins[name]["rects"]]
        found = [(layer, round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)) for layer, x1, y1, x2, y2 in lef_pins[name]["rects"]]
        if sorted(wanted) != sorted(found):
            miss(f"abstract: pin {name} has shapes {found}, the layout {wanted}")
        if lef_pins[name]["direction"] != pins[name]["direction"]:
            miss(f"abstract: pin {name} is {lef_pins[name]['direction']}, the layout {pins[name]['direction']}")
    extra = set(lef_pins) - {row["name"] for row in rows} - set(SUPPLY_USE)
    for name in sorted(extra):
        miss(f"abstract: pin {name} is not in the layout")

    for net, use in SUPPLY_USE.items():
        pin = lef_pins.get(net)
        if pin is None:
            miss(f"abstract: no supply pin {net}")
            continue
        if pin["use"] != use:
            miss(f"abstract: {net} is USE {pin['use'] or 'none'}, not {use}")
        for layer in SUPPLY_LAYERS:
            layer_straps = [strap for strap in straps[net] if strap[0] == layer]
            if not layer_straps:
                miss(f"abstract: the layout has no {layer} strap of {net}")
            for strap in layer_straps:
                inside = any(rect[0] == layer and rect[1] <= strap[1] + 1e-3 and rect[2] <= strap[2] + 1e-3
                             and rect[3] >= strap[3] - 1e-3 and rect[4] >= strap[4] - 1e-3 for rect in pin["rects"])
                if not inside:
                    miss(f"abstract: the {layer} strap of {net} at {strap[1:]} is no pin shape")
    for layer in SUPPLY_LAYERS:
        if layer in obstructed:
            miss(f"abstract: {layer} is closed as an obstruction, so the chip grid can't reach the supply pins")
    if len(misses) > before:
        return f"{len(misses) - before} misses against the layout"
    supply = " and ".join(f"{net} ({SUPPLY_USE[net].lower()}) on {' and '.join(sorted({rect[0] for rect in lef_pins[net]['rects']}))}"
                          for net in SUPPLY_USE)
    return f"every signal pin has the layout's layer and shape, and {supply} cover every strap of the two layers"


# TABLE
def write_rst(path, source, die, rows, results, abstract):
    lines = [
        f".. Generated by scripts/pin_order.py from {source}; do not edit.",
        "",
        "Pin order",
        "=========",
        "",
        f"The die is {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um. Positions are the centres of the pin",
        "shapes in um from the lower left corner of the die. Pins are counted west to",
        "east along the north and south edges and south to north along the west and",
        "east edges. The supply pins VDD and VSS are left out. The pin cell is the only",
        "cell on the pin's net inside the block: an input buffered at the pin meets a",
        "buffer there, and an output names its driver. Where the net reaches more than",
        "one cell, the cells are counted.",
        "",
        ".. list-table:: Floorplan groups",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Pins",
        "     - Place",
        "     - Result",
    ]
    for label, count, place, result in results:
        lines += [f"   * - {label}", f"     - {count}", f"     - {place}", f"     - {result}"]
    lines += ["", f"Result: {'every group met' if not misses else f'{len(misses)} misses'}."]
    if abstract:
        lines += ["", f"Abstract: {abstract}."]
    lines += [
        "",
        ".. csv-table:: Pins",
        "   :header: Pin, Direction, Edge, Layer, X um, Y um, Order, Pin cell",
        "",
    ]
    rank = {"N": 0, "E": 1, "S": 2, "W": 3}
    for row in sorted(rows, key=lambda row: (rank[row["edge"]], row["order"])):
        lines.append(f"   ``{row['name']}``, {row['direction'].lower()}, {EDGE_NAMES[row['edge']]}, {row['layer']}, "
                     f"{row['x']:.3f}, {row['y']:.3f}, {row['order']}, {row['cell']}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin table and floorplan pin groups of the routed layout")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", help="abstract to hold to the same pins")
    parser.add_argument("--rst", help="reStructuredText table to write")
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if path and not os.path.isfile(path):
            stop(f"{path} is missing")
    die, pins, straps = read_def(args.def_file)
    if not pins:
        stop(f"{args.def_file} has no pins")
    rows = place_pins(die, pins)
    cells = port_cells(args.def_file, {row["name"] for row in rows})
    for row in rows:
        if row["name"] not in cells:
            miss(f"pin {row['name']} has no net in {args.def_file}")
        row["cell"] = cells.get(row["name"], "none")
    results = check_groups(die, rows)
    abstract = check_abstract(args.lef, pins, straps, rows) if args.lef else ""
    if args.rst:
        write_rst(args.rst, os.path.basename(args.def_file), die, rows, results, abstract)

    print(f"pin order: {len(rows)} signal pins, {len(misses)} misses" + (f", {args.rst}" if args.rst else ""))
    if misses:
        print("PIN ORDER FAILED")
        sys.exit(1)
    print("PIN ORDER PASSED")


if __name__ == "__main__":
    main()
