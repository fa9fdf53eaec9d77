import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import mutate_aligner

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Registers that may differ between the versions, each with the register that
# says when its value is read. The bits pair up by index.
GUARDED = {
    "u_aligner.tag_discard": "u_aligner.tag_valid",
    "stage_discard": "stage_valid",
}

# CASES
# equal: the proof by induction must pass. different: the proof must not
# pass, and a run from reset must reach a cycle in which an output differs.
CASES = {
    "discard_every_cycle": "equal",
    "discard_inverted": "different",
    "cut_stuck_at_zero": "different",
}

PROOF_DEPTH = 2
SEARCH_DEPTH = 16


def run(command, log, timeout, environment=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=environment).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.monotonic() - started


def build_unit(aligner, name, folder, timeout):
    output = folder / f"{name}.json"
    log = folder / f"{name}.log"
    environment = dict(os.environ, UNIT_ALIGNER=str(aligner), UNIT_NAME=name,
                       UNIT_JSON=str(output), TMPDIR="/tmp")
    code, _ = run(["yosys", "-q", "-l", str(log), "-c", "scripts/mutant_unit.tcl"],
                  folder / f"{name}.out", timeout, environment)
    if code != 0:
        sys.exit(f"{name}: reading the unit failed, see {log}")
    return output


# PORTS AND REGISTERS
def read_ports(path, name):
    module = json.loads(path.read_text())["modules"][name]
    register_bits = set()
    clock_bits = set()
    for cell in module["cells"].values():
        if cell["type"] == "$dff":
            register_bits.update(cell["connections"]["Q"])
            clock_bits.update(cell["connections"]["CLK"])
        elif re.search(r"dff|mem|latch|\$sr", cell["type"]):
            sys.exit(f"{name}: cell type {cell['type']} is not modelled by the proof")
    if clock_bits != set(module["ports"]["clk"]["bits"]):
        sys.exit(f"{name}: a register is clocked by a net other than clk")

    ports = {}
    exposed = set()
    for port, entry in module["ports"].items():
        register = all(bit in register_bits for bit in entry["bits"])
        if register:
            exposed.update(entry["bits"])
        ports[port] = {
            "direction": entry["direction"],
            "width": len(entry["bits"]),
            "own": "unit_port" in module["netnames"][port]["attributes"],
            "register": register,
        }
    if register_bits - exposed:
        sys.exit(f"{name}: {len(register_bits - exposed)} register bits have no port")
    return ports


def pair_ports(gold, mutant):
    # A register that one version lacks, such as one that only fed a stuck
    # tag, stays without a partner and is left free.
    paired = {}
    unpaired = []
    for port in sorted(set(gold) | set(mutant)):
        if port in gold and port in mutant:
            if gold[port] != mutant[port]:
                sys.exit(f"port {port} differs between the versions")
            paired[port] = gold[port]
        else:
            entry = gold.get(port) or mutant.get(port)
            if entry["own"] or not entry["register"]:
                sys.exit(f"port {port} is in one version only")
            unpaired.append(port)
    return paired, unpaired


def signal_name(port):
    return re.sub(r"[^A-Za-z0-9]", "_", port)


# MITER
def write_miter(ports, path):
    for register, guard in GUARDED.items():
        if not (ports.get(register, {}).get("register") and ports.get(guard, {}).get("register")):
            sys.exit(f"{register} or {guard} is not a register of the unit")
        if ports[register]["width"] != ports[guard]["width"]:
            sys.exit(f"{register} and {guard} differ in width")

    inputs = [port for port, entry in ports.items() if entry["direction"] == "input"]
    outputs = [port for port, entry in ports.items() if entry["direction"] == "output"]
    lines = ["module mutant_miter ("]
    lines.append(",\n".join(f"  input logic [{ports[port]['width'] - 1}:0] in_{signal_name(port)}"
                            for port in inputs))
    lines += [");", ""]
    for port in outputs:
        for side in ("gold", "mutant"):
            lines.append(f"  logic [{ports[port]['width'] - 1}:0] {side}_{signal_name(port)};")
    lines.append("")

    for side in ("gold", "mutant"):
        lines.append(f"  {side} u_{side} (")
        connections = [f"    .\\{port} (in_{signal_name(port)})" for port in inputs]
        connections += [f"    .\\{port} ({side}_{signal_name(port)})" for port in outputs]
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # FROM RESET
    # Both versions power up in the same state, which is otherwise free, and
    # the first cycle is a reset cycle.
    lines += ["  always @* begin", "    if ($initstate) begin", "      assume (in_reset == 1'b1);"]
    for port in outputs:
        if ports[port]["register"]:
            name = signal_name(port)
            lines.append(f"      assume (gold_{name} == mutant_{name});")
    lines += ["    end", "  end", ""]

    # EQUAL IN EVERY CYCLE
    # The unit's outputs and the box inputs are the claim. Every other register
    # equal, and each guarded register equal while its guard is set, is the
    # invariant that makes the claim inductive.
    lines.append("  always @* begin")
    for port in outputs:
        name = signal_name(port)
        if port in GUARDED:
            guard = signal_name(GUARDED[port])
            lines.append("`ifndef OUTPUTS_ONLY")
            for bit in range(ports[port]["width"]):
                lines.append(f"    invariant_{name}_{bit}: assert (!gold_{guard}[{bit}]"
                             f" || (gold_{name}[{bit}] == mutant_{name}[{bit}]));")
            lines.append("`endif")
        elif ports[port]["own"] or not ports[port]["register"]:
            lines.append(f"    output_{name}: assert (gold_{name} == mutant_{name});")
        else:
            lines.append("`ifndef OUTPUTS_ONLY")
            lines.append(f"    register_{name}: assert (gold_{name} == mutant_{name});")
            lines.append("`endif")
    lines += ["  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# SOLVER RUNS
def write_job(folder, mode, timeout):
    # The proof starts from a common free state. The search for a difference
    # starts with every register at zero, so that the solver can share the
    # logic that both versions hold alike, and compares only outputs.
    if mode == "prove":
        depth, engine, define, start = PROOF_DEPTH, "smtbmc yices", "", ""
    else:
        depth, engine, define, start = SEARCH_DEPTH, "abc bmc3", "-DOUTPUTS_ONLY ", "setundef -init -zero\n"
    job = folder / f"{mode}.sby"
    job.write_text(f"""[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_json gold.json
read_json mutant.json
read_verilog -formal -sv {define}mutant_miter.sv
prep -top mutant_miter
{start}
[files]
{folder / 'gold.json'}
{folder / 'mutant.json'}
{folder / 'mutant_miter.sv'}
""")
    return job


def run_job(job, timeout):
    work = job.with_suffix("")
    log = job.with_suffix(".log")
    code, seconds = run(["sby", "-f", str(job), "-d", str(work)], log, timeout + 60)
    status_file = work / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if code is None:
        status = "TIMEOUT"

    text = log.read_text()
    failed = {}
    for name in re.findall(r"Assert failed in mutant_miter: (\w+)", text):
        failed.setdefault(name, "")
    for name, step in re.findall(r"failed assertion mutant_miter\.(\w+) at \S+ step (\d+)", text):
        failed[name] = f" at step {step}"
    return status, seconds, [name + step for name, step in sorted(failed.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "mutant_proof")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    results = []
    for case in args.cases:
        if case not in CASES:
            sys.exit(f"unknown case {case}")
        expected = CASES[case]
        folder = args.out.resolve() / case
        folder.mkdir(parents=True, exist_ok=True)
        started = time.monotonic()

        # UNITS
        mutated = folder / "aligner.sv"
        mutate_aligner.write_mutant(case, ROOT / "rtl" / "aligner.sv", mutated)
        gold = read_ports(build_unit(ROOT / "rtl" / "aligner.sv", "gold", folder, args.timeout), "gold")
        mutant = read_ports(build_unit(mutated, "mutant", folder, args.timeout), "mutant")
        ports, unpaired = pair_ports(gold, mutant)
        write_miter(ports, folder / "mutant_miter.sv")

        # PROOF
        status, seconds, failed = run_job(write_job(folder, "prove", args.timeout), args.timeout)
        verdict = f"{len(unpaired)} registers unpaired; proof {status} in {seconds:.0f} s"
        if failed:
            verdict += " (" + ", ".join(failed) + ")"
        passed = (status == "PASS") if expected == "equal" else (status != "PASS")

        # DIFFERENCE FROM RESET
        if expected == "different":
            status, seconds, failed = run_job(write_job(folder, "bmc", args.timeout), args.timeout)
            verdict += f"; search from reset {status} in {seconds:.0f} s"
            if failed:
                verdict += " (" + ", ".join(failed) + ")"
            passed = passed and status == "FAIL" and any(name.startswith("output_") for name in failed)

        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {case}: expected {expected}; {verdict}; "
              f"{time.monotonic() - started:.0f} s in all; {folder}")

    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
