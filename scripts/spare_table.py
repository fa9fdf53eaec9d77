#!/usr/bin/env python3

import argparse
import os
import sys
from collections import Counter, defaultdict

from check_floorplan import SRAM, Layout, read_lef_sizes
from spare_check import read_record

LOGIC = [
    ("aligner", "u_protection_core.u_aligner."),
    ("selector", "u_protection_core.u_path_selector."),
    ("configuration registers", "u_config_registers."),
]
DISTANCE_KINDS = [("a NAND2", "nand2"), ("a NOR2", "nor2"), ("an inverter", "inv"), ("a flop", "flop")]
FLOPS = ("SDFH", "DFFHQN", "DFFHQ", "DFFLQ")


def centre(layout, sizes, name):
    master, _, x, y, _ = layout.components[name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def band_of(x, y, srams):
    bottom = min(box[1] for box in srams)
    top = max(box[3] for box in srams)
    if y < bottom:
        return "south band"
    if y > top:
        return "north band"
    edges = sorted(srams)
    if x < edges[0][0]:
        return "west margin"
    if x > edges[-1][2]:
        return "east margin"
    gaps = [(left[2], right[0]) for left, right in zip(edges, edges[1:]) if right[0] - left[2] > 1.0]
    widest = max(gaps, key=lambda gap: gap[1] - gap[0])
    for number, (west, east) in enumerate(gap for gap in gaps if gap != widest):
        if west <= x <= east:
            return f"channel {number + 1}"
    return "centre column"


def table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the table of spare cell groups and their distances to the likeliest logic.")
    parser.add_argument("record", help="spare_cells.tsv of the spare cell stage")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="the routed layout", help="words that name the layout in the table's note")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    for path in (arguments.record, arguments.layout, arguments.lef):
        if not os.path.exists(path):
            print(f"SPARE TABLE FAIL: {path} does not exist")
            return 1

    spares = read_record(arguments.record)
    layout = Layout(arguments.layout)
    sizes = read_lef_sizes(arguments.lef)
    missing = [name for name in spares if name not in layout.components]
    if not spares or missing:
        print(f"SPARE TABLE FAIL: {len(missing)} of {len(spares)} recorded spares are not in {arguments.layout}")
        return 1

    srams = []
    for name, (master, _, x, y, _) in layout.components.items():
        if master == SRAM:
            width, height = sizes[master]
            srams.append((x, y, x + width, y + height))
    if not srams:
        print(f"SPARE TABLE FAIL: no {SRAM} in {arguments.layout}")
        return 1

    # GROUPS
    members = defaultdict(list)
    for name, (master, *_, group) in spares.items():
        members[group].append(name)
    kinds_of = {}
    group_rows = [["Group", "Centre x (um)", "Centre y (um)", "Region", "Cells", "Area (um2)", "Kinds"]]
    total_area = 0.0
    for group in sorted(members, key=lambda group: (group.rstrip("0123456789"), int(group[len(group.rstrip("0123456789")):]))):
        points = [centre(layout, sizes, name) for name in members[group]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        kinds = Counter(name.split("_")[-2] for name in members[group])
        kinds_of[group] = kinds
        area = sum(sizes[spares[name][0]][0] * sizes[spares[name][0]][1] for name in members[group])
        total_area += area
        group_rows.append([group, f"{x:.1f}", f"{y:.1f}", band_of(x, y, srams), str(len(members[group])), f"{area:.2f}",
                           ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))])

    # DISTANCES
    # Manhattan distance between cell centres, from each register of the logic
    # to the nearest spare of a kind; the table gives the farthest register.
    by_kind = defaultdict(list)
    for name in spares:
        by_kind[name.split("_")[-2]].append(centre(layout, sizes, name))
    distance_rows = [["Logic", "Registers"] + [f"Farthest from {label} (um)" for label, _ in DISTANCE_KINDS]]
    for label, prefix in LOGIC:
        registers = [name for name, (master, *_) in layout.components.items()
                     if name.replace("\\", "").startswith(prefix) and master.startswith(FLOPS)]
        if not registers:
            print(f"SPARE TABLE FAIL: no register under {prefix}")
            return 1
        row = [label, str(len(registers))]
        for _, kind in DISTANCE_KINDS:
            worst = None
            for register in registers:
                rx, ry = centre(layout, sizes, register)
                nearest = min(abs(rx - sx) + abs(ry - sy) for sx, sy in by_kind[kind])
                if worst is None or nearest > worst[0]:
                    worst = (nearest, register.replace("\\", ""))
            row.append(f"{worst[0]:.1f} (``{worst[1]}``)")
        distance_rows.append(row)

    lines = [
        "Spare cells",
        "===========",
        "",
        f"This file is generated by ``make spare-table`` (``scripts/spare_table.py``) from {arguments.source}.",
        "",
        f"The layout holds {len(spares):,} spare cells in {len(members)} groups, {total_area:.1f} um2 in all. "
        "Each group's inputs are tied to its own tie cell and its outputs are open. "
        "The centre is the mean of the group's cell centres.",
        "",
    ]
    lines += table(group_rows, [10, 8, 8, 12, 6, 8, 40])
    lines += [
        "",
        "Distances",
        "---------",
        "",
        "Each figure is the Manhattan distance between cell centres from the farthest register of the logic "
        "to its nearest spare of that kind, with that register's name.",
        "",
    ]
    lines += table(distance_rows, [14, 8, 20, 20, 20, 20])
    with open(arguments.output, "w") as text:
        text.write("\n".join(lines) + "\n")
    for row in distance_rows[1:]:
        print(" | ".join(row))
    print(f"wrote {arguments.output}: {len(members)} groups, {len(spares)} cells, {total_area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
