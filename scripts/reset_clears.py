#!/usr/bin/env python3
"""List the registers that the core reset clears, for the crossing entry of the core reset.

The RTL is copied with the core reset held asserted in both domains, folded
by Yosys (constants only, no register optimisation), and every register or
clock-gate enable whose input is then a constant is taken as cleared.
Writes the TOML entry named on the command line.
"""
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "reset_clears"


def held_copy():
    design = json.loads((ROOT / "design.json").read_text())
    WORK.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if name.endswith("ranchi_mta.sv"):
            replaced = [
                ("    .reset     (core_reset),\n    .held      (core_reset_held)\n", "    .reset     (),\n    .held      (core_reset_held)\n"),
                ("    .reset     (core_reset_line_raw),\n", "    .reset     (),\n"),
                ("    core_reset_line_flop <= core_reset_line_raw;\n", "    core_reset_line_unused <= core_reset_line_raw;\n"),
                ("  logic core_reset_line_flop;\n", "  logic core_reset_line_unused;\n  logic core_reset_line_flop;\n  assign core_reset_line_flop = 1'b1;\n"),
                ("  logic core_reset;\n", "  logic core_reset;\n  assign core_reset = 1'b1;\n"),
                ("  logic core_reset_line_raw;\n", "  logic core_reset_line_raw;\n  assign core_reset_line_raw = 1'b1;\n"),
            ]
            for old, new in replaced:
                if text.count(old) != 1:
                    sys.exit(f"reset_clears: '{old.strip()}' is not found once in {name}")
                text = text.replace(old, new)
        copy = WORK / pathlib.Path(name).name
        copy.write_text(text)
        files.append(str(copy))
    files += [str(p) for p in sorted((ROOT / "tb" / "cells").glob("*.v"))]
    files += [str(p) for p in sorted((ROOT / "tb" / "models").glob("*.v"))]
    return design["top"], files


def fold(top, files):
    script = WORK / "fold.ys"
    netlist = WORK / "folded.json"
    script.write_text(
        f"read_slang --top {top} {' '.join(files)}\n"
        f"hierarchy -top {top}\nblackbox fakeram7_2048x39\nproc\nflatten\nmemory -nomap\nmemory_map\n"
        f"setattr -set keep 1 t:$dff t:$adff t:$dlatch\n"
        f"opt_expr\nopt_clean\nopt_expr\nopt_clean\nwrite_json {netlist}\n")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("reset_clears: Yosys failed\n" + run.stdout + run.stderr)
    return json.loads(netlist.read_text())["modules"][top]


def cleared_registers(module, reached):
    data_of = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$aldff"):
            for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                data_of[q_bit] = d_bit
    # The clock tree clones clock gates under names made from the gate's own
    # (brackets and dots as underscores), and a clone shares its enable
    mangled = {}
    for name in module["netnames"]:
        if name.endswith("u_icg.ENA"):
            mangled[re.sub(r"[][.]", "_", name[:-len(".ENA")])] = name
    cleared, kept, unknown = [], [], []
    for original in reached:
        register = original
        clone = re.fullmatch(r"clone_\d+_(.*)\.ENA", register)
        if clone and clone.group(1) in mangled:
            register = mangled[clone.group(1)]
        match = re.fullmatch(r"(.*?)(\[(\d+)\])?", register)
        name, index = match.group(1), int(match.group(3) or 0)
        net = module["netnames"].get(name) or module["netnames"].get(register)
        if net is None or (register not in module["netnames"] and index >= len(net["bits"])):
            unknown.append(original)
            continue
        bit = net["bits"][0 if register in module["netnames"] else index]
        if name.endswith("u_icg.ENA"):
            data = bit
        elif bit in data_of:
            data = data_of[bit]
        else:
            unknown.append(original)
            continue
        (cleared if isinstance(data, str) else kept).append(original)
    return cleared, kept, unknown


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_clears.py CROSSINGS_TSV OUT_TOML")
    top, files = held_copy()
    module = fold(top, files)
    reached = []
    for line in pathlib.Path(sys.argv[1]).read_text().splitlines()[1:]:
        field = line.split("\t")
        if field[0] == "func" and field[1] == "core_rst_n" and "release_stage" not in field[3]:
            reached.append(field[3])
    if not reached:
        sys.exit("reset_clears: the crossings table names no register reached by core_rst_n in func")
    listed, missed, unknown = (sorted(group) for group in cleared_registers(module, reached))
    print(f"reset_clears: {len(reached)} registers reached, {len(listed)} cleared, "
          f"{len(missed)} not cleared, {len(unknown)} not found in the folded RTL")
    for register in missed:
        print(f"  not cleared: {register}")
    for register in unknown:
        print(f"  not found: {register}")
    # A bus is named once when none of its reached bits is left out
    listed = sorted({re.sub(r"^clone_\d+_", "clone_*_", register) for register in listed})
    buses = {}
    for register in listed:
        buses.setdefault(re.sub(r"\[\d+\]$", "", register), []).append(register)
    refused = {re.sub(r"\[\d+\]$", "", register) for register in missed + unknown}
    names = []
    for bus, registers in sorted(buses.items()):
        if bus in refused or registers == [bus]:
            names += registers
        else:
            names.append(bus)
    listed = names
    lines = ["# Generated by scripts/reset_clears.py from the crossings table of a placed", "# netlist and the RTL. Do not edit.",
             "[[crossing]]", 'scheme = "other"', 'from = ["core_rst_n"]', "to = ["]
    lines += [f'  "{register}",' for register in listed]
    lines += ["]", 'modes = ["func"]',
              'reason = "registers that the core reset clears: each is held at its reset value while the reset is asserted, '
              'which lasts at least two edges, so a register that goes metastable at the asynchronous assertion settles '
              'at that value before the release"', ""]
    pathlib.Path(sys.argv[2]).write_text("\n".join(lines))
    return 1 if (missed or unknown) else 0


if __name__ == "__main__":
    sys.exit(main())
