#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

from netlist_reader import Netlist, NetlistError, escaped, trace_clock

CHAINS = 16
CHAIN_DOMAIN = ["core"] * 14 + ["line", "ring"]
DOMAINS = ["core", "line", "ring"]
ROOTS = {"u_clock_controller_a.": "core", "u_clock_controller_b.": "line", "u_ring_clock_mux.": "ring"}
SRAM = "fakeram7_2048x39"
INSTANCE = "dut"

failures = []


def fail(message):
    failures.append(message)
    print(f"error: {message}")


def stop(label, inputs="the netlist or order file"):
    print(f"{label} FAIL: {len(failures)} problems in {inputs}")
    sys.exit(1)


# ORDER FILE
def read_order(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read order file {path}: {error.strerror}")
        return []
    if not lines or lines[0].split() != ["chain", "domain", "position", "instance"]:
        fail(f"{path} does not start with the header 'chain domain position instance'")
        return []
    entries = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
            continue
        # The layout database escapes brackets and other characters.
        name = re.sub(r"\\(.)", r"\1", words[3])
        entries.append((int(words[0]), words[1], int(words[2]), name))
    if not entries:
        fail(f"{path} lists no flop")
    return entries


def check_chains(netlist, entries):
    chains = defaultdict(list)
    listed = set()
    for chain, domain, position, name in entries:
        if name in listed:
            fail(f"{name} is listed twice")
        listed.add(name)
        if name not in netlist.instances:
            fail(f"chain {chain} position {position}: {name} is not in the netlist")
            continue
        master = netlist.instances[name][0]
        if not master.startswith("SDFH"):
            fail(f"chain {chain} position {position}: {name} is a {master}, not a scan flop")
            continue
        root, inversions, _ = trace_clock(netlist, netlist.pin_net(name, "CLK"), ROOTS)
        if root != domain:
            fail(f"chain {chain} position {position}: {name} is listed in {domain} but clocked from {root}")
        elif inversions % 2:
            fail(f"{name}: its clock passes an odd number of inverters")
        chains[chain].append((position, domain, name))

    unlisted = [name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH") and name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no listed chain, e.g. {unlisted[0]}")

    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    ordered = {}
    for chain, members in sorted(chains.items()):
        members.sort()
        positions = [position for position, _, _ in members]
        if positions != list(range(len(members))):
            fail(f"chain {chain}: positions are not 0 to {len(members) - 1} without gaps")
        domains = {domain for _, domain, _ in members}
        expected = CHAIN_DOMAIN[chain] if chain < CHAINS else None
        if domains != {expected}:
            fail(f"chain {chain}: domains {sorted(domains)}, expected {expected}")
        ordered[chain] = [name for _, _, name in members]
    return ordered


# SCAN SHIFT PROBES
def write_scan(path, ordered):
    flops = [(chain, position, name) for chain, names in sorted(ordered.items()) for position, name in enumerate(names)]
    lengths = [len(ordered.get(chain, [])) for chain in range(CHAINS)]
    with open(path, "w") as output:
        output.write(f"localparam int CHAINS = {CHAINS};\n")
        output.write(f"localparam int FLOPS = {len(flops)};\n")
        output.write(f"localparam int LONGEST = {max(lengths)};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam int FLOP_CHAIN [FLOPS] = '{{{', '.join(str(chain) for chain, _, _ in flops)}}};\n")
        output.write(f"localparam int FLOP_POSITION [FLOPS] = '{{{', '.join(str(position) for _, position, _ in flops)}}};\n\n")
        output.write("logic [FLOPS-1:0] flop_state;\n\n")
        for index, (_, _, name) in enumerate(flops):
            output.write(f"assign flop_state[{index}] = {INSTANCE}.{escaped(name)}.QN;\n")
        output.write("\nfunction automatic string flop_name(int index);\n  case (index)\n")
        for index, (_, _, name) in enumerate(flops):
            output.write(f"    {index}: return \"{name}\";\n")
        output.write("    default: return \"?\";\n  endcase\nendfunction\n")
    print(f"scan probes: {len(flops)} flops on {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")


# CAPTURE PROBES
def leaf_clocks(netlist, ordered):
    """One register pin for every distinct leaf clock net, and every SRAM clock pin."""
    registers = [name for chain in sorted(ordered) for name in ordered[chain]]
    listed = set(registers)
    registers += sorted(name for name, (master, _) in netlist.instances.items()
                        if master.startswith(("DFF", "SDF")) and name not in listed)
    nets = {}
    counts = defaultdict(int)
    for name in registers:
        net = netlist.pin_net(name, "CLK")
        root, inversions, gates = trace_clock(netlist, net, ROOTS)
        if root is None:
            continue
        counts[net] += 1
        if net not in nets:
            nets[net] = (name, "CLK", root, inversions, bool(gates))
    leaves = list(nets.values())
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master == SRAM:
            root, inversions, gates = trace_clock(netlist, pins.get("clk"), ROOTS)
            if root is None:
                fail(f"SRAM {name}: its clock traces to no controller")
                continue
            leaves.append((name, "clk", root, inversions, bool(gates)))
    for name, _, root, inversions, _ in leaves:
        if inversions % 2:
            fail(f"{name}: its clock passes an odd number of inverters")
    return leaves, counts


def ring_registers(netlist, ordered):
    """Every register of the ring domain: the ring chain in order, then those on no chain."""
    chains = [chain for chain in sorted(ordered) if CHAIN_DOMAIN[chain] == "ring"]
    if len(chains) != 1:
        fail(f"{len(chains)} chains of the ring domain, expected one")
        return None, []
    chain = chains[0]
    listed = {name for names in ordered.values() for name in names}
    off_chain = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not master.startswith(("DFF", "SDF")) or name in listed:
            continue
        root, _, _ = trace_clock(netlist, pins.get("CLK"), ROOTS)
        if root == "ring":
            off_chain.append(name)
    registers = []
    for position, name in enumerate(ordered[chain]):
        registers.append((name, position))
    registers += [(name, -1) for name in off_chain]
    for name, position in registers:
        master, pins = netlist.instances[name]
        if "D" not in pins or not ({"QN", "Q"} & set(pins)):
            fail(f"ring register {name} ({master}) has no D pin or no Q or QN pin")
        if position >= 0 and "SE" not in pins:
            fail(f"ring register {name} ({master}) is on chain {chain} but has no SE pin")
    return chain, registers


def controller_outputs(netlist):
    """The clock gate output and the clock output of each controller."""
    outputs = []
    for prefix in ("u_clock_controller_a.", "u_clock_controller_b."):
        found = {}
        for kind, pin in (("ICG", "GCLK"), ("AO22", "Y")):
            cells = [name for name, (master, _) in netlist.instances.items()
                     if name.startswith(prefix) and master.startswith(kind)]
            if len(cells) != 1:
                fail(f"{len(cells)} {kind} cells in {prefix.rstrip('.')}, expected one")
                return []
            found[kind] = (cells[0], pin)
        outputs.append((prefix.rstrip("."), found["ICG"], found["AO22"]))
    return outputs


def write_ring(output, netlist, chain, registers, controllers):
    count = len(registers)
    output.write(f"\nlocalparam int RING_CHAIN = {chain};\n")
    output.write(f"localparam int RING_CHAIN_LENGTH = {sum(1 for _, position in registers if position >= 0)};\n")
    output.write(f"localparam int RING_REGISTERS = {count};\n")
    output.write(f"localparam int RING_POSITION [RING_REGISTERS] = '{{{', '.join(str(position) for _, position in registers)}}};\n\n")
    output.write("logic [RING_REGISTERS-1:0] ring_data;\n")
    output.write("logic [RING_REGISTERS-1:0] ring_state;\n")
    output.write("logic [RING_REGISTERS-1:0] ring_scan_enable;\n")
    output.write("logic [RING_REGISTERS-1:0] ring_scan_in;\n\n")

    # The state is read as QN, which every stage of a chain passes on.
    for index, (name, position) in enumerate(registers):
        pins = netlist.instances[name][1]
        instance = f"{INSTANCE}.{escaped(name)}"
        state = f"{instance}.QN" if "QN" in pins else f"~{instance}.Q"
        output.write(f"assign ring_data[{index}] = {instance}.D;\n")
        output.write(f"assign ring_state[{index}] = {state};\n")
        enable, scan_in = (f"{instance}.SE", f"{instance}.SI") if position >= 0 else ("1'b0", f"{instance}.D")
        output.write(f"assign ring_scan_enable[{index}] = {enable};\n")
        output.write(f"assign ring_scan_in[{index}] = {scan_in};\n")
    output.write("\nfunction automatic string ring_name(int index);\n  case (index)\n")
    for index, (name, _) in enumerate(registers):
        output.write(f"    {index}: return \"{name}\";\n")
    output.write("    default: return \"?\";\n  endcase\nendfunction\n")

    output.write("\nlogic [1:0] controller_gate;\n")
    output.write("logic [1:0] controller_clock;\n\n")
    for index, (_, (gate, gate_pin), (mux, mux_pin)) in enumerate(controllers):
        output.write(f"assign controller_gate[{index}] = {INSTANCE}.{escaped(gate)}.{gate_pin};\n")
        output.write(f"assign controller_clock[{index}] = {INSTANCE}.{escaped(mux)}.{mux_pin};\n")
    output.write("\nfunction automatic string controller_name(int index);\n  case (index)\n")
    for index, (name, _, _) in enumerate(controllers):
        output.write(f"    {index}: return \"{name}\";\n")
    output.write("    default: return \"?\";\n  endcase\nendfunction\n")

    on_chain = sum(1 for _, position in registers if position >= 0)
    print(f"capture probes: ring: {count} registers, {on_chain} on chain {chain} and {count - on_chain} on no chain")
    for name, (gate, gate_pin), (mux, mux_pin) in controllers:
        print(f"capture probes: {name}: {gate}/{gate_pin} and {mux}/{mux_pin}")


def write_capture(path, netlist, leaves, counts, longest, ring, controllers):
    per_domain = defaultdict(lambda: [0, 0, 0])
    for name, pin, root, _, gated in leaves:
        if pin == "CLK":
            per_domain[root][1 if gated else 0] += 1
            per_domain[root][2] += counts[netlist.pin_net(name, pin)]
    for domain in DOMAINS:
        if per_domain[domain][0] == 0:
            fail(f"no register of the {domain} domain has an ungated clock")
    srams = [name for name, pin, root, _, _ in leaves if pin == "clk" and root == "core"]
    if not srams:
        fail("no SRAM clocked from controller A")
    with open(path, "w") as output:
        output.write(f"localparam int LONGEST = {longest};\n")
        output.write(f"localparam int LEAVES = {len(leaves)};\n")
        codes = {"core": 0, "line": 1, "ring": 2}
        output.write(f"localparam int LEAF_DOMAIN [LEAVES] = '{{{', '.join(str(codes[root]) for _, _, root, _, _ in leaves)}}};\n")
        output.write(f"localparam bit LEAF_GATED [LEAVES] = '{{{', '.join(str(int(gated)) for *_, gated in leaves)}}};\n")
        output.write(f"localparam bit LEAF_SRAM [LEAVES] = '{{{', '.join(str(int(pin == 'clk')) for _, pin, *_ in leaves)}}};\n\n")
        output.write("logic [LEAVES-1:0] leaf_clock;\n\n")
        for index, (name, pin, *_) in enumerate(leaves):
            output.write(f"assign leaf_clock[{index}] = {INSTANCE}.{escaped(name)}.{pin};\n")
        output.write("\nfunction automatic string leaf_name(int index);\n  case (index)\n")
        for index, (name, pin, *_) in enumerate(leaves):
            output.write(f"    {index}: return \"{name}/{pin}\";\n")
        output.write("    default: return \"?\";\n  endcase\nendfunction\n")
        write_ring(output, netlist, *ring, controllers)
    for domain in DOMAINS:
        ungated, gated, registers = per_domain[domain]
        print(f"capture probes: {domain}: {ungated} ungated and {gated} gated leaf nets, {registers} registers behind them")
    print(f"capture probes: SRAM clock pins: {len(srams)}")
    if len(ring[1]) != per_domain["ring"][2]:
        fail(f"{len(ring[1])} ring registers found, but {per_domain['ring'][2]} registers behind the ring leaf nets")


# RESET PROBES
def read_resets(path):
    """Reset registers of the RTL: name, domains, whether it drives anything, aliases."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read reset register table {path}: {error.strerror}")
        return []
    if not lines or lines[0].split("\t") != ["register", "reset", "value", "fanout", "aliases"]:
        fail(f"{path} does not start with the header 'register reset value fanout aliases'")
        return []
    registers = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 5 or words[3] not in ("yes", "no"):
            fail(f"{path}:{number}: cannot read '{line}'")
            continue
        domains = []
        for port in words[1].split(","):
            domain = port.removesuffix("_rst_n")
            if domain not in DOMAINS:
                fail(f"{path}:{number}: {words[0]} is reset by {port}, which is no domain's reset")
            domains.append(domain)
        names = [words[0]] + ([] if words[4] == "-" else words[4].split(","))
        registers.append((names, domains, words[3] == "yes"))
    if not registers:
        fail(f"{path} lists no register")
    return registers


def read_record(path):
    """The register record of synthesis: source register to fate, instance, pin and detail."""
    record = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
                continue
            record[words[0]] = (words[1], words[2], words[3], words[5])
    return record


def flop_instances(netlist):
    """Flop instances by the register name in front of the suffix that synthesis adds."""
    flops = {}
    for name, (master, _) in netlist.instances.items():
        if master.startswith(("DFF", "SDF")):
            flops.setdefault(name.split("$", 1)[0], []).append(name)
    return flops


def match_resets(netlist, registers, record):
    flops = flop_instances(netlist)
    watched = []
    dropped = []
    for names, domains, live in registers:
        entry = next((record[name] for name in names if name in (record or {})), None)
        if entry and entry[0] != "kept":
            dropped.append(f"{names[0]}: {entry[0]} by synthesis ({entry[3]})")
            continue
        if entry:
            instance, pin = entry[1], entry[2]
            if instance not in netlist.instances:
                fail(f"{names[0]}: kept by synthesis as {instance}, which is not in the netlist")
                continue
            master = netlist.instances[instance][0]
            if not master.startswith(("DFF", "SDF")):
                fail(f"{names[0]}: kept by synthesis as {instance}, which is a {master}, not a flop")
                continue
        else:
            found = sorted({instance for name in names for instance in flops.get(name, [])})
            if len(found) > 1:
                fail(f"{names[0]}: {len(found)} flops carry its name, e.g. {found[0]} and {found[1]}")
                continue
            if not found:
                if live:
                    fail(f"{names[0]}: no flop of the netlist carries its name" +
                         ("" if record is None else ", and the register record has no entry for it"))
                else:
                    dropped.append(f"{names[0]}: not in the netlist, and it drives nothing in the RTL")
                continue
            instance = found[0]
            pin = "QN" if "QN" in netlist.instances[instance][1] else "Q"
        watched.append((instance, pin, domains))
    return watched, dropped


def write_resets(path, watched):
    count = len(watched)
    with open(path, "w") as output:
        output.write(f"localparam int REGISTERS = {count};\n")
        for domain in DOMAINS:
            bits = "".join("1" if domain in domains else "0" for _, _, domains in reversed(watched))
            output.write(f"localparam logic [REGISTERS-1:0] {domain.upper()}_RESET = {count}'b{bits};\n")
        output.write("\nlogic [REGISTERS-1:0] register_state;\n\n")
        for index, (instance, pin, _) in enumerate(watched):
            output.write(f"assign register_state[{index}] = {INSTANCE}.{escaped(instance)}.{pin};\n")
        output.write("\nfunction automatic string register_name(int index);\n  case (index)\n")
        for index, (instance, _, _) in enumerate(watched):
            output.write(f"    {index}: return \"{instance}\";\n")
        output.write("    default: return \"?\";\n  endcase\nendfunction\n")
    for domain in DOMAINS:
        print(f"reset probes: {domain}: {sum(1 for *_, domains in watched if domain in domains)} registers")


def reset_main(arguments):
    label = "RESET PROBES"
    inputs = "the netlist, the reset register table or the register record"
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        fail(str(error))
        stop(label, inputs)
    registers = read_resets(arguments.listing)
    record = None
    if arguments.record:
        try:
            record = read_record(arguments.record)
            print(f"reset probes: register record {arguments.record}, {len(record)} entries")
        except OSError as error:
            print(f"reset probes: no register record ({arguments.record}: {error.strerror}), "
                  "so registers are found by instance name and fates are not checked")
    if failures:
        stop(label, inputs)

    watched, dropped = match_resets(netlist, registers, record)
    for line in dropped:
        print(f"reset probes: not watched: {line}")
    if failures:
        stop(label, inputs)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    write_resets(arguments.output, watched)
    print(f"reset probes: {len(watched)} of {len(registers)} reset registers of the RTL watched, {len(dropped)} not in the netlist")


def main():
    parser = argparse.ArgumentParser(description="Probe lists for the netlist simulations.")
    parser.add_argument("kind", choices=["scan", "capture", "reset"])
    parser.add_argument("netlist")
    parser.add_argument("listing", help="scan chain order file of the layout, or for reset the reset register table")
    parser.add_argument("output", help="SystemVerilog include to write")
    parser.add_argument("--record", help="register record of synthesis, for reset")
    arguments = parser.parse_args()
    if arguments.kind == "reset":
        reset_main(arguments)
        return
    label = "SCAN PROBES" if arguments.kind == "scan" else "CAPTURE PROBES"

    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        fail(str(error))
        stop(label)
    entries = read_order(arguments.listing)
    if failures:
        stop(label)
    ordered = check_chains(netlist, entries)
    if failures:
        stop(label)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    if arguments.kind == "scan":
        write_scan(arguments.output, ordered)
    else:
        leaves, counts = leaf_clocks(netlist, ordered)
        ring = ring_registers(netlist, ordered)
        controllers = controller_outputs(netlist)
        if failures:
            stop(label)
        write_capture(arguments.output, netlist, leaves, counts, max(len(names) for names in ordered.values()),
                      ring, controllers)
    if failures:
        os.remove(arguments.output)
        stop(label)


if __name__ == "__main__":
    main()
