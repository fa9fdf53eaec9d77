#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import def_statements, read_config, read_lef_sizes

SLVT_LIMIT = 35.0
HOLD_CELL_LIMIT = 2200
HOLD_CELL = re.compile(r"^hold\d+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"


def fail(message):
    print(f"FAIL: {message}")
    print("TARGET CHECK FAILED")
    return 1


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    results = os.path.join(root, "build/flow/results/asap7/ranchi_mta/base")
    parser = argparse.ArgumentParser(description="Measures the SLVT share, the hold cells and the utilization of a layout.")
    parser.add_argument("layout", nargs="?", default=os.path.join(results, "6_final.def"))
    parser.add_argument("config", nargs="?", default=os.path.join(root, "flow/config.mk"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--hold-limit", type=int, default=HOLD_CELL_LIMIT,
                        help="most cells that the hold repairs may add (named hold<N>)")
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.config, arguments.lef):
        if not os.path.exists(path):
            return fail(f"{path} does not exist")

    # SETTINGS AND LEF
    settings = read_config(arguments.config)
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
    except (KeyError, ValueError):
        return fail(f"{arguments.config} gives no DIE_AREA or CORE_AREA")
    if len(die) != 4 or len(core) != 4:
        return fail(f"{arguments.config} gives no DIE_AREA or CORE_AREA")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sizes = read_lef_sizes(arguments.lef)
    if not sizes:
        return fail(f"no MACRO with a SIZE in {arguments.lef}")

    # LAYOUT
    with open(arguments.layout, errors="replace") as text:
        head = text.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    outline = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not outline:
        return fail(f"{arguments.layout} has no UNITS or DIEAREA line")
    layout_die = [int(value) / int(units.group(1)) for value in outline.groups()]
    if any(abs(first - second) > 0.01 for first, second in zip(layout_die, die)):
        return fail(f"die {layout_die} in {arguments.layout} differs from DIE_AREA {die} of the flow settings")

    masters = Counter()
    hold_cells = 0
    for statement in def_statements(arguments.layout, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            return fail(f"unreadable component in {arguments.layout}: {statement[:80]}")
        masters[words[2]] += 1
        if HOLD_CELL.match(words[1]):
            hold_cells += 1
    if not masters:
        return fail(f"{arguments.layout} has no COMPONENTS")
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        return fail(f"no LEF size for {len(unknown)} masters, for example {unknown[0]}")

    # COUNTS AND AREAS
    counts = Counter()
    areas = Counter()
    flavours = Counter()
    for master, count in masters.items():
        width, height = sizes[master]
        flavour = STANDARD_CELL.search(master)
        if master.startswith(FILL_PREFIXES):
            group = "fill"
        elif master.startswith(TAP_PREFIX):
            group = "tap"
        elif flavour:
            group = "cell"
            flavours[flavour.group(1)] += count
        else:
            group = "macro"
        counts[group] += count
        areas[group] += count * width * height

    if not counts["cell"]:
        return fail(f"{arguments.layout} holds no standard cell besides fill, decap and taps")

    slvt_share = 100.0 * flavours["SL"] / counts["cell"]
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / core_area

    print(f"layout: {arguments.layout}")
    print(f"{'group':8s} {'instances':>10s} {'area um2':>10s}")
    for group in ("cell", "tap", "macro", "fill"):
        print(f"{group:8s} {counts[group]:10d} {areas[group]:10.1f}")
    print(f"{'flavour':8s} {'cells':>10s} {'share':>10s}")
    for flavour in ("L", "SL", "R"):
        print(f"{flavour:8s} {flavours[flavour]:10d} {100.0 * flavours[flavour] / counts['cell']:9.2f}%")
    print(f"utilization: {utilization:.2f}% ({used:.0f} um2 of cells, taps and macros over a core of {core_area:.0f} um2)")

    print(f"hold cells: {hold_cells} (cells named hold<N>), limit {arguments.hold_limit}")

    misses = []
    if slvt_share > SLVT_LIMIT:
        misses.append(f"SLVT share {slvt_share:.2f}% of {counts['cell']} cells, limit {SLVT_LIMIT}%")
    else:
        print(f"SLVT share {slvt_share:.2f}% of {counts['cell']} cells, limit {SLVT_LIMIT}%")
    if hold_cells > arguments.hold_limit:
        misses.append(f"{hold_cells} hold cells, limit {arguments.hold_limit}")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print("TARGET CHECK FAILED")
        return 1
    print("TARGET CHECK PASSED")
    return 0

if __name__ == "__main__":
    sys.exit(main())
