#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))

from netlist_reader import Netlist, NetlistError, escaped, trace_clock  # noqa: E402

PASS_CELLS = ("BUF", "HB")
TIE_VALUE = {"AND": "1'b1", "NAND": "1'b1", "OR": "1'b0", "NOR": "1'b0"}
DELAY_CELL = "HB4xp67_ASAP7_75t_L"
INVERTER_SIZES = (1, 2, 3, 4, 5, 6, 8, 11, 13)
CONTROLLERS = {"u_clock_controller_a.": "core", "u_clock_controller_b.": "line", "u_ring_clock_mux.": "ring"}


class FaultError(Exception):
    pass


# NETLIST ACCESS
def register(netlist, prefix):
    """The one instance named prefix, or prefix with the $_ suffix synthesis adds."""
    names = [name for name in netlist.instances if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        raise FaultError(f"{len(names)} instances named {prefix}")
    return names[0]


def rewire(text, instance, pin, net):
    """Text with one pin of one instance connected to another net or constant."""
    head = re.search(r"\s" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text)
    if not head:
        raise FaultError(f"instance {instance} not found in the text")
    end = text.index(");", head.end())
    block = text[head.end():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^)]*\)", f".{pin}({net})", block)
    if count != 1:
        raise FaultError(f"{instance} has {count} connections of pin {pin}")
    return text[:head.end()] + changed + text[end:]


def source_gate(netlist, net):
    """The first logic gate behind a net, through buffers."""
    for _ in range(16):
        driver = netlist.driver(net)
        if driver is None:
            return None
        instance = driver[0]
        master, pins = netlist.instances[instance]
        if not master.startswith(PASS_CELLS):
            return instance
        net = pins["A"]
    return None


def cone(netlist, net, depth):
    """Instances in the fan-in of a net, up to depth cells back."""
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver(current)
            if driver is None or driver[0] in found:
                continue
            found.add(driver[0])
            master, pins = netlist.instances[driver[0]]
            if master.startswith(("DFF", "SDF")):
                continue
            following += [value for pin, value in pins.items() if pin != driver[1] and isinstance(value, str)]
        frontier = following
    return found


# FAULTS
def drop_reset(netlist, text, prefix):
    """Ties the reset input of the gate in front of a register to its inactive value."""
    flop = register(netlist, prefix)
    gate = source_gate(netlist, netlist.pin_net(flop, "D"))
    if gate is None:
        raise FaultError(f"no logic gate drives {flop}/D")
    master, pins = netlist.instances[gate]
    family = re.match(r"(N?AND|N?OR)\d+x", master)
    if not family:
        raise FaultError(f"{flop}/D comes from {gate}, a {master}, which is not an AND or OR gate")
    data = []
    resets = []
    for pin, net in pins.items():
        if pin == "Y":
            continue
        reach = cone(netlist, net, 8)
        if flop in reach:
            data.append(pin)
        elif any("reset_sync" in name for name in reach):
            resets.append(pin)
    if not data or not resets:
        raise FaultError(f"{gate} ({master}) shows no data input from {flop} or no reset input: data {data}, reset {resets}")
    for pin in resets:
        text = rewire(text, gate, pin, TIE_VALUE[family.group(1)])
    return text, f"{gate} ({master}) in front of {flop}: reset input {', '.join(resets)} tied to {TIE_VALUE[family.group(1)]}"


def drop_clear(netlist, text, synchronizer):
    """Ties the asynchronous clear of both stages of a reset synchronizer inactive."""
    changed = []
    for stage in (0, 1):
        prefix = f"{synchronizer}.release_stage[{stage}]$"
        flops = [name for name, (master, _) in netlist.instances.items()
                 if name.startswith(prefix) and master.startswith("DFF")]
        if len(flops) != 1:
            raise FaultError(f"{len(flops)} flops named {prefix}")
        flop = flops[0]
        text = rewire(text, flop, "RESETN", "1'b1")
        changed.append(flop)
    return text, f"RESETN of {' and '.join(changed)} tied to 1'b1"


def hold_window(netlist, text, controller):
    """Feeds the upper pulse window bit from the next value of the lower one, so the window never empties."""
    upper = register(netlist, f"{controller}.pulse_window[1]")
    lower = register(netlist, f"{controller}.pulse_window[0]")
    net = netlist.pin_net(lower, "D")
    return rewire(text, upper, "D", net), f"{upper}/D now on {net}, the D net of {lower}"


def leaf_buffer(netlist, text, prefix):
    """The register, the clock buffer in front of it, its master and where the master is named in the text."""
    flop = register(netlist, prefix)
    clock = netlist.pin_net(flop, "CLK")
    root, _, _ = trace_clock(netlist, clock, CONTROLLERS)
    if root is None:
        raise FaultError(f"{flop} is clocked from no controller")
    buffer = netlist.driver(clock)[0]
    master = netlist.instances[buffer][0]
    if not master.startswith("BUF"):
        raise FaultError(f"{flop}/CLK comes from {buffer}, a {master}, not a clock buffer")
    head = re.search(r"\b" + re.escape(master) + r"(\s+" + re.escape(escaped(buffer).rstrip()) + r"\s*\()", text)
    if not head:
        raise FaultError(f"instance {buffer} not found in the text")
    return flop, buffer, master, head


def slow_leaf(netlist, text, prefix):
    """Swaps the clock buffer in front of a register for a delay cell of the same pins."""
    flop, buffer, master, head = leaf_buffer(netlist, text, prefix)
    text = text[:head.start()] + DELAY_CELL + head.group(1) + text[head.end():]
    return text, f"{buffer}, the {master} in front of {flop}, is now a {DELAY_CELL}"


def invert_leaf(netlist, text, prefix):
    """Swaps the clock buffer in front of a register for an inverter of the same drive and flavour."""
    flop, buffer, master, head = leaf_buffer(netlist, text, prefix)
    drive, flavour = re.match(r"BUFx(\d+)\w*?(_ASAP7_75t_\w+)$", master).groups()
    size = max(size for size in INVERTER_SIZES if size <= int(drive))
    inverter = f"INVx{size}{flavour}"
    text = text[:head.start()] + inverter + head.group(1) + text[head.end():]
    fanout = [name for name, (_, pins) in netlist.instances.items()
              if name != buffer and netlist.pin_net(buffer, "Y") in pins.values()]
    return text, f"{buffer}, the {master} in front of {flop}, is now the inverter {inverter}, with {len(fanout)} clock pins behind it"


def open_gate(netlist, text, controller):
    """Ties the enable of a controller's functional clock gate high, so it passes its clock in every window."""
    gates = [name for name, (master, _) in netlist.instances.items()
             if name.startswith(controller + ".") and master.startswith("ICG")]
    if len(gates) != 1:
        raise FaultError(f"{len(gates)} clock gates in {controller}")
    return rewire(text, gates[0], "ENA", "1'b1"), f"ENA of {gates[0]} tied to 1'b1"


def hold_clock(netlist, text, prefix):
    """Ties the clock pin of a register low."""
    flop = register(netlist, prefix)
    return rewire(text, flop, "CLK", "1'b0"), f"CLK of {flop} tied to 1'b0"


def scan_enable_high(netlist, text, prefix):
    """Ties the scan enable of a scan flop high, so it takes SI in every capture."""
    flop = register(netlist, prefix)
    if not netlist.instances[flop][0].startswith("SDF"):
        raise FaultError(f"{flop} is a {netlist.instances[flop][0]}, not a scan flop")
    return rewire(text, flop, "SE", "1'b1"), f"SE of {flop} tied to 1'b1"


FAULTS = {"drop-reset": drop_reset, "drop-clear": drop_clear, "hold-window": hold_window, "slow-leaf": slow_leaf,
          "invert-leaf": invert_leaf, "open-gate": open_gate, "hold-clock": hold_clock, "scan-enable-high": scan_enable_high}


def main():
    parser = argparse.ArgumentParser(description="Plants one fault in a routed netlist, in place.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("instance", help="register, or the controller for hold-window and open-gate")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        with open(arguments.netlist) as source:
            text = source.read()
        text, message = FAULTS[arguments.fault](netlist, text, arguments.instance)
    except (NetlistError, FaultError, KeyError) as error:
        print(f"netlist_fault: {arguments.fault}: {error}")
        return 1
    with open(arguments.netlist, "w") as output:
        output.write(text)
    print(f"netlist_fault: {arguments.fault}: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
