#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist as nl

SCAN_FLOP = "SDF"
LATCH = "DLL"                    # lockup latch, transparent while CLK is low
CLOCKS = ("clk", "apb_pclk")
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "apb_presetn"}
WALK = 32                        # length of the walking one and of the walking zero
MARGIN = 64                      # cycles shifted beyond twice the longest chain
CHUNK = 256                      # scan_out bits per printed line
TESTBENCH = Path(__file__).with_name("scan_shift_tb.sv.in")


class Nets:
    """Loads of every net of a module, with assigned nets joined."""

    def __init__(self, module, outputs):
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.loads = defaultdict(list)
        self.driven = {}
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs(master):
                    self.driven[(name, pin)] = self.find(net)
                else:
                    self.loads[self.find(net)].append((name, pin))
        self.ports = {self.find(bit): bit for bit in module.port_bits("output")}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def scan_stops(nets, module, blocks, net, parity, others=None):
    """Scan inputs, latch inputs, block scan inputs and scan_out ports that a net reaches through
    repeaters. Every other load and output port is added to others where it is given."""
    stops = []
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = nets.ports.get(current)
        if port and port.startswith("scan_out["):
            stops.append(("end", port, inverted))
        elif port and others is not None:
            others.append(port)
        for name, pin in nets.loads.get(current, []):
            master = module.instances[name][0]
            if pin == "SI" and master.startswith(SCAN_FLOP):
                stops.append(("flop", name, inverted))
            elif pin == "D" and master.startswith(LATCH):
                stops.append(("latch", name, inverted))
            elif blocks and master in blocks and pin.startswith("scan_in["):
                stops.append(("block", (name, pin), inverted))
            elif pin == "A" and master.startswith(nl.REPEATERS) and (name, "Y") in nets.driven:
                frontier.append((nets.driven[(name, "Y")], inverted ^ master.startswith(nl.INVERTING)))
            elif others is not None:
                others.append(f"{name}/{pin}")
    return stops


def trace(module, outputs, blocks=None):
    """Each chain from scan_in[k] through flops, lockup latches, repeaters and blocks to scan_out[k]."""
    nets = Nets(module, outputs)
    width = module.port_width("scan_in")
    chains = []
    chained = {}
    latched = {}
    faults = []
    block_use = defaultdict(list)
    for index in range(width):
        chain = {"index": index, "flops": 0, "latches": 0, "parity": 0, "blocks": [], "complete": False,
                 "fault": None}
        chains.append(chain)
        net = nets.find(f"scan_in[{index}]")
        parity = 0
        latch = None
        while True:
            others = [] if latch else None
            stops = scan_stops(nets, module, blocks, net, parity, others)
            where = f"after {chain['flops']} flops"
            if others:
                chain["fault"] = f"passes latch {latch}, whose Q also drives {', '.join(others[:4])}, {where}"
                break
            if not stops:
                chain["fault"] = f"stops {where}: net {net} reaches no scan input and no scan_out port"
                break
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                chain["fault"] = f"forks {where} into {names}"
                break
            kind, target, parity = stops[0]

            # A lockup latch is part of the hop that it stands in. Its Q must reach exactly one scan
            # input, block scan input or scan_out port, and nothing else.
            if kind == "latch":
                if latch:
                    chain["fault"] = f"passes latch {latch} into latch {target} {where}"
                    break
                if target in latched:
                    chain["fault"] = f"meets latch {target} of chain {latched[target]} again {where}"
                    break
                latched[target] = index
                latch = target
                chain["latches"] += 1
                net = nets.driven.get((target, "Q"))
                if net is None:
                    chain["fault"] = f"latch {target} drives nothing from Q {where}"
                    break
                continue
            latch = None
            if kind == "end":
                if target != f"scan_out[{index}]":
                    chain["fault"] = f"ends on {target} {where}"
                    break
                chain["complete"] = True
                break
            if kind == "flop":
                if target in chained:
                    chain["fault"] = f"meets flop {target} of chain {chained[target]} again {where}"
                    break
                chained[target] = index
                chain["flops"] += 1
                parity ^= 1
                net = nets.driven.get((target, "QN"))
                if net is None:
                    chain["fault"] = f"flop {target} drives nothing from QN {where}"
                    break
                continue
            name, pin = target
            master = module.instances[name][0]
            if pin != f"scan_in[{index}]":
                chain["fault"] = f"enters {name} at {pin} {where}"
                break
            inner = blocks[master][index]
            if not inner["complete"]:
                chain["fault"] = f"runs through {name}, whose chain {index} is broken"
                break
            block_use[name].append(index)
            chain["blocks"].append(name)
            chain["flops"] += inner["flops"]
            chain["latches"] += inner["latches"]
            parity ^= inner["parity"]
            net = nets.driven.get((name, f"scan_out[{index}]"))
            if net is None:
                chain["fault"] = f"leaves {name} on an open scan_out[{index}] {where}"
                break
        chain["parity"] = parity

    # FULL SCAN
    # Flops left off every chain are followed from QN, to tell closed loops from flops fed by
    # something other than a chain.
    flops = sorted(name for name, (master, _) in module.instances.items() if master.startswith(SCAN_FLOP))
    off = [name for name in flops if name not in chained]
    following = {}
    for name in off:
        net = nets.driven.get((name, "QN"))
        stops = scan_stops(nets, module, blocks, net, 0) if net else []
        if len(stops) == 1 and stops[0][0] == "latch" and (stops[0][1], "Q") in nets.driven:
            stops = scan_stops(nets, module, blocks, nets.driven[(stops[0][1], "Q")], 0)
        if len(stops) == 1 and stops[0][0] == "flop":
            following[name] = stops[0][1]
    looped = set()
    for start in off:
        path = []
        current = start
        while current in following and current not in path and current not in looped:
            path.append(current)
            current = following[current]
        if current in path:
            looped.update(path[path.index(current):])
    if looped:
        faults.append(f"{len(looped)} of {len(flops)} scan flops form closed loops off every chain, {min(looped)} first")
    loose = [name for name in off if name not in looped]
    if loose:
        faults.append(f"{len(loose)} of {len(flops)} scan flops are on no chain, {loose[0]} first")

    # LOCKUP LATCHES
    # A latch that no chain passes is no lockup latch: its D is not on a hop, or its hop forks or
    # stops before or after it.
    latches = sorted(name for name, (master, _) in module.instances.items() if master.startswith(LATCH))
    astray = [name for name in latches if name not in latched]
    if astray:
        faults.append(f"{len(astray)} of {len(latches)} latches stand in no scan hop, {astray[0]} first")

    # BLOCK ORDER
    # Every chain of every block is used once, by the chain of the same index, and the blocks are passed
    # in the order of their instance names.
    if blocks:
        instances = sorted(name for name, (master, _) in module.instances.items() if master in blocks)
        for name in instances:
            master = module.instances[name][0]
            if sorted(block_use[name]) != list(range(len(blocks[master]))):
                faults.append(f"block {name} is passed by chains {sorted(block_use[name])}")
        for chain in chains:
            if chain["complete"] and chain["blocks"] != sorted(chain["blocks"]):
                faults.append(f"chain {chain['index']} passes its blocks in the order {', '.join(chain['blocks'])}")
    return chains, faults, len(flops), len(latches)


def reference(path):
    """A hierarchical reference, with each escaped name closed by a space."""
    return ".".join(f"{part} " if part.startswith("\\") else part for part in path)


def quoted(path):
    return "/".join(path).replace("\\", "\\\\").replace('"', '\\"')


def make_patterns(count, length, seed):
    """Per chain: a walking one, a walking zero, then pseudo-random bits, different for every chain."""
    source = random.Random(seed)
    patterns = []
    for _ in range(count):
        bits = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
        bits += [source.getrandbits(1) for _ in range(length - len(bits))]
        patterns.append(bits)
    return patterns


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = nl.cell_directions(args.models)
    directions.update(nl.sram_outputs(args.sram))

    def outputs(master):
        return directions.get(master, set())

    top = nl.read_top(args.netlist, args.top)
    modules = [top]
    netlists = [args.netlist]
    blocks = {}
    block_modules = {}
    block_faults = []
    if args.block:
        block_netlist, block_name = args.block
        block = nl.read_top(block_netlist, block_name)
        modules.append(block)
        block_modules[block_name] = block
        netlists.append(block_netlist)
        directions[block_name] = {port for direction, port, *_ in block.ports if direction == "output"}
        inner, block_faults, _, _ = trace(block, outputs)
        blocks[block_name] = inner
        block_faults = [f"{block_name}: {fault}" for fault in block_faults]
        block_faults += [f"{block_name} chain {chain['index']} {chain['fault']}" for chain in inner if chain["fault"]]
    chains, faults, flop_count, latch_count = trace(top, outputs, blocks)

    # STIMULUS
    total = flop_count + sum(sum(chain["flops"] for chain in blocks[master]) for master, _ in top.instances.values()
                             if master in blocks)
    longest = max([chain["flops"] for chain in chains] + [-(-total // len(chains))])
    length = 2 * longest + MARGIN
    length += -length % CHUNK
    patterns = make_patterns(len(chains), length, args.seed)

    # TESTBENCH
    inputs = [name for direction, name, *_ in top.ports if direction == "input"]
    clocks = [name for name in inputs if name in CLOCKS]
    if not clocks or "scan_in" not in inputs:
        raise nl.NetlistError(f"{args.top} has no clock or no scan_in")
    declarations = "\n".join(f"  logic [{nl.width(msb, lsb) - 1}:0] {name};" for _, name, msb, lsb in top.ports)
    levels = {name: "'1" if name in HELD_HIGH else "'0" for name in inputs}
    drives = "\n".join(f"    {name} = {levels[name]};" for name in inputs if name not in clocks and name != "scan_in")
    connections = ",\n".join(f"    .{name}({name})" for _, name, *_ in top.ports)

    # Every scan flop and lockup latch must hold a known value once the patterns have been shifted
    # in, which a flop off every chain never does.
    def storage(prefix):
        paths = [(name,) for name, (master, _) in top.instances.items() if master.startswith(prefix)]
        for instance, (master, _) in top.instances.items():
            if master in block_modules:
                paths += [(instance, name) for name, (inner, _) in block_modules[master].instances.items()
                          if inner.startswith(prefix)]
        return sorted(paths)

    paths = storage(SCAN_FLOP)
    latch_paths = storage(LATCH)
    flop_checks = "\n".join(
        [f'    if ($isunknown({reference(("dut",) + path)}.QN)) $display("unknown flop %s", "{quoted(path)}");'
         for path in paths] +
        [f'    if ($isunknown({reference(("dut",) + path)}.Q)) $display("unknown latch %s", "{quoted(path)}");'
         for path in latch_paths])
    patterns_text = "\n".join(
        f"  localparam logic [{length - 1}:0] PATTERN_{index} = {length}'h{int(''.join(map(str, reversed(bits))), 2):x};"
        for index, bits in enumerate(patterns))
    scan_bits = ", ".join(f"PATTERN_{index}[cycle]" for index in reversed(range(len(chains))))
    text = "// Generated by flow/checks/scan_shift.py.\n" + TESTBENCH.read_text()
    values = {
        "TOP": args.top, "CHAINS": str(len(chains)), "LENGTH": str(length), "CHUNK": str(CHUNK),
        "DECLARATIONS": declarations, "DRIVES": drives, "PATTERNS": patterns_text, "SCAN_BITS": scan_bits,
        "CONNECTIONS": connections, "CLOCKS_LOW": " ".join(f"{name} = 0;" for name in clocks),
        "CLOCKS_HIGH": " ".join(f"{name} = 1;" for name in clocks), "FLOPS": flop_checks,
        "FLOP_COUNT": str(len(paths)), "LATCH_COUNT": str(len(latch_paths)),
    }
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    (out / "scan_shift_tb.sv").write_text(text)
    nl.write_simulation(out, args.models, args.sram, netlists, modules, "scan_shift_tb.sv")
    expected = {"top": args.top, "length": length, "faults": block_faults + faults, "chains": chains,
                "patterns": ["".join(map(str, bits)) for bits in patterns], "flops": flop_count,
                "latches": latch_count, "all_latches": len(latch_paths)}
    (out / "expected.json").write_text(json.dumps(expected, indent=1))
    print(f"{args.top}: {flop_count} scan flops and {latch_count} latches of its own, {len(chains)} chains, "
          f"{length} shift cycles")


def follow(observed, patterns, own):
    """Source, delay and polarity at which the known tail of a scan_out stream repeats a scan_in
    stream, and the cycle from which it is known."""
    unknown = [position for position, bit in enumerate(observed) if bit not in "01"]
    start = unknown[-1] + 1 if unknown else 0
    tail = observed[start:]
    order = [own] + [index for index in range(len(patterns)) if index != own]
    for index in order:
        for parity in (0, 1):
            wanted = tail if parity == 0 else tail.translate(str.maketrans("01", "10"))
            offset = patterns[index].find(wanted)
            if tail and offset >= 0:
                return index, start - offset, parity, start
    return None, None, None, start


def judge(args):
    out = Path(args.out)
    expected = json.loads((out / "expected.json").read_text())
    length = expected["length"]
    chains = expected["chains"]
    patterns = expected["patterns"]
    faults = list(expected["faults"])
    for chain in chains:
        if chain["fault"]:
            faults.append(f"chain {chain['index']} {chain['fault']}")

    # SIMULATION LOG
    lines = Path(args.log).read_text(errors="replace").splitlines()
    streams = {chain["index"]: ["?"] * length for chain in chains}
    unknown_flops = []
    unknown_latches = []
    checked = None
    latches_checked = None
    done = False
    for line in lines:
        match = re.match(r"^scan_out (\d+) (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            index, first, bits = int(match.group(1)), int(match.group(2)), match.group(3).lower()
            if index not in streams or first + len(bits) > length:
                faults.append(f"unexpected stream line: {line.strip()[:60]}")
                continue
            streams[index][first:first + len(bits)] = reversed(bits)
        elif line.startswith("unknown flop "):
            unknown_flops.append(line.split(" ", 2)[2].strip())
        elif line.startswith("unknown latch "):
            unknown_latches.append(line.split(" ", 2)[2].strip())
        elif line.startswith("flops checked "):
            checked = int(line.split()[2])
        elif line.startswith("latches checked "):
            latches_checked = int(line.split()[2])
        elif line.strip() == "scan shift done":
            done = True
    if args.status != 0:
        faults.append(f"the simulator ended with status {args.status}")
    if not done:
        faults.append("the testbench did not reach its end")

    # CHAINS
    # A lockup latch holds its bit for the high phase only, so a chain's delay counts its flops alone.
    for chain in chains:
        index = chain["index"]
        observed = "".join(streams[index])
        if "?" in observed:
            faults.append(f"chain {index}: scan_out[{index}] was not printed in full")
            print(f"chain {index}: no result")
            continue
        latches = f"{chain['latches']} latch{'' if chain['latches'] == 1 else 'es'}"
        traced = f"{chain['flops']} flops, {latches}, {'inverting' if chain['parity'] else 'non-inverting'}"
        netlist_text = f"netlist {traced}" if chain["complete"] else "netlist broken"
        source, delay, parity, start = follow(observed, patterns, index)
        if observed[-1] not in "01":
            simulated = f"scan_out[{index}] is unknown after {length} cycles"
            faults.append(f"chain {index}: {simulated}")
        elif source is None:
            simulated = f"scan_out[{index}] follows no scan_in from cycle {start}"
            faults.append(f"chain {index}: {simulated}")
        else:
            simulated = f"{delay} cycles, {'inverting' if parity else 'non-inverting'}"
            if source != index:
                simulated += f", from scan_in[{source}]"
                faults.append(f"chain {index}: scan_out[{index}] carries scan_in[{source}]")
            elif chain["complete"] and (delay != chain["flops"] or parity != chain["parity"]):
                faults.append(f"chain {index}: simulation gives {simulated}, the netlist {traced}")
            elif chain["complete"] and start != delay:
                faults.append(f"chain {index}: scan_out[{index}] is unknown up to cycle {start}, "
                              f"beyond the chain length {delay}")
        print(f"chain {index}: {netlist_text}; simulation {simulated}")

    # FLOPS
    if checked is None:
        faults.append("the flops were not checked after the shift")
    else:
        print(f"flops: {checked - len(unknown_flops)} of {checked} hold known values after the shift")
        if unknown_flops:
            faults.append(f"{len(unknown_flops)} scan flops hold unknown values after the shift, {unknown_flops[0]} first")
    if latches_checked is None:
        faults.append("the latches were not checked after the shift")
    else:
        print(f"latches: {latches_checked - len(unknown_latches)} of {latches_checked} hold known values after the shift")
        if unknown_latches:
            faults.append(f"{len(unknown_latches)} latches hold unknown values after the shift, "
                          f"{unknown_latches[0]} first")

    lengths = [chain["flops"] for chain in chains if chain["complete"]]
    if lengths:
        print(f"chains: {min(lengths)} to {max(lengths)} flops, {expected['flops']} scan flops in {expected['top']} itself")
    print(f"lockup latches: {sum(chain['latches'] for chain in chains)} on the chains, "
          f"{expected['latches']} latches in {expected['top']} itself")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the testbench")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--block", nargs=2, metavar=("NETLIST", "MODULE"), help="netlist of a block that the top instantiates")
    first.add_argument("--models", required=True, help="folder of the kit's cell models")
    first.add_argument("--sram", nargs="*", default=[], help="SRAM models")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge", help="compare the simulation with the chains")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return judge(args)
    except (nl.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
