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
    """The register record of synthesis: source register to fate, instance, pin, detail and polarity."""
    record = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
                continue
            record[words[0]] = (words[1], words[2], words[3], words[5], words[4])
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


# LATENCY PROBES
# Registers that the latency bench reads, by their RTL names, with their widths.
LATENCY_REGISTERS = [
    ("read_pointer", "u_protection_core.u_aligner.read_pointer", 25),
    ("distance", "u_protection_core.u_aligner.distance", 50),
    ("usable", "u_protection_core.u_aligner.usable", 2),
    ("selector_state", "u_protection_core.u_path_selector.state", 2),
    ("sel_valid", "u_protection_core.u_path_selector.sel_valid", 1),
    ("sel_position", "u_protection_core.u_path_selector.sel_position", 10),
    ("sel_block", "u_protection_core.u_path_selector.sel_block", 66),
    ("egress_free", "u_client_egress.free", 6),
]
LATENCY_SRAM = "u_protection_core.g_buffer[{path}].u_delay_buffer.g_sram[{index}].u_sram.u_ram"
SRAM_PINS = {"ce_in": "sram_enable", "we_in": "sram_write", "addr_in": "sram_address", "rd_out": "sram_data"}


def register_bits(record, name, width):
    """The record's entries for the bits of one register, lowest first."""
    if width == 1 and name in record:
        return [(name, record[name])]
    bits = []
    for index in range(width):
        key = f"{name}[{index}]"
        if key not in record:
            fail(f"the register record has no entry for {key}")
            continue
        bits.append((key, record[key]))
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]")
    extra = sorted(key for key in record if (match := pattern.fullmatch(key)) and int(match.group(1)) >= width)
    if extra:
        fail(f"the register record has more bits of {name} than the {width} that the bench reads, e.g. {extra[0]}")
    return bits


def bit_probe(netlist, source, entry, prefix):
    fate, instance, pin, polarity = entry[0], entry[1], entry[2], entry[4]
    if fate != "kept":
        fail(f"{source}: {fate} by synthesis ({entry[3]}), so the netlist has no register to read")
        return None
    if instance not in netlist.instances:
        fail(f"{source}: kept by synthesis as {instance}, which is not in the netlist")
        return None
    master, pins = netlist.instances[instance]
    if not master.startswith(("DFF", "SDF")):
        fail(f"{source}: kept by synthesis as {instance}, which is a {master}, not a flop")
        return None
    if pin not in pins:
        fail(f"{source}: the record names pin {pin} of {instance}, which the netlist does not connect")
        return None
    if polarity not in ("same", "inverted"):
        fail(f"{source}: polarity '{polarity}' in the register record")
        return None
    probe = f"{prefix}.{escaped(instance)}.{pin}"
    return f"~{probe}" if polarity == "inverted" else probe


def latency_main(arguments):
    label = "LATENCY PROBES"
    inputs = "the netlist or the register record"
    prefix = arguments.instance
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        fail(str(error))
        stop(label, inputs)
    try:
        record = read_record(arguments.listing)
    except OSError as error:
        fail(f"cannot read register record {arguments.listing}: {error.strerror}")
        stop(label, inputs)

    lines = []
    clock = None
    for signal, name, width in LATENCY_REGISTERS:
        lines.append(f"wire [{width - 1}:0] {signal};")
        for index, (source, entry) in enumerate(register_bits(record, name, width)):
            probe = bit_probe(netlist, source, entry, prefix)
            if probe is not None:
                lines.append(f"assign {signal}[{index}] = {probe};")
            if signal == "read_pointer" and index == 0 and probe is not None:
                clock = entry[1]
        lines.append("")

    # The aligner's own leaf clock paces the bench, and it must come from controller A.
    if clock is not None:
        root, inversions, _ = trace_clock(netlist, netlist.pin_net(clock, "CLK"), ROOTS)
        if root != "core" or inversions % 2:
            fail(f"{clock}: its clock traces to {root} through {inversions} inverters, expected controller A and none")
        lines.insert(0, f"wire core_clock = {prefix}.{escaped(clock)}.CLK;\n")

    srams = [LATENCY_SRAM.format(path=path, index=index) for path in range(2) for index in range(4)]
    lines.append("wire [7:0] sram_enable;")
    lines.append("wire [7:0] sram_write;")
    lines.append("wire [7:0][10:0] sram_address;")
    lines.append("wire [7:0][38:0] sram_data;")
    for number, name in enumerate(srams):
        if name not in netlist.instances or netlist.instances[name][0] != SRAM:
            fail(f"SRAM {name} is not in the netlist")
            continue
        pins = netlist.instances[name][1]
        root, _, _ = trace_clock(netlist, pins.get("clk"), ROOTS)
        if root != "core":
            fail(f"SRAM {name}: its clock traces to {root}, expected controller A")
        for pin, signal in SRAM_PINS.items():
            if pin not in pins:
                fail(f"SRAM {name} has no connection on {pin}")
                continue
            lines.append(f"assign {signal}[{number}] = {prefix}.{escaped(name)}.{pin};")
    if failures:
        stop(label, inputs)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    bits = sum(width for _, _, width in LATENCY_REGISTERS)
    print(f"latency probes: {bits} register bits of {len(LATENCY_REGISTERS)} registers and the pins of {len(srams)} SRAMs, "
          f"clock from {clock}/CLK")


def main():
    parser = argparse.ArgumentParser(description="Probe lists for the netlist simulations.")
    parser.add_argument("kind", choices=["scan", "capture", "reset", "latency"])
    parser.add_argument("netlist")
    parser.add_argument("listing", help="scan chain order file of the layout, for reset the reset register table, "
                        "for latency the register record of synthesis")
    parser.add_argument("output", help="SystemVerilog include to write")
    parser.add_argument("--record", help="register record of synthesis, for reset")
    parser.add_argument("--instance", default=INSTANCE, help="hierarchical name of the netlist in the bench")
    arguments = parser.parse_args()
    if arguments.kind == "reset":
        reset_main(arguments)
        return
    if arguments.kind == "latency":
        latency_main(arguments)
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
