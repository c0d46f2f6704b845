#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import netlist as nl

TOP = "uxq"
SLICE = "uxq_slice"
CORNERS = ("TT", "SS")
CLOCK_PERIOD = 0.8695                # ns, the signed-off period of clk
LIVE = "00c"
STATUS = "008"
IDLE_BIT = 0x1
FULL_BLOCKED_BITS = 0xff0
MIN_ANNOTATED = 95.0                 # percent of the pins of a level
TIME_UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 1000, "ps": 1, "fs": 0.001}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Fault(Exception):
    pass


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.top_netlist, args.slice_netlist, args.testbench] + args.sram:
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
    top = nl.read_top(args.top_netlist, TOP)
    block = nl.read_top(args.slice_netlist, SLICE)

    # SLICE COPIES
    copies = sorted(name for name, (master, _) in top.instances.items() if master == SLICE)
    if copies != sorted(args.copies):
        raise Fault(f"{TOP} places {SLICE} as {', '.join(copies) or 'nothing'}, not as {', '.join(args.copies)}")
    (out / "copies.txt").write_text("\n".join(copies) + "\n")

    nl.write_simulation(out, args.models, args.sram, [args.top_netlist, args.slice_netlist], [top, block],
                        Path(args.testbench).resolve())
    print(f"{TOP}: {len(top.instances)} cells and {len(copies)} copies of {SLICE} with {len(block.instances)} cells each")


# SIMULATION
def read_simulation(folder, appends, window):
    """Facts of the harness's log, and the faults that make the activity unusable."""
    folder = Path(folder)
    faults = []
    facts = {}
    status = (folder / "status.txt").read_text().strip() if (folder / "status.txt").is_file() else "missing"
    if status != "0":
        faults.append(f"the simulator ended with status {status}")
    log = folder / "sim.log"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    if not lines:
        faults.append(f"{log} is missing or empty")
    reads = {}
    for line in lines:
        words = line.split()
        if match := re.match(r"appends (\d+) accepted in (\d+) clk cycles", line):
            facts["appends"] = int(match.group(1))
            facts["append_cycles"] = int(match.group(2))
        elif len(words) == 6 and words[0] == "read" and words[2] == "prdata":
            reads[words[1]] = (words[3].lower(), words[5])
        elif len(words) >= 2 and words[0] == "read":
            faults.append(f"read {words[1]} did not complete ({' '.join(words[2:])})")
        elif match := re.match(r"window from ([\d.]+) ns", line):
            facts["start"] = float(match.group(1))
        elif match := re.match(r"window to ([\d.]+) ns, (\d+) clk cycles", line):
            facts["end"] = float(match.group(1))
            facts["cycles"] = int(match.group(2))
        elif line.startswith("outputs "):
            facts["outputs"] = dict(zip(words[1::2], words[2::2]))
        elif line.strip() == "idle run done":
            facts["done"] = True
        elif line.startswith("arr_ready "):
            faults.append(line.strip())

    if not facts.get("done"):
        faults.append("the harness did not reach its end")
    if facts.get("appends") != appends:
        faults.append(f"{facts.get('appends', 'no')} appends were accepted, not {appends}")
    for address, name in ((LIVE, "LIVE"), (STATUS, "STATUS")):
        data, error = reads.get(address, ("", ""))
        if not re.fullmatch(r"[0-9a-f]{8}", data) or error != "0":
            faults.append(f"{name} read gave prdata {data or 'nothing'}, pslverr {error or 'nothing'}")
            continue
        facts[name] = int(data, 16)
    if "LIVE" in facts and facts["LIVE"] != appends:
        faults.append(f"LIVE reads {facts['LIVE']}, not {appends}")
    if "STATUS" in facts and (facts["STATUS"] & (IDLE_BIT | FULL_BLOCKED_BITS)) != IDLE_BIT:
        faults.append(f"STATUS reads 0x{facts['STATUS']:08x}, not idle with no slice full")
    if facts.get("cycles") != window:
        faults.append(f"the window lasted {facts.get('cycles', 'no')} clk cycles, not {window}")
    elif "start" in facts and abs(facts["end"] - facts["start"] - window * CLOCK_PERIOD) > 0.001:
        faults.append(f"the window ran from {facts['start']} to {facts['end']} ns, not {window} periods of {CLOCK_PERIOD} ns")
    outputs = facts.get("outputs", {})
    if outputs.get("arr_ready") != "1" or outputs.get("res_valid") != "0":
        faults.append(f"at the end of the window arr_ready is {outputs.get('arr_ready', 'unknown')} and res_valid "
                      f"{outputs.get('res_valid', 'unknown')}, not an enabled, idle engine")

    # DUMP
    # The dump must span exactly the window, or the activity is averaged over the wrong time.
    dump = folder / "idle.vcd"
    if not dump.is_file():
        faults.append(f"{dump} is missing")
    elif "start" in facts and "end" in facts:
        first, last, unknown = read_dump(dump)
        facts["unknown"] = unknown
        wanted = (facts["start"] * 1000, facts["end"] * 1000)
        if first is None or last is None or abs(first - wanted[0]) > 0.01 or abs(last - wanted[1]) > 0.01:
            faults.append(f"{dump} spans {first} to {last} ps, not the window's {wanted[0]:.2f} to {wanted[1]:.2f} ps")
        # A net that changes to or from an unknown counts as half a transition, which would hide a
        # clock gate with an unknown enable.
        if unknown:
            faults.append(f"{dump}: {unknown} value changes to or from an unknown in the window")
    return facts, faults


def read_dump(path):
    """First and last time stamps in ps, and the changes to or from an unknown after the first values."""
    with open(path, "rb") as dump:
        text = dump.read()
    match = re.search(rb"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", text[:65536])
    if not match:
        raise Fault(f"{path} has no time scale")
    scale = int(match.group(1)) * TIME_UNITS[match.group(2).decode()]
    times = re.compile(rb"^#(\d+)\s*$", re.M)
    first = times.search(text)
    last = None
    for last in times.finditer(text, max(0, len(text) - 65536)):
        pass
    if not first or not last:
        return None, None, 0
    values = text.find(b"$dumpvars", first.start(), first.end() + 16)
    start = text.find(b"$end", values) if values >= 0 else first.end()
    unknown = sum(1 for _ in re.finditer(rb"^(?:[xXzZ]|b[01]*[xXzZ])", text[start:], re.M))
    return int(first.group(1)) * scale, int(last.group(1)) * scale, unknown


def simulation(args):
    facts, faults = read_simulation(args.out, args.appends, args.window)
    if "appends" in facts:
        print(f"appends: {facts['appends']} accepted in {facts['append_cycles']} clk cycles")
    if "LIVE" in facts and "STATUS" in facts:
        print(f"registers: LIVE {facts['LIVE']}, STATUS 0x{facts['STATUS']:08x}")
    if "cycles" in facts:
        print(f"window: {facts['start']:.5f} to {facts['end']:.5f} ns, {facts['cycles']} clk cycles")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


# POWER
def read_power(path, scope, corner, allowed):
    """Power by group in mW, with the pins annotated, from one session's log."""
    faults = []
    result = {"groups": {}}
    status_file = path.with_suffix(".status")
    status = status_file.read_text().strip() if status_file.is_file() else "missing"
    text = path.read_text(errors="replace") if path.is_file() else ""
    name = path.stem
    if status != "0":
        faults.append(f"{name}: the session ended with status {status}")
    if not text:
        faults.append(f"{name}: {path} is missing or empty")
        return result, faults
    for line in text.splitlines():
        if match := re.match(r"(Warning|Error)\b\s*(\d*)", line, re.I):
            if match.group(1).lower() == "error" or match.group(2) not in allowed:
                faults.append(f"{name}: {line.strip()}")

    if f"scope {scope} corner {corner}" not in text:
        faults.append(f"{name}: no report for scope {scope} at {corner}")
        return result, faults
    report = text.split(f"scope {scope} corner {corner}", 1)[1]

    # ANNOTATION
    origins = dict((word, int(count)) for word, count in re.findall(r"^(\w+)\s+(\d+)\s*$", report.split("Group", 1)[0], re.M))
    pins = sum(origins.values())
    if not pins or "vcd" not in origins:
        faults.append(f"{name}: no annotation report")
    else:
        result["annotated"] = (origins["vcd"], pins)
        share = 100.0 * origins["vcd"] / pins
        if share < MIN_ANNOTATED:
            faults.append(f"{name}: activity annotated on {share:.1f}% of pins, under {MIN_ANNOTATED:.0f}%")

    # GROUPS
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$", report, re.M)
        if not match:
            faults.append(f"{name}: no {group} row in the power report")
            continue
        try:
            result["groups"][group] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            faults.append(f"{name}: the {group} row does not parse: {match.group(0).strip()}")
    return result, faults


def judge(args):
    faults = []
    facts, simulation_faults = read_simulation(args.simulation, args.appends, args.window)
    faults += [f"simulation: {fault}" for fault in simulation_faults]
    copies_file = Path(args.simulation) / "copies.txt"
    found = copies_file.read_text().split() if copies_file.is_file() else []
    if sorted(found) != sorted(args.copies):
        faults.append(f"the top places {', '.join(found) or 'no'} slice copies, and the runs are for {', '.join(args.copies)}")
    if "cycles" in facts:
        print(f"window: {facts['cycles']} clk cycles after {facts.get('appends', 0)} appends, LIVE {facts.get('LIVE', '?')}")

    # SESSIONS
    allowed = set(args.allowed_warnings)
    runs = {}
    scopes = {copy: f"{args.scope}/{copy}" for copy in args.copies}
    scopes[TOP] = args.scope
    print(f"{'run':<14}{'pins annotated':>24}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}  mW")
    for name, scope in scopes.items():
        for corner in CORNERS:
            result, run_faults = read_power(Path(args.power) / f"{name}-{corner}.log", scope, corner, allowed)
            faults += run_faults
            runs[(name, corner)] = result
            total = result["groups"].get("Total")
            annotated = result.get("annotated")
            pins = f"{annotated[0]} of {annotated[1]} ({100.0 * annotated[0] / annotated[1]:.1f}%)" if annotated else "-"
            values = "".join(f"{value:11.3f}" for value in total) if total else f"{'-':>11}" * 4
            print(f"{name + ' ' + corner:<14}{pins:>24}{values}")

    # FIGURES
    def figure(name, corner, column):
        total = runs[(name, corner)]["groups"].get("Total")
        return total[column] if total else None

    idle = {name: figure(name, "TT", 3) for name in scopes}
    leakage = {corner: {name: figure(name, corner, 2) for name in scopes} for corner in CORNERS}
    complete = all(value is not None for value in idle.values())
    if complete:
        slices = sum(idle[copy] for copy in args.copies)
        block = idle[TOP] + slices
        print("slice idle power: " + ", ".join(f"{copy} {idle[copy]:.3f}" for copy in args.copies)
              + f", sum {slices:.3f} mW")
        print(f"top's own idle power: {idle[TOP]:.3f} mW, slices counted as zero")
        print(f"block idle power: {block:.3f} mW, the top's own and each slice copy's own run")
        print(f"block idle power as sign-off adds it: {idle[TOP] + len(args.copies) * idle[args.copies[0]]:.3f} mW, "
              f"the top's own and {len(args.copies)} times {args.copies[0]}")
    for corner in CORNERS:
        values = leakage[corner]
        if all(value is not None for value in values.values()):
            print(f"leakage at {corner}: " + ", ".join(f"{name} {value:.3f}" for name, value in values.items())
                  + f", block {sum(values.values()):.3f} mW")
    macros = {name: runs[(name, "TT")]["groups"].get("Macro") for name in scopes}
    if all(macros.values()):
        print("macros at TT: " + ", ".join(f"{name} {value[3]:.3f}" for name, value in macros.items()) + " mW")

    # TARGET
    limit = args.baseline * args.fraction
    if complete:
        verdict = "met" if block <= limit else "missed"
        print(f"target: at most {limit:.3f} mW ({args.fraction:g} of release 1.2's {args.baseline:.3f} mW), "
              f"block {block:.3f} mW, {verdict}")
        if block > limit:
            faults.append(f"block idle power {block:.3f} mW is over {limit:.3f} mW")
    else:
        faults.append("the block idle power is incomplete")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Idle power of the block's final netlists at TT.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="write the simulator's files")
    first.add_argument("--out", required=True)
    first.add_argument("--top-netlist", required=True)
    first.add_argument("--slice-netlist", required=True)
    first.add_argument("--copies", nargs="+", required=True, help="instances of the slice in the top")
    first.add_argument("--models", required=True, help="folder of the kit's cell models")
    first.add_argument("--sram", nargs="*", default=[], help="SRAM models")
    first.add_argument("--testbench", required=True)
    second = steps.add_parser("simulation", help="read the harness's log")
    second.add_argument("--out", required=True)
    second.add_argument("--appends", type=int, required=True)
    second.add_argument("--window", type=int, required=True)
    third = steps.add_parser("judge", help="read the power reports and compare the block with the target")
    third.add_argument("--simulation", required=True, help="folder of the simulation")
    third.add_argument("--power", required=True, help="folder of the power sessions")
    third.add_argument("--scope", required=True, help="dump scope of the top")
    third.add_argument("--copies", nargs="+", required=True)
    third.add_argument("--appends", type=int, required=True)
    third.add_argument("--window", type=int, required=True)
    third.add_argument("--baseline", type=float, required=True, help="release 1.2's block idle power, mW")
    third.add_argument("--fraction", type=float, required=True, help="share of the baseline allowed")
    third.add_argument("--allowed-warnings", nargs="*", default=[])
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        if args.step == "simulation":
            return simulation(args)
        return judge(args)
    except (Fault, nl.NetlistError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
