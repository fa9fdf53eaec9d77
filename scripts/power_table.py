#!/usr/bin/env python3

import argparse
import csv
import itertools
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist_reader import OUTPUT_PINS, Netlist, NetlistError

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DOMAINS = ["clk_core", "clk_line", "clk_ring", "scan_clk"]
CONTROLLERS = ["u_clock_controller_a", "u_clock_controller_b", "u_ring_clock_mux"]
SUB_UNITS = re.compile(r"^u_protection_core\.(g_buffer\[\d+\]\.u_delay_buffer|g_decoder\[\d+\]\.u_secded_decoder"
                       r"|u_aligner|u_path_selector)\.")
ENABLE_TYPES = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
SYNTH_TYPE = re.compile(r"\$_\w+_$")
REGISTER_MASTERS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
BUFFER_MASTERS = ("BUF", "INV", "HB", "CKINV")
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
NAMED_ROWS = {"scan enable", "input ports", "unconnected"}

# The specification's assumption for each SRAM, which sign-off adds to the
# Liberty power of the macro.
SRAM_ASSUMED_W = 0.004

# Registers that one clock gate drives in the routed layout (3 to 19), for the
# number of new gates that a bank needs.
REGISTERS_PER_GATE = 16

# Every ungated bank larger than this needs its reason below.
UNGATED_LIMIT = 16
ALIGNER_REASON = ("the aligner and selector are proved against their mutants as logic on one clock, and a gate "
                  "there stops that proof")
RING_REASON = "ring domain at 100 MHz, where a flop costs about a tenth of a core flop and the tree has no gate"
UNGATED_REASONS = {
    "u_line_transmitter.block": "loads in almost every line cycle, because the mapper fills every free slot with "
                                "an idle block",
    "u_client_egress.m_axis_tdata": "its load (pop) follows m_axis_tready, the latest input path of the block",
    "u_client_egress.read_select": "its load (pop) follows m_axis_tready, the latest input path of the block",
    "u_protection_core.u_aligner.read_pointer": "its enable is the aligner's decision, which must settle in one "
                                                "cycle",
    "u_protection_core.u_aligner.distance": ALIGNER_REASON,
    "u_protection_core.u_aligner.target": ALIGNER_REASON,
    "u_protection_core.u_aligner.next_pointer": ALIGNER_REASON,
    "u_protection_core.u_path_selector.odd_block": ALIGNER_REASON,
    "u_protection_core.u_path_selector.sel_block": "no enable, it takes a block or the idle block in every cycle, "
                                                   "and " + ALIGNER_REASON,
    "u_protection_core.stage_position": "no enable, the read tags shift by one stage in every cycle beside the "
                                        "SRAM read",
    "u_rate_adapter.fill": "no enable, it counts the writes and the read of its client in every cycle, and a "
                           "client has only 5 bits",
    "u_rate_adapter.write_pointer": "no enable, it advances by the write count in every cycle, and a client has "
                                    "only 4 bits",
    "u_status_bridge.copy_count": RING_REASON,
    "u_config_registers.calendar": RING_REASON + ", loaded by register writes",
}

REPORT_TOLERANCE_MW = 1e-6
# The clock-pin session must give the sign-off's power to this share, or its
# split is not trusted.
REPRODUCTION_LIMIT = 0.005
# A gated bank's enable against the rate of its gated clock in the sign-off's
# activity, and a bank's Q changes against its enable, in points of a percent.
AGREEMENT_POINTS = 2.0
# The probe and the sign-off run the same test in two simulators, whose random
# generators give different frames from the same seed. The load on the client
# side therefore differs between the two runs (by 5% in the workload), while
# the line side follows the calendar. The probe's share of a bank in these
# units is scaled by the two runs' accepted upstream beats per core cycle
# before it is compared.
CLIENT_UNITS = ("u_client_ingress", "u_encoder_66b", "u_rate_adapter", "u_decoder_66b", "u_client_egress")
# The Liberty energy of the clock pin against the clock-pin session.
LIBERTY_LIMIT = 0.02
CHECKED_REGISTERS = 3


class TableError(Exception):
    pass


# READERS
def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def read_power(path):
    with open_text(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise TableError(f"{path}: the columns are {header}, not {COLUMNS}")
        power = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: a power field is not a number")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
                raise TableError(f"{path}:{number}: the parts of {row[0]} do not add up to its total")
            power[row[0]] = (row[1], internal, switching, leakage)
    if not power:
        raise TableError(f"{path}: no instance")
    return power


def read_slews(path):
    with open_text(path) as source:
        reader = csv.reader(source, delimiter="\t")
        if next(reader, None) != ["instance", "rise_ns", "fall_ns"]:
            raise TableError(f"{path}: not a table of clock pin slews")
        return {row[0]: (float(row[1]), float(row[2])) for row in reader}


def read_report(path):
    try:
        figures = json.load(open_text(path))["figures"]
    except (ValueError, KeyError) as error:
        raise TableError(f"cannot read the figures of {path}: {error}")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise TableError(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_groups(path):
    groups = defaultdict(set)
    for line in open_text(path):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
    if not groups["clock"] or not groups["sequential"]:
        raise TableError(f"{path} has no GROUP lines for the clock and sequential cells")
    return groups


def read_run(path):
    """The core cycles and the accepted upstream beats of one bench run."""
    figures = {}
    for line in open_text(path):
        match = re.match(r"^FIGURE cycles (\d+)$", line) or re.match(r"^SUMMARY upstream: (\d+) beats", line)
        if match:
            figures["cycles" if line.startswith("FIGURE") else "beats"] = int(match.group(1))
    if set(figures) != {"cycles", "beats"}:
        raise TableError(f"{path} lacks the run's FIGURE cycles or SUMMARY upstream line")
    if figures["cycles"] <= 0:
        raise TableError(f"{path}: no core cycle in the run")
    return figures


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in open_text(path):
        match = ACTIVITY.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise TableError(f"{path} sets no activity")
    return activity


def read_probe(path):
    banks = {}
    accesses = {}
    sram_gates = {}
    verdict = None
    for line in open_text(path).read().splitlines():
        words = line.split()
        if line.startswith("ENABLE PROBE "):
            verdict = line
        elif words[:1] == ["ENABLE"] and len(words) >= 8:
            clock, kind, name, bits, edges, low = words[1:7]
            if int(edges) <= 0:
                raise TableError(f"{path}: no clock edge for {name}")
            banks[name] = {"clock": clock, "kind": kind, "bits": int(bits), "low": int(low) / int(edges),
                           "enable": " ".join(words[7:])}
        elif words[:1] == ["ACCESS"] and len(words) == 5:
            accesses[words[1]] = tuple(int(word) for word in words[2:])
        elif words[:2] == ["SRAM", "GATE"] and len(words) == 5:
            edges, open_edges = int(words[3]), int(words[4])
            if edges <= 0:
                raise TableError(f"{path}: no clock edge for the gate of {words[2]}")
            sram_gates[words[2]] = open_edges / edges
    if verdict != "ENABLE PROBE PASS":
        raise TableError(f"{path}: the probe did not pass ({verdict or 'no verdict'})")
    if not banks or not accesses:
        raise TableError(f"{path} has no ENABLE or ACCESS lines")
    return banks, accesses, sram_gates


# LIBERTY
def braced(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise TableError("unbalanced braces in a Liberty file")


def pin_power(library, cell, pin):
    """The internal power groups of a pin: (when, rise table, fall table)."""
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", library)
    if not match:
        raise TableError(f"no cell {cell} in the Liberty files")
    body = braced(library, match.end())
    match = re.search(rf"\b(?:pin|bus)\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
    if not match:
        raise TableError(f"no pin {pin} of {cell} in the Liberty files")
    body = braced(body, match.end())
    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", body):
        group = braced(body, match.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        tables = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"{edge}\s*\(\s*\w+\s*\)", group)
            if table is None:
                continue
            content = braced(group, table.end())
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', content)
            values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', content)
            tables[edge] = ([float(value) for value in index.group(1).split(",")] if index else [],
                            [float(value) for value in values.group(1).split(",")])
        groups.append((when.group(1) if when else "", tables))
    if not groups:
        raise TableError(f"pin {pin} of {cell} has no internal power")
    return groups


def lookup(table, slew):
    index, values = table
    if not index or len(values) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= slew)
    fraction = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def holds(when, state):
    """A Liberty condition in sum-of-products form, such as
    "(D * SE * !SI) + (!D * !SE)", for the levels in state."""
    if not when:
        return True
    for term in when.split("+"):
        literals = [literal.strip() for literal in term.strip().strip("()").split("*")]
        if any(not re.fullmatch(r"!?\w+", literal) for literal in literals):
            raise TableError(f"cannot read the Liberty condition {when}")
        if all(state[literal.lstrip("!")] != literal.startswith("!") for literal in literals):
            return True
    return False


def clock_pin_energy(groups, duties, rise_slew, fall_slew):
    """Energy per rising and per falling clock edge, each state weighted by
    the chance of its pins' levels."""
    pins = sorted(duties)
    rise = fall = 0.0
    for levels in itertools.product([False, True], repeat=len(pins)):
        state = dict(zip(pins, levels))
        chance = math.prod(duties[pin] if level else 1.0 - duties[pin] for pin, level in state.items())
        if chance == 0.0:
            continue
        for when, tables in groups:
            if holds(when, state):
                if "rise_power" in tables:
                    rise += chance * lookup(tables["rise_power"], rise_slew)
                if "fall_power" in tables:
                    fall += chance * lookup(tables["fall_power"], fall_slew)
    return rise, fall


def liberty_units(library):
    """Seconds of the time unit and joules of the energy unit (capacitance
    unit times the square of the voltage unit)."""
    scale = {"ps": 1e-12, "ns": 1e-9, "ff": 1e-15, "pf": 1e-12, "V": 1.0, "mV": 1e-3}
    time = re.search(r'time_unit\s*:\s*"1(\w+)"', library)
    voltage = re.search(r'voltage_unit\s*:\s*"1(\w+)"', library)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", library)
    if not (time and voltage and capacitance) or not {time.group(1), voltage.group(1),
                                                        capacitance.group(1).lower()} <= set(scale):
        raise TableError("no time, voltage or capacitance unit in a Liberty file")
    return scale[time.group(1)], scale[capacitance.group(1).lower()] * scale[voltage.group(1)] ** 2


# NAMES
def unit_of(name):
    """The unit of an instance of the RTL, None for one that the layout made."""
    if "." not in name:
        return None
    match = SUB_UNITS.match(name)
    if match:
        return "u_protection_core." + match.group(1)
    first, second = name.split(".")[:2]
    if first.startswith("g_path["):
        return f"{first}.{second}"
    return first


def bank_of(name):
    parts = []
    for part in SYNTH_TYPE.sub("", name).split("."):
        if re.fullmatch(r"(g_path|g_buffer|g_decoder|g_sram)\[\d+\]", part):
            parts.append(part)
        else:
            parts.append(re.sub(r"\[\d+\]", "", part))
    return ".".join(parts)


def gate_origins(gates):
    """The RTL gate of every gate cell. The tree builder copies a gate under a
    flat name (clone_N_ and the path with every bracket and dot turned into an
    underscore)."""
    flat = {re.sub(r"[\[\].]", "_", gate): gate for gate in gates if not gate.startswith("clone_")}
    return {gate: flat.get(re.sub(r"^clone_\d+_", "", gate), gate) for gate in gates}


def gate_label(cells, origins):
    """The RTL clock gates behind a set of gate cells, with indices folded."""
    if not cells:
        return ""
    rtl = {origins.get(cell, cell) for cell in cells}
    shapes = defaultdict(list)
    for gate in rtl:
        name = re.sub(r"\.u_icg$", "", gate)
        shapes[re.sub(r"\[\d+\]", "[]", name)].append(re.findall(r"\[(\d+)\]", name))
    folded = []
    for shape, indices in sorted(shapes.items()):
        parts = shape.split("[]")
        kept = [values[0] if len(set(values)) == 1 else "*" for values in zip(*indices)]
        folded.append("".join(part + (f"[{kept[index]}]" if index < len(kept) else "")
                              for index, part in enumerate(parts)))
    return (f"{', '.join(code(name) for name in folded)} ({len(rtl)} in the RTL, {len(cells)} "
            f"cell{'s' if len(cells) > 1 else ''})")


def controller_of(name):
    for prefix in CONTROLLERS:
        if name.startswith(prefix + "."):
            return prefix
    return None


def flavour_of(master):
    if master.startswith("fakeram"):
        return "SRAM"
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else "other"


def clock_part(name, master):
    if controller_of(name):
        return "controller"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_leaf"):
        return "leaf buffers"
    if master.startswith(BUFFER_MASTERS):
        return "trunk and tree buffers"
    return "other clock cells"


# NETLIST GRAPH
class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.outputs = {}
        self.inputs = defaultdict(list)
        self.drivers = {}
        for name, (_master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    net = self.canonical(net)
                    if pin in OUTPUT_PINS:
                        self.outputs[name] = net
                        self.drivers[net] = name
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

    def canonical(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net


def output_ports(path):
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", open_text(path).read(), re.M):
        for name in (word.strip() for word in match.group(3).split(",")):
            if match.group(1) is None:
                ports.add(name)
            else:
                high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                ports.update(f"{name}[{index}]" for index in range(low, high + 1))
    return ports


def trace_clocks(graph, clock_cells):
    """Label every clock net with its domain and the last clock gate above it.
    The functional clocks go first, so that the controllers' muxes take their
    domain and not that of scan_clk."""
    label = {}
    cell_domain = {}
    for port in DOMAINS:
        stack = [(port, None)]
        while stack:
            net, gate = stack.pop()
            if net in label:
                continue
            label[net] = (port, gate)
            for name, _pin in graph.loads.get(net, []):
                if name not in clock_cells or name in cell_domain:
                    continue
                cell_domain[name] = port
                below = gate
                if graph.netlist.instances[name][0].startswith("ICG") and controller_of(name) is None:
                    below = name
                if name in graph.outputs:
                    stack.append((graph.outputs[name], below))
    return label, cell_domain


def scan_clock_tree(graph, clock_cells):
    """The buffers that carry scan_clk to the controllers. Sign-off does not
    count them as clock cells in the functional mode, where scan_clk is idle."""
    tree = set()
    stack = ["scan_clk"]
    while stack:
        net = stack.pop()
        for name, _pin in graph.loads.get(net, []):
            master = graph.netlist.instances[name][0]
            if name in tree or name in clock_cells or not master.startswith(BUFFER_MASTERS):
                continue
            tree.add(name)
            if name in graph.outputs:
                stack.append(graph.outputs[name])
    return tree


# COMBINATIONAL ATTRIBUTION
def attribute_logic(graph, kinds, register_unit, gate_unit, ports):
    """The units whose register, SRAM, clock gate or controller inputs each
    logic or hold cell feeds. A cell that feeds only ports takes the units of
    the registers that feed it."""
    carried = ("logic", "hold")

    def endpoint(name, pin):
        kind = kinds[name]
        if kind == "register":
            return "scan enable" if pin == "SE" else register_unit[name]
        if kind == "sram":
            return unit_of(name)
        if kind == "clock":
            return "scan enable" if pin == "SE" else gate_unit.get(name) or controller_of(name) or "clock network"
        return None

    def walk(start, memory, neighbours, combine):
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            if name in memory:
                continue
            following = neighbours(name)
            if not ready:
                stack.append((name, True))
                stack.extend((other, False) for other, _pin in following
                             if other and kinds.get(other) in carried and other not in memory)
                continue
            memory[name] = frozenset(combine(name, following))

    forward = {}

    def fanout(name):
        net = graph.outputs.get(name)
        return graph.loads.get(net, []) if net is not None else []

    def forward_units(name, loads):
        units = set()
        for load, pin in loads:
            units |= forward.get(load, set()) if kinds[load] in carried else {endpoint(load, pin)} - {None}
        if graph.outputs.get(name) in ports:
            units.add("port")
        return units

    backward = {}

    def fanin(name):
        return [(graph.drivers.get(net), None) for net in graph.inputs.get(name, [])]

    def backward_units(_name, drivers):
        units = set()
        for driver, _pin in drivers:
            if driver is None:
                units.add("input ports")
            elif kinds[driver] in carried:
                units |= backward.get(driver, set())
            elif kinds[driver] == "register":
                units.add(register_unit[driver])
            elif kinds[driver] == "sram":
                units.add(unit_of(driver))
        return units

    attributed = {}
    for name, kind in kinds.items():
        if kind not in carried:
            continue
        walk(name, forward, fanout, forward_units)
        units = set(forward[name]) - {"port"}
        if not units:
            walk(name, backward, fanin, backward_units)
            units = set(backward[name]) or {"unconnected"}
        attributed[name] = units
    return attributed


# FORMATTING
def mw(value_w):
    return f"{value_w * 1e3:.3f}"


def uw(value_w):
    return f"{value_w * 1e6:.1f}"


def code(name):
    return name if name in NAMED_ROWS else f"``{name}``"


def list_table(header, rows):
    def quoted(cells):
        return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)

    lines = [".. csv-table::", f"   :header: {quoted(header)}", ""]
    lines.extend(f"   {quoted(row)}" for row in rows)
    return "\n".join(lines) + "\n"


# BUILD
def main():
    parser = argparse.ArgumentParser(description="Takes the sign-off's power of a routed layout apart by cause.")
    parser.add_argument("signoff", help="sign-off output folder (power/, activity/, report.json)")
    parser.add_argument("netlist", help="routed netlist that the sign-off read")
    parser.add_argument("--split", required=True, help="folder of the clock-pin session")
    parser.add_argument("--probe", required=True, help="log of the enable probe")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    try:
        return build(arguments)
    except (TableError, NetlistError) as error:
        print(f"POWER TABLE FAIL: {error}")
        return 1


def build(arguments):
    signoff = Path(arguments.signoff)
    split = Path(arguments.split)
    power = read_power(signoff / "power/instances.tsv")
    report = read_report(signoff / "report.json")
    groups = read_groups(signoff / "power/clocks.log")
    activity = read_activity(signoff / "activity/activity.tcl")
    full = read_power(split / "full.tsv")
    clock_only = read_power(split / "clock_pins.tsv")
    slews = read_slews(split / "clock_slews.tsv")
    probe, accesses, sram_gates = read_probe(arguments.probe)
    probe_run = read_run(arguments.probe)
    signoff_run = read_run(signoff / "activity/run.log")
    netlist = Netlist(arguments.netlist)
    ports = output_ports(arguments.netlist)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    checks = []
    sections = []

    # TOTALS AGAINST THE REPORT
    srams = sorted(name for name, values in power.items() if values[0].startswith("fakeram"))
    if not srams:
        raise TableError("the instance file holds no SRAM")
    assumed_w = SRAM_ASSUMED_W * len(srams)
    sums = [sum(values[index] for values in power.values()) for index in (1, 2, 3)]
    instances_w = sum(sums)
    macro_w = sum(sum(power[name][1:]) for name in srams) + assumed_w
    for figure, value_w in [("power_mw", instances_w + assumed_w), ("internal_power_mw", sums[0]),
                            ("switching_power_mw", sums[1]), ("leakage_power_mw", sums[2]),
                            ("macro_power_mw", macro_w)]:
        if abs(value_w * 1e3 - report[figure]) > REPORT_TOLERANCE_MW * max(1.0, report[figure]):
            raise TableError(f"the instance file gives {value_w * 1e3:.6f} mW for {figure}, "
                             f"the report {report[figure]:.6f} mW")
    checks.append(f"the instance file and {len(srams)} SRAMs at {SRAM_ASSUMED_W * 1e3:.0f} mW give the report's "
                  f"power_mw, macro_power_mw and the three parts")

    # KINDS OF INSTANCE
    scan_tree = scan_clock_tree(Graph(netlist), groups["clock"])
    kinds = {}
    for name, (master, _pins) in netlist.instances.items():
        if name not in power:
            raise TableError(f"{name} of the netlist has no power in the instance file")
        if master.startswith(PHYSICAL_MASTERS):
            kinds[name] = "physical"
        elif master.startswith("fakeram"):
            kinds[name] = "sram"
        elif master.startswith(REGISTER_MASTERS):
            kinds[name] = "register"
        elif name in groups["clock"] or name in scan_tree:
            kinds[name] = "clock"
        elif name.startswith("hold"):
            kinds[name] = "hold"
        else:
            kinds[name] = "logic"
    # The netlist leaves out the cells without a signal pin.
    for name in set(power) - set(kinds):
        if not power[name][0].startswith(PHYSICAL_MASTERS):
            raise TableError(f"{name} of the instance file is not in the netlist")
        kinds[name] = "physical"
    dynamic = {name: values[1] + values[2] for name, values in power.items()}

    # REPRODUCTION OF THE SIGN-OFF
    electrical = [name for name, kind in kinds.items() if kind != "physical"]
    missing = [name for name in electrical if name not in full]
    if missing:
        raise TableError(f"the clock-pin session lacks {len(missing)} instances, such as {missing[0]}")
    session_w = sum(sum(full[name][1:]) for name in electrical)
    reproduction = session_w / instances_w - 1.0
    if abs(reproduction) > REPRODUCTION_LIMIT:
        raise TableError(f"the clock-pin session gives {session_w * 1e3:.3f} mW, {reproduction * 100:+.2f}% "
                         f"from the sign-off's {instances_w * 1e3:.3f} mW")
    checks.append(f"the clock-pin session gives the sign-off's power to {reproduction * 100:+.4f}% "
                  f"({session_w * 1e3:.4f} mW)")

    # CLOCKS OF THE REGISTERS
    graph = Graph(netlist)
    label, cell_domain = trace_clocks(graph, groups["clock"] | scan_tree)
    registers = {}
    for name, kind in kinds.items():
        if kind not in ("register", "sram"):
            continue
        if name not in clock_only:
            raise TableError(f"the clock-pin session has no power for {name}")
        pins = netlist.instances[name][1]
        clock_net = graph.canonical(pins.get("CLK") or pins.get("clk") or "")
        domain, gate = label.get(clock_net, ("none", None))
        driver = graph.drivers.get(clock_net)
        sinks = len(graph.loads.get(clock_net, [])) or 1
        registers[name] = {"unit": unit_of(name) or "layout", "bank": bank_of(name), "domain": domain, "gate": gate,
                           "pin": clock_only[name][1], "net": power[driver][2] / sinks if driver in power else 0.0,
                           "kind": kind, "enable": bool(ENABLE_TYPES.search(name))}
    unclocked = [name for name, entry in registers.items() if entry["domain"] == "none"]
    if unclocked:
        raise TableError(f"{len(unclocked)} registers have no clock from a port, such as {unclocked[0]}")
    register_unit = {name: entry["unit"] for name, entry in registers.items()}

    # Each clock gate serves the unit of most of its registers.
    served = defaultdict(lambda: defaultdict(int))
    for entry in registers.values():
        if entry["gate"]:
            served[entry["gate"]][entry["unit"]] += 1
    gate_unit = {gate: max(units.items(), key=lambda item: item[1])[0] for gate, units in served.items()}
    gates = [name for name, kind in kinds.items()
             if kind == "clock" and netlist.instances[name][0].startswith("ICG") and not controller_of(name)]
    for name in gates:
        gate_unit.setdefault(name, unit_of(name) or "none")
    origins = gate_origins(gates)
    unmatched = sorted(name for name, origin in origins.items() if origin.startswith("clone_"))
    if unmatched:
        raise TableError(f"{len(unmatched)} copied clock gates match no gate of the netlist, such as {unmatched[0]}")

    attributed = attribute_logic(graph, kinds, register_unit, gate_unit, ports)

    # SUMMARY
    table = defaultdict(lambda: [0, 0.0, 0.0])
    clock_parts = defaultdict(lambda: [0, 0.0, 0.0])

    def add(group, count, dynamic_w, leakage_w):
        table[group][0] += count
        table[group][1] += dynamic_w
        table[group][2] += leakage_w

    for name, kind in kinds.items():
        master, _internal, _switching, leakage = power[name]
        if kind == "physical":
            add("Fill, decap and tap cells", 1, dynamic[name], leakage)
        elif kind == "clock":
            domain = cell_domain.get(name, "none")
            add(f"Clock network, {domain}", 1, dynamic[name], leakage)
            part = clock_parts[(domain, clock_part(name, master))]
            part[0] += 1
            part[1] += dynamic[name]
            part[2] += leakage
        elif kind == "register":
            entry = registers[name]
            add(f"Register clock pins, {'gated' if entry['gate'] else 'ungated'}", 1, entry["pin"], 0.0)
            add("Register data, scan and state", 0, dynamic[name] - entry["pin"], leakage)
        elif kind == "sram":
            add("SRAMs, Liberty view", 1, dynamic[name], leakage)
        elif kind == "hold":
            add("Hold buffers", 1, dynamic[name], leakage)
        else:
            add("Combinational logic and buffers", 1, dynamic[name], leakage)
    table["Register data, scan and state"][0] = sum(1 for kind in kinds.values() if kind == "register")
    table["SRAMs, 4 mW each (specification)"] = [len(srams), assumed_w, 0.0]

    order = [f"Clock network, {domain}" for domain in DOMAINS] + [
        "Register clock pins, ungated", "Register clock pins, gated", "Register data, scan and state",
        "Combinational logic and buffers", "Hold buffers", "SRAMs, Liberty view",
        "SRAMs, 4 mW each (specification)", "Fill, decap and tap cells"]
    strays = sorted(set(table) - set(order))
    if strays:
        raise TableError(f"instances outside every group: {', '.join(strays)}")
    total_dynamic = sum(table[group][1] for group in order)
    total_leakage = sum(table[group][2] for group in order)
    residual_w = total_dynamic + total_leakage - report["power_mw"] * 1e-3
    if abs(residual_w) * 1e3 > REPORT_TOLERANCE_MW * report["power_mw"]:
        raise TableError(f"the groups miss the sign-off's total by {residual_w * 1e3:.6f} mW")
    checks.append(f"the groups add up to the report's power_mw, residual {residual_w * 1e3:.1e} mW")
    rows = [[group, f"{table[group][0]:,}", mw(table[group][1]), mw(table[group][2]),
             mw(table[group][1] + table[group][2])] for group in order]
    rows.append(["Total", f"{sum(table[group][0] for group in order):,}", mw(total_dynamic), mw(total_leakage),
                 mw(total_dynamic + total_leakage)])
    rows.append(["Sign-off ``power_mw``", "", "", "", f"{report['power_mw']:.3f}"])
    rows.append(["Residual", "", "", "", f"{residual_w * 1e3:.1e}"])
    sections.append(("Summary", list_table(["Group", "Instances", "Internal and switching, mW", "Leakage, mW",
                                            "Total, mW"], rows)))

    def group_mw(names):
        return sum(table[group][1] + table[group][2] for group in names) * 1e3

    sections.append(("Sign-off groups", list_table(["Sign-off figure", "Report, mW", "Groups above", "Sum, mW"], [
        ["``clock_power_mw``", f"{report['clock_power_mw']:.3f}", "clock networks of clk_core, clk_line, clk_ring",
         f"{group_mw(order[0:3]):.3f}"],
        ["``sequential_power_mw``", f"{report['sequential_power_mw']:.3f}", "register clock pins and data",
         f"{group_mw(order[4:7]):.3f}"],
        ["``combinational_power_mw``", f"{report['combinational_power_mw']:.3f}",
         "combinational, hold and the scan_clk tree", f"{group_mw(order[7:9] + order[3:4]):.3f}"],
        ["``macro_power_mw``", f"{report['macro_power_mw']:.3f}", "SRAMs", f"{group_mw(order[9:11]):.3f}"],
        ["``power_mw - macro_power_mw``", f"{report['power_mw'] - report['macro_power_mw']:.3f}",
         "all but the SRAMs", f"{group_mw(order[0:9]):.3f}"],
    ])))

    # CLOCK TREES
    rows = []
    for domain in DOMAINS + ["none"]:
        for part in ["trunk and tree buffers", "leaf buffers", "controller", "clock gates", "other clock cells"]:
            count, dynamic_w, leakage_w = clock_parts.get((domain, part), [0, 0.0, 0.0])
            if count:
                rows.append([domain, part, f"{count:,}", uw(dynamic_w), uw(leakage_w)])
    sections.append(("Clock trees", list_table(["Clock", "Part", "Cells", "Internal and switching, uW",
                                                "Leakage, uW"], rows)))

    # REGISTER CLOCK PINS BY UNIT
    units = defaultdict(lambda: {"gates": [0, 0.0], "gated": [0, 0.0], "ungated": [0, 0.0], "data": 0.0})
    for name, entry in registers.items():
        if entry["kind"] == "register":
            unit = units[(entry["domain"], entry["unit"])]
            side = unit["gated" if entry["gate"] else "ungated"]
            side[0] += 1
            side[1] += entry["pin"]
            unit["data"] += dynamic[name] - entry["pin"]
    for name in gates:
        unit = units[(cell_domain.get(name, "none"), gate_unit[name])]
        unit["gates"][0] += 1
        unit["gates"][1] += sum(power[name][1:])
    rows = []
    for (domain, unit), entry in sorted(units.items(), key=lambda item: (
            DOMAINS.index(item[0][0]), -(item[1]["gated"][1] + item[1]["ungated"][1]))):
        rows.append([domain, code(unit), f"{entry['gates'][0]}", uw(entry["gates"][1]), f"{entry['gated'][0]:,}",
                     uw(entry["gated"][1]), f"{entry['ungated'][0]:,}", uw(entry["ungated"][1]), uw(entry["data"])])
    sections.append(("Register clock pins by unit", list_table(
        ["Clock", "Unit", "Clock gates", "Gates, uW", "Gated registers", "Their clock pins, uW",
         "Ungated registers", "Their clock pins, uW", "Register data, uW"], rows)))

    # CHECK OF THE SPLIT AGAINST THE LIBERTY
    # Register clock pins are computed a second time from the Liberty energy
    # of the CLK pin, weighted by the states of the data pins, at the session's
    # slews and the clock rate of the sign-off's activity.
    library = {}
    for flavour in FLAVOURS:
        found = sorted(Path(arguments.liberty).glob(f"asap7sc7p5t_SEQ_{FLAVOURS[flavour]}_SS_nldm_*.lib"))
        if len(found) != 1:
            raise TableError(f"no single SEQ library of {FLAVOURS[flavour]} in {arguments.liberty}")
        library[flavour] = found[0].read_text()
    time_unit, energy_unit = liberty_units(library["L"])
    samples = []
    candidates = sorted(name for name, entry in registers.items()
                        if entry["kind"] == "register" and power[name][0].startswith("SDFH"))
    for wanted in ("ungated, idle", "ungated, busy", "gated, busy"):
        for name in candidates:
            entry = registers[name]
            busy = activity.get(f"{name}.QN", (0.0, 0.0))[0] > 0.0
            if wanted == f"{'gated' if entry['gate'] else 'ungated'}, {'busy' if busy else 'idle'}":
                samples.append((wanted, name))
                if sum(1 for kind, _name in samples if kind == wanted) == CHECKED_REGISTERS:
                    break
    rows = []
    for wanted, name in samples:
        master = power[name][0]
        flavour = master.rsplit("_", 1)[1]
        groups_of_pin = pin_power(library[flavour], master, "CLK")
        duties = {pin: activity[f"{name}.{pin}"][1] for pin in ("D", "SE", "SI", "QN")}
        rise_ns, fall_ns = slews[name]
        rise, fall = clock_pin_energy(groups_of_pin, duties, rise_ns * 1e-9 / time_unit, fall_ns * 1e-9 / time_unit)
        edges = activity[f"{name}.CLK"][0] / 2
        liberty_w = (rise + fall) * energy_unit * edges
        pin_w = registers[name]["pin"]
        if abs(liberty_w / pin_w - 1.0) > LIBERTY_LIMIT:
            raise TableError(f"{name}: the clock-pin session gives {pin_w * 1e9:.1f} nW, the Liberty energy "
                             f"{liberty_w * 1e9:.1f} nW")
        rows.append([code(name), master, wanted, f"{edges / 1e6:.1f}", f"{(rise + fall):.3f}", f"{liberty_w * 1e9:.1f}",
                     f"{pin_w * 1e9:.1f}", f"{dynamic[name] * 1e9:.1f}"])
    if len(rows) < 3 * CHECKED_REGISTERS:
        raise TableError("too few registers for the check of the clock-pin split")
    checks.append(f"the clock pins of {len(rows)} registers agree with the Liberty energy within "
                  f"{LIBERTY_LIMIT * 100:.0f}%")
    sections.append(("Check of the clock-pin split", list_table(
        ["Register", "Cell", "Kind", "Clock edges, M/s", "CLK energy per cycle, fJ", "Liberty, nW",
         "Clock-pin session, nW", "Sign-off, internal and switching, nW"], rows)))

    # ENABLES
    rate = {domain: activity.get(domain, (0.0, 0.0))[0] / 2 for domain in DOMAINS}
    # A new gate costs the mean internal energy per clock edge of the gates
    # of the layout, at the bank's clock rate, and their mean leakage.
    gate_energy = sum(power[name][1] for name in gates) / sum(rate[cell_domain[name]] for name in gates)
    gate_leakage = sum(power[name][3] for name in gates) / len(gates)
    gate_w = {domain: gate_energy * rate[domain] + gate_leakage for domain in DOMAINS}
    members = defaultdict(list)
    for name, entry in registers.items():
        if entry["kind"] == "register":
            members[entry["bank"]].append(name)
    client_scale = ((signoff_run["beats"] / signoff_run["cycles"]) / (probe_run["beats"] / probe_run["cycles"]))
    checks.append(f"the client side carries {client_scale:.4f} times the probe's load in the sign-off's run "
                  f"({signoff_run['beats']:,} beats in {signoff_run['cycles']:,} cycles against "
                  f"{probe_run['beats']:,} in {probe_run['cycles']:,})")
    rows = []
    agreement_rows = []
    opportunities = []
    faults = []
    for bank, measured in sorted(probe.items()):
        names = members.get(bank)
        if not names:
            raise TableError(f"the probe's bank {bank} has no register in the netlist")
        domain = registers[names[0]]["domain"]
        if domain != measured["clock"]:
            raise TableError(f"the probe counts {bank} on {measured['clock']}, the netlist clocks it on {domain}")
        unit = registers[names[0]]["unit"]
        high = 1.0 - measured["low"]
        expected = high * (client_scale if unit in CLIENT_UNITS else 1.0)
        pin_w = sum(registers[name]["pin"] for name in names)
        net_w = sum(registers[name]["net"] for name in names)
        changes = sum(activity.get(f"{name}.QN", (0.0, 0.0))[0] for name in names) / len(names) / rate[domain]
        gated = all(registers[name]["gate"] for name in names)
        if measured["kind"] == "gated" and not gated:
            faults.append(f"the probe counts a clock gate for {bank}, whose registers the netlist clocks without one")
        if measured["kind"] != "gated" and any(registers[name]["gate"] for name in names):
            faults.append(f"{bank} is clocked through a gate in the netlist, for which the probe counts no gate")
        gate_cells = ["", ""]
        if measured["kind"] == "gated":
            pulses = sum(activity[f"{name}.CLK"][0] for name in names) / 2 / len(names) / rate[domain]
            bank_gates = sorted({registers[name]["gate"] for name in names if registers[name]["gate"]})
            gate_cells = [gate_label(bank_gates, origins), f"{high * 100:.2f}"]
            agreement_rows.append([code(bank), gate_label(bank_gates, origins), f"{high * 100:.2f}",
                                   "yes" if unit in CLIENT_UNITS else "no", f"{expected * 100:.2f}",
                                   f"{pulses * 100:.2f}"])
            if abs(expected - pulses) * 100 > AGREEMENT_POINTS:
                scaled = f" ({high * 100:.2f}% in the probe's run)" if unit in CLIENT_UNITS else ""
                faults.append(f"{bank} has its gate open in {expected * 100:.2f}% of edges{scaled} and its gated "
                              f"clock {pulses * 100:.2f}%")
        if (changes - expected) * 100 > AGREEMENT_POINTS:
            faults.append(f"{bank} changes at {changes * 100:.1f}% of edges, its enable is high at "
                          f"{expected * 100:.1f}%")
        saving = ""
        if gated:
            saving = "gated"
        else:
            saving_w = measured["low"] * (pin_w + net_w) - math.ceil(len(names) / REGISTERS_PER_GATE) * gate_w[domain]
            saving = uw(saving_w)
            opportunities.append((saving_w, bank, len(names), measured, domain))
        rows.append([code(unit), code(bank[len(unit) + 1:] if bank.startswith(unit + ".") else bank),
                     f"{len(names):,}", domain, measured["kind"], measured["enable"], *gate_cells,
                     f"{measured['low'] * 100:.1f}", f"{changes * 100:.1f}", uw(pin_w), uw(net_w), saving])
    counted = {origins[registers[name]["gate"]] for bank in probe for name in members[bank] if registers[name]["gate"]}
    counted |= {origins[registers[name]["gate"]] for name in srams if registers[name]["gate"] and name in sram_gates}
    uncounted = sorted(set(origins.values()) - counted)
    if uncounted:
        faults.append(f"{len(uncounted)} clock gates of the RTL drive nothing that the probe counts, such as "
                      f"{uncounted[0]}")
    if faults:
        raise TableError("the probe disagrees with the sign-off's activity: " + "; ".join(faults))
    checks.append(f"the probe counts the registers or SRAM behind each of the {len(set(origins.values()))} clock "
                  f"gates of the RTL")
    checks.append(f"every gated bank's gate is open as often as its gated clock runs in the sign-off's activity, "
                  f"and no bank changes more often than its enable is high, within {AGREEMENT_POINTS:.0f} points")
    sections.append(("Enables", list_table(
        ["Unit", "Bank", "Bits", "Clock", "Kind", "Enable", "Clock gate", "Gate open, % of edges (probe)",
         "Enable low, %", "Q changes, % of edges", "Clock pins, uW", "Clock net share, uW", "Saving, uW"], rows)))
    sections.append(("Gated banks against the activity", list_table(
        ["Bank", "Clock gate", "Gate open, % of edges (probe)", "Client side", "Scaled to the sign-off's load, %",
         "Gated clock, % of edges (sign-off activity)"], agreement_rows)))

    left = defaultdict(lambda: [0, 0.0, 0.0])
    for entry in registers.values():
        if entry["kind"] == "register" and entry["enable"] and entry["bank"] not in probe:
            row = left[(entry["domain"], entry["unit"])]
            row[0] += 1
            row[1] += entry["pin"]
            row[2] += entry["net"]
    rows = [[domain, code(unit), f"{count:,}", uw(pin_w), uw(net_w)]
            for (domain, unit), (count, pin_w, net_w) in sorted(left.items(), key=lambda item: -item[1][1])]
    sections.append(("Enable registers without a probe", list_table(
        ["Clock", "Unit", "Registers", "Clock pins, uW", "Clock net share, uW"], rows)))

    ungated = defaultdict(list)
    for name, entry in registers.items():
        if entry["kind"] == "register" and not entry["gate"]:
            ungated[entry["bank"]].append(name)
    large = {bank: names for bank, names in ungated.items() if len(names) > UNGATED_LIMIT}
    unexplained = sorted(set(large) - set(UNGATED_REASONS))
    if unexplained:
        raise TableError(f"ungated banks of more than {UNGATED_LIMIT} registers without a reason: "
                         f"{', '.join(unexplained)}")
    stale = sorted(set(UNGATED_REASONS) - set(large))
    if stale:
        raise TableError(f"reasons given for banks that are gated, smaller or gone: {', '.join(stale)}")
    saving_of = {bank: saving_w for saving_w, bank, _bits, _measured, _domain in opportunities}
    rows = []
    for bank, names in sorted(large.items(), key=lambda item: (-len(item[1]), item[0])):
        domain = registers[names[0]]["domain"]
        changes = sum(activity.get(f"{name}.QN", (0.0, 0.0))[0] for name in names) / len(names) / rate[domain]
        measured = probe.get(bank)
        rows.append([code(bank), f"{len(names):,}", domain, measured["enable"] if measured else "none",
                     f"{(1.0 - measured['low']) * 100:.1f}" if measured else "",
                     f"{changes * 100:.1f}", uw(sum(registers[name]["pin"] for name in names)),
                     uw(saving_of[bank]) if bank in saving_of else "", UNGATED_REASONS[bank]])
    checks.append(f"each of the {len(large)} ungated banks of more than {UNGATED_LIMIT} registers has its reason")
    sections.append((f"Ungated banks of more than {UNGATED_LIMIT} registers", list_table(
        ["Bank", "Registers", "Clock", "Enable", "Enable high, % (probe)", "Q changes, % of edges",
         "Clock pins, uW", "Saving of a gate, uW", "Reason"], rows)))

    top = sorted(opportunities, key=lambda item: -item[0])[:10]
    sections.append(("Top ten", list_table(["Bank", "Bits", "Clock", "Enable", "Enable low, %", "Saving, uW"], [
        [code(bank), f"{bits:,}", domain, measured["enable"], f"{measured['low'] * 100:.1f}", uw(saving_w)]
        for saving_w, bank, bits, measured, domain in top])))

    # LOGIC AND HOLD BY UNIT
    logic = defaultdict(lambda: [0.0, 0.0, 0.0])
    hold = defaultdict(lambda: [0.0, 0.0, 0.0])
    shared_w = 0.0
    for name, units_fed in attributed.items():
        rows_of = logic if kinds[name] == "logic" else hold
        share = 1.0 / len(units_fed)
        for unit in units_fed:
            rows_of[unit][0] += share
            rows_of[unit][1] += dynamic[name] * share
            rows_of[unit][2] += power[name][3] * share
        if len(units_fed) > 1 and kinds[name] == "logic":
            shared_w += dynamic[name]
    for title, rows_of in (("Logic by unit", logic), ("Hold buffers by unit", hold)):
        rows = [[code(unit), f"{count:,.0f}", uw(dynamic_w), uw(leakage_w)]
                for unit, (count, dynamic_w, leakage_w) in sorted(rows_of.items(), key=lambda item: -item[1][1])]
        sections.append((title, list_table(["Unit", "Cells", "Internal and switching, uW", "Leakage, uW"], rows)))
    checks.append(f"{shared_w * 1e3:.3f} mW of logic feeds several units and is shared equally between them")

    # LEAKAGE BY THRESHOLD
    leakage = defaultdict(lambda: [0, 0.0])
    for name, values in power.items():
        if kinds[name] != "physical":
            leakage[flavour_of(values[0])][0] += 1
            leakage[flavour_of(values[0])][1] += values[3]
    sections.append(("Leakage by threshold", list_table(["Threshold", "Cells", "Leakage, uW", "Share, %"], [
        [flavour, f"{count:,}", uw(leakage_w), f"{leakage_w / sums[2] * 100:.1f}"]
        for flavour, (count, leakage_w) in sorted(leakage.items(), key=lambda item: -item[1][1])])))

    # SRAMS
    # An SRAM behind a clock gate is held, like a gated bank, to the share of
    # edges in which the probe saw that gate open.
    sram_library = open_text(Path(arguments.liberty) / "fakeram7_2048x39.lib").read()
    _time_unit, sram_energy_unit = liberty_units(sram_library)
    clock_groups = pin_power(sram_library, "fakeram7_2048x39", "clk")
    rise, fall = clock_pin_energy(clock_groups, {}, 0.0, 0.0)
    rows = []
    faults = [f"the probe counts a clock gate for {name}, which is not an SRAM of the instance file"
              for name in sorted(set(sram_gates) - set(srams))]
    for name in srams:
        master, internal, switching, leakage_w = power[name]
        clock_rate = activity[f"{name}.clk"][0]
        liberty_w = (rise + fall) * sram_energy_unit * clock_rate / 2
        pin_w = registers[name]["pin"]
        if abs(liberty_w / pin_w - 1.0) > LIBERTY_LIMIT:
            raise TableError(f"{name}: the clock-pin session gives {pin_w * 1e6:.1f} uW, the Liberty energy "
                             f"{liberty_w * 1e6:.1f} uW")
        sram_total = internal + switching + leakage_w
        short = re.sub(r"^u_protection_core\.|\.u_delay_buffer|\.u_sram\.u_ram$", "", name)
        enable = activity[f"{name}.ce_in"][1]
        pulses = clock_rate / 2 / rate[registers[name]["domain"]]
        gate = registers[name]["gate"]
        gate_cells = ["", "", ""]
        if gate:
            if name not in sram_gates:
                faults.append(f"{name} is clocked through {gate}, for which the probe counts no gate")
            else:
                gate_cells = [gate_label([gate], origins), uw(sum(power[gate][1:])), f"{sram_gates[name] * 100:.2f}"]
                if abs(sram_gates[name] - pulses) * 100 > AGREEMENT_POINTS:
                    faults.append(f"{name} has its gate open in {sram_gates[name] * 100:.2f}% of edges and its "
                                  f"clock {pulses * 100:.2f}%")
        elif name in sram_gates:
            faults.append(f"the probe counts a clock gate for {name}, which the netlist clocks without one")
        rows.append([code(short), f"{enable * 100:.1f}", f"{activity[f'{name}.we_in'][1] * 100:.1f}",
                     f"{pulses * 100:.2f}", *gate_cells, uw(pin_w), f"{pin_w / sram_total * 100:.1f}",
                     uw(internal - pin_w), uw(switching), uw(leakage_w), uw(sram_total)])
    if faults:
        raise TableError("the probe disagrees with the sign-off's activity: " + "; ".join(faults))
    checks.append("the SRAM clock pins agree with the Liberty energy times the clock rate")
    if any(registers[name]["gate"] for name in srams):
        checks.append(f"every gated SRAM's clock matches the probe's count of its gate within "
                      f"{AGREEMENT_POINTS:.0f} points")
    sections.append(("SRAMs", list_table(
        ["SRAM", "ce_in high, %", "we_in high, %", "Clock, % of core edges", "Clock gate", "Clock gate, uW",
         "Gate open, % of edges (probe)", "Clock pin, uW", "Clock pin, % of Liberty", "Access pins, uW",
         "Output switching, uW", "Leakage, uW", "Liberty total, uW"], rows)))
    rows = [[code(name), f"{edges:,}", f"{reads / edges * 100:.1f}", f"{writes / edges * 100:.1f}",
             f"{(reads + writes) / edges * 100:.1f}", f"{(edges - reads - writes) / edges * 100:.1f}"]
            for name, (edges, reads, writes) in sorted(accesses.items())]
    sections.append(("Buffer accesses", list_table(["Buffer", "Core cycles", "Reads, %", "Writes, %", "Accesses, %",
                                                    "Idle, %"], rows)))

    # OUTPUT
    text = "".join(f"{title}\n{'~' * len(title)}\n\n{body}\n" for title, body in sections)
    (out / "power_table.rst").write_text(text)
    with open(out / "opportunities.tsv", "w") as table_file:
        table_file.write("bank\tbits\tclock\tkind\tenable_low\tsaving_uw\n")
        for saving_w, bank, bits, measured, domain in sorted(opportunities, key=lambda item: -item[0]):
            table_file.write(f"{bank}\t{bits}\t{domain}\t{measured['kind']}\t{measured['low']:.4f}\t"
                             f"{saving_w * 1e6:.1f}\n")
    for line in checks:
        print(f"check: {line}")
    print(f"tables: {out / 'power_table.rst'}")
    print("POWER TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
