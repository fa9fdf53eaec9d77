#!/usr/bin/env python3
"""Find the registers whose next state the patched RTL changes, and write the
cells and connections that give them their new fan-in cones in the layout."""
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_reader import Netlist, NetlistError, plain  # noqa: E402

sys.setrecursionlimit(100000)

CELL = re.compile(r"^(?P<function>[A-Za-z]+\d*?)(x\d+p?\d*f?|xp\d+)?(DC)?_ASAP7_75t_(SL|L|R)$")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJ)$")
BUFFERS = re.compile(r"^(BUF|HB\d)$")
TIES = {"1'b0": "TIELOx1_ASAP7_75t_L", "1'b1": "TIEHIx1_ASAP7_75t_L"}
TIE_PINS = {"1'b0": "L", "1'b1": "H"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


class EcoError(Exception):
    pass


# NETLISTS
class FlatNetlist(Netlist):
    """The project's netlist reader, with bus bits joined and the ports kept."""

    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.loads = {}
        super().__init__(path)
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in self.output_pins(name) and isinstance(net, str):
                    self.loads.setdefault(net, []).append((name, pin))

    def _statement(self, words):
        words = join_bits(words)
        if words[0] in ("input", "output"):
            ports = self.inputs if words[0] == "input" else self.outputs
            width = None
            names = []
            for index, word in enumerate(words[1:-1], start=1):
                if word == "[" and index + 4 < len(words) and words[index + 2] == ":":
                    width = (int(words[index + 1]), int(words[index + 3]))
                elif word not in "[]:," and not word.isdigit():
                    names.append(plain(word))
            for name in names:
                if width is None:
                    ports.add(name)
                else:
                    high, low = max(width), min(width)
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            return
        super()._statement(words)
        if words[0] not in ("module", "assign", "wire") and len(words) > 2 and words[2] == "(":
            name = plain(words[1])
            master, pins = self.instances[name]
            for pin in [pin for pin, net in pins.items() if isinstance(net, list)]:
                nets = pins.pop(pin)
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            for pin, net in pins.items():
                if pin in self.output_pins(name):
                    self.drivers[net] = (name, pin)

    def output_pins(self, instance):
        master, pins = self.instances[instance]
        if master.startswith("fakeram"):
            return {pin for pin in pins if pin.startswith("rd_out")}
        return {pin for pin in pins if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")}


def join_bits(words):
    """Joins name [ 5 ] into name[5], as a bus bit is written in a pin."""
    joined = []
    index = 0
    while index < len(words):
        if (index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]"
                and words[index + 2].isdigit() and re.match(r"^\\?[A-Za-z_]", words[index])):
            joined.append(plain(words[index]) + "[" + words[index + 2] + "]")
            index += 4
        else:
            joined.append(words[index])
            index += 1
    return joined


def function(master):
    match = CELL.match(master)
    return match.group("function") if match else master


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_macro(master):
    return master.startswith("fakeram")


def is_clock_gate(master):
    return master.startswith("ICG")


def register_names(path):
    """Maps each kept register instance to its RTL name."""
    names = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[2]] = fields[0]
    return names


def stem(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# STRUCTURAL HASH
class Cones:
    """Canonical hash of the fan-in of every net, cut at registers, clock
    gates, macros, ports and constants. Buffers are looked through, and the
    inputs of a symmetric cell or of one group of an AND-OR cell are sorted."""

    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.registers = registers
        self.hashes = {}

    def leaf_name(self, instance):
        return self.registers.get(instance, stem(instance))

    def source(self, net):
        """The net after buffers, and its driver."""
        while True:
            if net in TIES or net in self.netlist.inputs:
                return net, None
            driver = self.netlist.driver(net)
            if driver is None:
                return net, None
            master, pins = self.netlist.instances[driver[0]]
            if BUFFERS.match(function(master)) and "A" in pins:
                net = pins["A"]
                continue
            return net, driver

    def of(self, net):
        if net in self.hashes:
            return self.hashes[net]
        base, _ = self.source(net)
        if base != net:
            digest = self.of(base)
        else:
            digest = hashlib.sha1(self.describe(net).encode()).hexdigest()
        self.hashes[net] = digest
        return digest

    def describe(self, net):
        if net in TIES:
            return "const " + net
        if net in self.netlist.inputs:
            return "port " + net
        _, driver = self.source(net)
        if driver is None:
            return "undriven " + net
        instance, pin = driver
        master, pins = self.netlist.instances[instance]
        if is_register(master) or is_macro(master) or is_clock_gate(master):
            return f"leaf {self.leaf_name(instance)} {pin}"
        groups = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in self.netlist.output_pins(instance):
                continue
            key = "all" if SYMMETRIC.match(function(master)) else re.sub(r"\d+$", "", input_pin)
            groups.setdefault(key, []).append(self.of(input_net))
        words = [f"{key}:{','.join(sorted(values))}" for key, values in sorted(groups.items())]
        return f"gate {function(master)} {pin} " + " ".join(words)


# FUNCTIONAL CHECK
def liberty_functions(paths):
    """The output functions of each cell of the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def verilog_name(name):
    return "\\" + name.replace(" ", "_") + " "


class Comparison:
    """Writes the cones of the named endpoints of one netlist as a
    combinational module, whose inputs are the cones' leaves."""

    def __init__(self, cones, functions, side):
        self.cones = cones
        self.functions = functions
        self.side = side
        self.lines = []
        self.leaves = set()
        self.done = {}

    def signal(self, net):
        if net in self.done:
            return self.done[net]
        if net in TIES:
            return net
        base, driver = self.cones.source(net)
        if base != net:
            self.done[net] = self.signal(base)
            return self.done[net]
        if net in self.cones.netlist.inputs:
            name = verilog_name("P:" + net)
            self.leaves.add(name)
        elif driver is None:
            name = verilog_name(f"U:{self.side}:{net}")
            self.leaves.add(name)
        else:
            instance, pin = driver
            master, pins = self.cones.netlist.instances[instance]
            function_text = self.functions.get(master, {}).get(pin)
            if is_register(master) or is_macro(master) or is_clock_gate(master) or function_text is None:
                if not (is_register(master) or is_macro(master) or is_clock_gate(master)):
                    raise EcoError(f"{master} has no function for {pin} in the Liberty files")
                name = verilog_name(f"L:{self.cones.leaf_name(instance)}/{pin}")
                self.leaves.add(name)
            else:
                name = verilog_name(f"{self.side}:{net}")
                self.done[net] = name
                inputs = {input_pin: self.signal(input_net) for input_pin, input_net in pins.items()
                          if input_pin not in self.cones.netlist.output_pins(instance)}
                expression = re.sub(r"[A-Za-z_]\w*", lambda word: inputs[word.group(0)], function_text)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                self.lines.append(f"  wire {name};\n  assign {name} = {expression};")
        self.done[net] = name
        return name


def changed_functions(old_cones, new_cones, keys, old_points, new_points, functions, work, jobs):
    """The endpoints among keys whose functions differ, by Yosys's equivalence
    proof of each endpoint's cone, in jobs parts run side by side."""
    parts = [keys[index::jobs] for index in range(jobs) if keys[index::jobs]]
    runs = []
    for number, part in enumerate(parts):
        folder = os.path.join(work, f"equiv{number}")
        os.makedirs(folder, exist_ok=True)
        write_miter(old_cones, new_cones, part, old_points, new_points, functions, os.path.join(folder, "cones.v"))
        script = "read_verilog cones.v; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status"
        runs.append((folder, part, subprocess.Popen(["yosys", "-q", "-l", "equiv.log", "-p", script], cwd=folder,
                                                    stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)))
    changed = []
    for folder, part, run in runs:
        status = run.wait()
        log = os.path.join(folder, "equiv.log")
        text = open(log).read() if os.path.exists(log) else ""
        summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if status != 0 or summary is None or int(summary.group(1)) + int(summary.group(2)) != len(part):
            raise EcoError(f"the equivalence run ended with status {status} and no complete summary, see {log}")
        unproven = set(re.findall(r"Unproven \$equiv \S+: \\E:(\S+)_gold ", text))
        if len(unproven) != int(summary.group(2)):
            raise EcoError(f"{summary.group(2)} unproven endpoints, {len(unproven)} read from {log}")
        changed += [key for key in part if f"{key[0]}/{key[1]}" in unproven]
    return sorted(changed)


def write_miter(old_cones, new_cones, keys, old_points, new_points, functions, path):
    sides = {"gold": Comparison(old_cones, functions, "o"), "gate": Comparison(new_cones, functions, "n")}
    outputs = {}
    for key in keys:
        outputs[key] = (sides["gold"].signal(old_points[key][2]), sides["gate"].signal(new_points[key][2]))
    # Each output is taken through its own XOR with a free input, because
    # outputs that share a net would be joined in one wire, and the proof
    # then pairs the wrong ends of the two netlists.
    names = {key: verilog_name(f"E:{key[0]}/{key[1]}") for key in keys}
    masks = {key: verilog_name(f"K:{key[0]}/{key[1]}") for key in keys}
    leaves = sorted(sides["gold"].leaves | sides["gate"].leaves | set(masks.values()))
    with open(path, "w") as out:
        for index, (module, side) in enumerate(sides.items()):
            ports = leaves + [names[key] for key in keys]
            out.write(f"module {module}(" + ", ".join(ports) + ");\n")
            out.writelines(f"  input {leaf};\n" for leaf in leaves)
            out.writelines(f"  output {names[key]};\n" for key in keys)
            out.write("\n".join(side.lines) + "\n")
            out.writelines(f"  assign {names[key]} = {outputs[key][index]} ^ {masks[key]};\n" for key in keys)
            out.write("endmodule\n")


def endpoints(netlist, registers):
    """Each functional input of a register, clock gate or macro, and each
    output port, by a key that names the same point in both syntheses."""
    points = {}
    for instance, (master, pins) in netlist.instances.items():
        if not (is_register(master) or is_macro(master) or is_clock_gate(master)):
            continue
        name = registers.get(instance, stem(instance)) if is_register(master) else instance
        for pin, net in pins.items():
            if pin in netlist.output_pins(instance) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if is_macro(master) and pin.startswith("clk"):
                continue
            points[(name, pin)] = (instance, pin, net)
    for port in netlist.outputs:
        points[(port, "port")] = (None, port, port)
    return points


# LAYOUT PATCH
class Patch:
    def __init__(self, old, new, layout, old_cones, new_cones, prefix):
        self.old = old
        self.new = new
        self.layout = layout
        self.old_cones = old_cones
        self.new_cones = new_cones
        self.prefix = prefix
        self.cells = {}
        self.nets = {}
        self.order = []
        self.added = {}
        self.old_instances = {source: instance for instance, source in old_cones.registers.items()}
        self.layout_registers = {}
        for instance, (master, _) in layout.instances.items():
            if is_register(master):
                self.layout_registers[stem(instance)] = instance

    def layout_instance(self, new_instance):
        name = self.new_cones.leaf_name(new_instance)
        old_instance = self.old_instances.get(name)
        for candidate in (old_instance, new_instance):
            if candidate and candidate in self.layout.instances:
                return candidate
        return self.layout_registers.get(stem(new_instance))

    def existing(self, net):
        """The layout net of a leaf of the cone: a register or macro output,
        or an input port. Gates in between are always copied, because the
        layout's repairs keep gate and net names but may change what a named
        net carries (an inverter moved in front of a gate complements it)."""
        if net in TIES:
            return None
        if net in self.new.inputs:
            return self.port_net(net)
        base, driver = self.new_cones.source(net)
        if driver is not None:
            instance, pin = driver
            master, _ = self.new.instances[instance]
            if is_register(master) or is_macro(master) or is_clock_gate(master):
                if instance in self.added:
                    return self.added[instance]
                target = self.layout_instance(instance) if is_register(master) else instance
                if target is None or target not in self.layout.instances:
                    return None
                layout_net = self.layout.pin_net(target, pin)
                if not isinstance(layout_net, str):
                    raise EcoError(f"{target}/{pin} is not connected in the layout")
                return layout_net
        return None

    def add_register(self, instance):
        """A register that only the new netlist has, with the layout
        registers on its clock that it reads or feeds, of which the nearest
        will lend it its clock net once it is placed."""
        master, pins = self.new.instances[instance]
        output = next(pin for pin in pins if pin in self.new.output_pins(instance))
        self.added[instance] = f"{self.prefix}n{plain(pins[output]).strip('_')}"
        clock = pins.get("CLK")
        related = [load for load, _ in self.new.loads.get(pins[output], [])]
        stack = [net for pin, net in pins.items() if pin not in self.new.output_pins(instance) and pin != "CLK"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            base, driver = self.new_cones.source(net)
            if driver is None:
                continue
            driver_master, driver_pins = self.new.instances[driver[0]]
            if is_register(driver_master):
                related.append(driver[0])
            elif not (is_macro(driver_master) or is_clock_gate(driver_master)):
                stack += [input_net for pin, input_net in driver_pins.items()
                          if pin not in self.new.output_pins(driver[0])]
        if not any(self.new.instances[other][1].get("CLK") == clock for other in related):
            related = [other for other, (other_master, other_pins) in self.new.instances.items()
                       if is_register(other_master) and other_pins.get("CLK") == clock]
        neighbours = []
        for other in related:
            target = self.layout_instance(other) if other != instance else None
            if (target and target in self.layout.instances and other not in self.added
                    and self.new.instances[other][1].get("CLK") == clock and target not in neighbours):
                neighbours.append(target)
        if not neighbours:
            raise EcoError(f"new register {instance} has no register on its clock in the layout")
        return master, output, self.added[instance], neighbours

    def port_net(self, port):
        """The input port's own buffer output where it has one, else the port."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1:
            instance, _ = loads[0]
            master, pins = self.layout.instances[instance]
            if master.startswith(("BUF", "HB")):
                return pins["Y"]
        return port

    def net(self, net):
        """The layout net that carries the new net, created where needed."""
        found = self.existing(net)
        if found is not None:
            return found
        if net in self.nets:
            return self.nets[net]
        base, driver = self.new_cones.source(net)
        if base != net:
            self.nets[net] = self.net(base)
            return self.nets[net]
        if net in TIES:
            name = f"{self.prefix}tie{len(self.cells)}"
            layout_net = f"{self.prefix}n_{name}"
            self.cells[name] = (TIES[net], {TIE_PINS[net]: layout_net})
            self.order.append(name)
            self.nets[net] = layout_net
            return layout_net
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        master, pins = self.new.instances[instance]
        if is_register(master):
            raise EcoError(f"register {instance} of the new netlist has no layout twin")
        if is_macro(master) or is_clock_gate(master):
            raise EcoError(f"{instance} of the new netlist is not in the layout")
        name = self.prefix + plain(instance).strip("_").replace(".", "_")
        layout_net = f"{self.prefix}n{plain(net).strip('_')}"
        self.nets[net] = layout_net
        connections = {pin: layout_net}
        for input_pin, input_net in pins.items():
            if input_pin not in self.new.output_pins(instance):
                connections[input_pin] = self.net(input_net)
        self.cells[name] = (master, connections)
        self.order.append(name)
        return layout_net


class FlatSource:
    """The net before any buffers, in the layout netlist."""

    def __init__(self, netlist):
        self.netlist = netlist

    def of(self, net):
        for _ in range(64):
            driver = self.netlist.driver(net)
            if driver is None:
                return net
            master, pins = self.netlist.instances[driver[0]]
            if not BUFFERS.match(function(master)) or "A" not in pins:
                return net
            net = pins["A"]
        return net


def tcl_list(words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the first synthesis")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--layout", help="netlist of the routed layout")
    parser.add_argument("--check", action="store_true",
                        help="only compare: pass when every input of the new netlist has its function in the old one")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports that the check leaves out, as globs")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the synthesis")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--jobs", type=int, default=8, help="equivalence runs side by side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.check and not args.layout:
        parser.error("--layout is needed unless --check is given")
    try:
        old = FlatNetlist(args.old)
        new = FlatNetlist(args.new)
        layout = None if args.check else FlatNetlist(args.layout)
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")

    old_cones = Cones(old, register_names(args.old_registers))
    new_cones = Cones(new, register_names(args.new_registers))

    # CHANGED ENDPOINTS
    old_points = endpoints(old, old_cones.registers)
    new_points = endpoints(new, new_cones.registers)
    if args.skip_ports:
        for points in (old_points, new_points):
            for key in [key for key in points if key[1] == "port"
                        and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.skip_ports)]:
                del points[key]
    restructured = [key for key in sorted(set(old_points) & set(new_points))
                    if old_cones.of(old_points[key][2]) != new_cones.of(new_points[key][2])]
    os.makedirs(args.out, exist_ok=True)
    try:
        changed = changed_functions(old_cones, new_cones, restructured, old_points, new_points,
                                    liberty_functions(args.liberty), args.out, args.jobs)
    except EcoError as error:
        sys.exit(f"eco_cones: {error}")
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if args.check:
        print(f"ECO CHECK inputs compared {len(set(old_points) & set(new_points))}, of other structure "
              f"{len(restructured)}, differing {len(changed)}, missing {len(added)}, only in {args.old} {len(removed)}")
        for name, pin in changed:
            print(f"  differs: {name} {pin}")
        for name, pin in added:
            print(f"  missing: {name} {pin}")
        print("ECO CHECK " + ("FAIL" if changed or added else "PASS"))
        sys.exit(1 if changed or added else 0)
    ports = [key for key in changed + added if key[1] == "port"]
    if ports:
        sys.exit(f"eco_cones: output ports change, which this ECO does not handle: {ports}")
    if any(not is_register(new.instances[new_points[key][0]][0]) for key in added):
        sys.exit(f"eco_cones: only new registers can be added, not {added}")

    # LAYOUT EDITS
    # Registers of the new netlist alone are created first, so that the
    # cones can read them. A changed clock gate enable is given to the copies
    # that the clock tree made of the gate too.
    patch = Patch(old, new, layout, old_cones, new_cones, args.prefix)
    new_registers = {}
    reconnect = []
    try:
        for instance in sorted({new_points[key][0] for key in added}):
            if instance in layout.instances:
                raise EcoError(f"new register {instance} is already in the layout")
            new_registers[instance] = patch.add_register(instance)
        for key in changed + added:
            instance, pin, net = new_points[key]
            master = new.instances[instance][0]
            if instance in new_registers:
                targets = [instance]
            elif is_register(master):
                targets = [patch.layout_instance(instance)]
            elif is_clock_gate(master):
                enable = layout.pin_net(instance, pin)
                source = FlatSource(layout).of(enable)
                targets = sorted(other for other, (other_master, other_pins) in layout.instances.items()
                                 if is_clock_gate(other_master) and pin in other_pins
                                 and FlatSource(layout).of(other_pins[pin]) == source)
            else:
                targets = [instance]
            if not targets or any(target is None or (target not in layout.instances and target not in new_registers)
                                  for target in targets):
                raise EcoError(f"{key[0]} is not in the layout")
            layout_net = patch.net(net)
            reconnect += [(target, pin, layout_net) for target in targets]
    except EcoError as error:
        sys.exit(f"eco_cones: {error}")

    created = sorted({net for _, (_, pins) in patch.cells.items() for net in pins.values()
                      if net.startswith(args.prefix)} | set(patch.added.values()))
    clash = [name for name in list(patch.cells) + created if name in layout.instances or name in layout.drivers
             or name in layout.loads]
    if clash:
        sys.exit(f"eco_cones: new names already in the layout: {clash[:5]}")

    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write(f"# generated by eco/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_nets " + tcl_list(created) + "\n")
        out.write("set eco_cells {\n")
        for name in patch.order:
            master, pins = patch.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{name} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for instance, (master, output, layout_net, neighbours) in sorted(new_registers.items()):
            out.write(f"  {{{{{instance}}} {master} {output} {{{layout_net}}} {tcl_list(neighbours)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for instance, pin, net in reconnect:
            out.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        out.write("}\n")

    with open(os.path.join(args.out, "changes.tsv"), "w") as out:
        out.write("# generated by eco/eco_cones.py\n# instance\tpin\tchange\tnet\n")
        for instance, pin, net in reconnect:
            change = "new" if instance in new_registers else "changed"
            out.write(f"{instance}\t{pin}\t{change}\t{net}\n")
        for name, pin in removed:
            out.write(f"{name}\t{pin}\tremoved\t-\n")

    registers = sorted({name for name, _ in changed})
    print(f"ECO CONES inputs of other structure {len(restructured)}, proved equal {len(restructured) - len(changed)}")
    print(f"ECO CONES registers changed {len(registers)}, inputs changed {len(changed)}, "
          f"removed {len(removed)}, new {len(added)}")
    for name in registers:
        print(f"  changed: {name}")
    for name in sorted(new_registers):
        print(f"  new: {name}, clocked as the nearest of {len(new_registers[name][3])} registers of its clock that it reads or feeds")
    for name, pin in removed:
        print(f"  removed: {name} {pin}")
    print(f"ECO CONES cells to add {len(patch.cells)}, new nets {len(created)}")


if __name__ == "__main__":
    main()
