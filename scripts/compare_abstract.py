#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    obs = sorted(" ".join(line.split()) for line in obstruction.group(1).splitlines() if line.strip()) if obstruction else []
    return name, (size.group(1), size.group(2)), pins, obs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        old = read_abstract(args.old)
        new = read_abstract(args.new)
    except (OSError, ValueError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    faults = []
    if old[0] != new[0]:
        faults.append(f"macro {old[0]} became {new[0]}")
    if old[1] != new[1]:
        faults.append(f"size {old[1][0]} x {old[1][1]} became {new[1][0]} x {new[1][1]}")
    for pin in sorted(set(old[2]) | set(new[2])):
        if pin not in new[2]:
            faults.append(f"pin {pin} is missing")
        elif pin not in old[2]:
            faults.append(f"pin {pin} is new")
        elif old[2][pin] != new[2][pin]:
            faults.append(f"pin {pin} differs: {old[2][pin]} against {new[2][pin]}")
    if old[3] != new[3]:
        faults.append(f"obstructions differ ({len(old[3])} lines against {len(new[3])})")

    shapes = sum(len(entry[2]) for entry in new[2].values())
    for fault in faults[:20]:
        print(f"ABSTRACT: {fault}")
    if faults:
        print(f"ABSTRACT FAIL: {len(faults)} differences in {len(new[2])} pins")
        return 1
    print(f"ABSTRACT PASS: size {new[1][0]} x {new[1][1]}, {len(new[2])} pins with {shapes} shapes "
          f"and {len(new[3])} obstruction lines as in {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
