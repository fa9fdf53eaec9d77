#!/usr/bin/env python3

import argparse
import os
import sys

from check_floorplan import Layout

OUTPUT_PINS = {"Y", "QN", "L"}


def read_input_pins(folder):
    inputs = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    inputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[macro].add(pin)
    return inputs


def read_record(path):
    spares = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient, group = line.rstrip("\n").split("\t")
            spares[name] = (master, float(x), float(y), orient, group)
    return spares


# The database writes R0 and MX rows as N and FS.
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a layout to the list written where they were created.")
    parser.add_argument("record", help="spare_cells.tsv of the spare cell stage")
    parser.add_argument("layout", help="DEF to check, normally the final one")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    for path in (arguments.record, arguments.layout, arguments.lef):
        if not os.path.exists(path):
            print(f"FAIL: {path} does not exist")
            print("SPARE CHECK FAILED")
            return 1

    spares = read_record(arguments.record)
    input_pins = read_input_pins(arguments.lef)
    layout = Layout(arguments.layout)
    faults = []
    if not spares:
        faults.append(f"{arguments.record} lists no spare cell")

    # PLACES AND MASTERS
    for name, (master, x, y, orient, group) in sorted(spares.items()):
        found = layout.components.get(name)
        if found is None:
            faults.append(f"{name} is missing")
            continue
        found_master, status, found_x, found_y, found_orient = found
        if found_master != master:
            faults.append(f"{name} is a {found_master}, created as {master}")
        if abs(found_x - x) > 0.0005 or abs(found_y - y) > 0.0005:
            faults.append(f"{name} stands at ({found_x}, {found_y}), created at ({x}, {y})")
        if found_orient != ORIENTS.get(orient, orient):
            faults.append(f"{name} has orientation {found_orient}, created as {orient}")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}, not fixed")

    unlisted = sorted(name for name in layout.components if name.startswith("spare_") and name not in spares)
    for name in unlisted:
        faults.append(f"{name} is in the layout but was not created by the spare stage")

    # TIES
    # Every pin of a spare is on its group's tie net, outputs aside, which
    # stay open. Only the tie cell drives that net.
    tied = 0
    for (owner, pin), net in layout.pin_net.items():
        if owner not in spares:
            continue
        group = spares[owner][4]
        tie_net = f"spare_{group}_tie0"
        is_tie_cell = owner == f"spare_{group}_tie_1"
        if pin in OUTPUT_PINS and not is_tie_cell:
            faults.append(f"{owner}/{pin} drives {net}")
        elif net != tie_net:
            faults.append(f"{owner}/{pin} is on {net}, not on {tie_net}")
        else:
            tied += 1
    for name, (master, *_, group) in sorted(spares.items()):
        if name not in layout.components:
            continue
        if master not in input_pins:
            faults.append(f"no LEF macro {master}")
            continue
        loose = sorted(pin for pin in input_pins[master] if (name, pin) not in layout.pin_net)
        if loose:
            faults.append(f"{name} has open inputs {loose}")
    for group in sorted({entry[4] for entry in spares.values()}):
        members = layout.nets.get(f"spare_{group}_tie0")
        if members is None:
            faults.append(f"no tie net for group {group}")
            continue
        strangers = [f"{owner}/{pin}" for owner, pin in members if owner != "PIN" and spares.get(owner, ("",) * 5)[4] != group]
        if strangers:
            faults.append(f"tie net of {group} also reaches {strangers[:3]}")

    groups = len({entry[4] for entry in spares.values()})
    print(f"record: {arguments.record}")
    print(f"layout: {arguments.layout}")
    print(f"{len(spares)} spare cells in {groups} groups, {tied} pins on their tie nets")
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: {len(faults) - 40} more")
    if faults:
        print("SPARE CHECK FAILED")
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
