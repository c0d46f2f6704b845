import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "floorplan"))
import geometry as g  # noqa: E402

# TARGETS
TARGETS = {
    "uxq_slice": {"utilization": (0.55, 0.66), "top_layer": "M6", "supply_layers": {"M6"}},
    "uxq": {"utilization": None, "top_layer": "M7", "supply_layers": None},
}
MACRO_PINS_WEST = {"fakeram_256x64", "fakeram7_2048x39"}   # signal pins on the left edge in R0
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}      # DEF names of R0, MX, MY, R180
OPEN_CHANNEL = g.MIN_ROW_PIECE                               # least channel between facing macros
SLICE_CHANNEL = 12.0
CLOCK_CORNER = 25.0
SCAN_ENABLE = "scan_en"
DATA_ORDER = ("arr_", "rcv_", "res_")
WEST_PORTS = ("apb_", "scan_en", "test_mode", "scan_in", "scan_out")
REPEATERS = ("BUF", "HB", "INV", "CKINV")                  # one input A, one output Y
LOCKUP_LATCH = "DLL"                                         # transparent while CLK is low


class Layout:
    """Components, pins, nets and supply layers of a DEF file."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            layers = set(re.findall(r"\+ LAYER (\S+)", block))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            self.pins.setdefault(name, []).append({
                "layers": layers, "use": use.group(1) if use else "SIGNAL",
                "xy": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None})
        self.nets = {}
        for block in re.split(r";\s*\n", section(text, "NETS")):
            match = re.match(r"\s*- (\S+)(.*)", block, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section(text, "SPECIALNETS")))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"the DEF has no {name} section")
    return match.group(1)


def make_value(path, name):
    match = re.search(rf"^\s*(?:override\s+)?export\s+{name}\s*\??=\s*(.+)$", Path(path).read_text(), re.M)
    if not match:
        raise SystemExit(f"{path} sets no {name}")
    return match.group(1).split()


def boxes(layout, sizes, keep):
    found = {}
    for name, (master, x, y, orient) in layout.components.items():
        if keep(master):
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            found[name] = (master, x, y, x + width, y + height, orient)
    return found


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--outline", required=True, help="the level's outline.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    args = parser.parse_args()

    target = TARGETS[args.level]
    sizes = g.lef_sizes(args.lef)
    layout = Layout(args.layout)
    core = [float(v) for v in make_value(args.outline, "CORE_AREA")]
    faults = []
    notes = []

    unknown = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"no LEF size for {', '.join(unknown[:5])}")
    macros = boxes(layout, sizes, lambda master: master in MACRO_PINS_WEST or master == "uxq_slice")
    cells = boxes(layout, sizes, lambda master: master not in MACRO_PINS_WEST and master != "uxq_slice")

    # ROUTING LAYERS
    top_layer = make_value(args.config, "MAX_ROUTING_LAYER")[0]
    if top_layer != target["top_layer"]:
        faults.append(f"signal routing ends on {top_layer}, the target is {target['top_layer']}")
    for name, shapes in layout.pins.items():
        for shape in shapes:
            layers = shape["layers"]
            if shape["use"] in ("POWER", "GROUND"):
                if target["supply_layers"] and not layers <= target["supply_layers"]:
                    faults.append(f"supply pin {name} on {', '.join(sorted(layers))}")
            elif any(int(layer[1:]) > int(target["top_layer"][1:]) for layer in layers):
                faults.append(f"signal pin {name} on {', '.join(sorted(layers))}")
    above = {layer for layer in layout.supply_layers if int(layer[1:]) > int(target["top_layer"][1:])}
    if args.level == "uxq_slice" and above:
        faults.append(f"the slice's grid reaches {', '.join(sorted(above))}")
    if args.level == "uxq" and not {"M8", "M9"} <= layout.supply_layers:
        faults.append("the top's grid has no M8/M9 mesh")

    # MACROS AND KEEP-OUTS
    for name, box in macros.items():
        if box[1] < core[0] - 1e-6 or box[2] < core[1] - 1e-6 or box[3] > core[2] + 1e-6 or box[4] > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(macros[first][1:5], macros[second][1:5]):
                faults.append(f"macros {first} and {second} overlap")
    # Macros stand in pairs of columns across a channel, each with its pins toward the other.
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        if master not in MACRO_PINS_WEST:
            continue
        side = PIN_SIDE.get(orient)
        if side is None:
            faults.append(f"macro {name} is turned {orient}, so its pins leave the rows")
            continue
        ahead = [(box[1] - x1 if side == "east" else x0 - box[3], other, box) for other, box in macros.items()
                 if other != name and box[2] < y1 - 1e-6 and y0 < box[4] - 1e-6
                 and (box[1] >= x1 - 1e-6 if side == "east" else box[3] <= x0 + 1e-6)]
        if not ahead:
            faults.append(f"macro {name} ({orient}) has its pins toward the core edge")
            continue
        gap, other, box = min(ahead, key=lambda item: item[0])
        if PIN_SIDE.get(box[5]) != ("west" if side == "east" else "east"):
            faults.append(f"macro {name} ({orient}) has its pins toward the back of {other}")
        elif gap < OPEN_CHANNEL:
            faults.append(f"macro {name} faces {other} across {gap:.2f} um, under a tapped row")
    halo = g.ROW_HALO - 1e-3
    grown = {name: (box[1] - halo, box[2] - halo, box[3] + halo, box[4] + halo) for name, box in macros.items()}
    for name, box in cells.items():
        for macro, keepout in grown.items():
            if overlap(box[1:5], keepout):
                faults.append(f"cell {name} lies in the keep-out of {macro}")
                break

    # UTILIZATION
    used = sum((box[3] - box[1]) * (box[4] - box[2]) for box in list(macros.values()) + list(cells.values())
               if not box[0].startswith(("FILLER", "DECAP")))
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    notes.append(f"utilization {utilization:.1%}")
    if target["utilization"] and not target["utilization"][0] <= utilization <= target["utilization"][1]:
        faults.append(f"utilization {utilization:.1%} is outside {target['utilization'][0]:.0%} to "
                      f"{target['utilization'][1]:.0%}")

    # PIN SIDES
    signals = {name: shapes[0]["xy"] for name, shapes in layout.pins.items()
               if shapes[0]["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, xy in signals.items() if xy is None]
    if unplaced:
        faults.append(f"{len(unplaced)} ports are not placed, {unplaced[0]} first")
    edge = lambda xy: ("south" if xy[1] <= 0.5 else "north" if xy[1] >= layout.die[3] - 0.5 else
                       "west" if xy[0] <= 0.5 else "east")
    if args.level == "uxq_slice":
        off = [name for name, xy in signals.items() if xy and edge(xy) != "south"]
        if off:
            faults.append(f"{len(off)} slice ports are off the south edge, {off[0]} first")
    else:
        data = {prefix: [xy[0] for name, xy in signals.items() if name.startswith(prefix) and xy]
                for prefix in DATA_ORDER}
        for prefix, xs in data.items():
            if not xs:
                faults.append(f"no {prefix}* ports")
            elif any(edge(xy) != "south" for name, xy in signals.items() if name.startswith(prefix) and xy):
                faults.append(f"{prefix}* ports are off the south edge")
        if all(data.values()):
            spans = [(min(xs), max(xs)) for xs in data.values()]
            if not (spans[0][1] < spans[1][0] and spans[1][1] < spans[2][0]):
                faults.append("the data ports are not in the order arrival, receive, result")
            middle = (spans[0][0] + spans[2][1]) / 2
            if abs(middle - layout.die[2] / 2) > 0.1 * layout.die[2]:
                faults.append(f"the data ports are centred at {middle:.1f} um, not in the middle")
        for name, xy in signals.items():
            if name.startswith(WEST_PORTS) and xy and (edge(xy) != "west" or xy[1] > layout.die[3] / 2):
                faults.append(f"port {name} is not on the lower west edge")
        clock = signals.get("clk")
        if not clock or clock[0] + clock[1] > CLOCK_CORNER:
            faults.append("clk is not at the southwest corner")

    # SLICE ROW
    if args.level == "uxq":
        row = sorted((box for box in macros.values() if box[0] == "uxq_slice"), key=lambda box: box[1])
        names_west_to_east = [name for name, box in sorted(macros.items(), key=lambda item: item[1][1])
                              if box[0] == "uxq_slice"]
        if names_west_to_east != [f"u_slice{index}" for index in range(len(row))]:
            faults.append(f"the slices stand in the order {', '.join(names_west_to_east)}")
        for box in row:
            if abs(box[4] - core[3]) > 1e-3:
                faults.append(f"a slice at x {box[1]:.1f} is off the north edge")
        for west, east in zip(row, row[1:]):
            gap = east[1] - west[3]
            if gap > SLICE_CHANNEL + 1e-6:
                faults.append(f"a slice channel is {gap:.2f} um wide")
            channel = (west[3], west[2], east[1], west[4])
            crowded = [name for name, box in cells.items() if overlap(box[1:5], channel)]
            if crowded:
                faults.append(f"{len(crowded)} cells stand in the channel at x {west[3]:.1f}")

    # SCAN
    plain = [name for name, box in cells.items() if re.match(r"(DFF|DHL)", box[0])]
    if plain:
        faults.append(f"{len(plain)} storage cells are no scan flops, {plain[0]} first")
    by_instance = defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            by_instance[instance].append((net, pin))
    # The enable may pass buffers and pairs of inverters, and SE must see it with its own polarity.
    reached = {}
    frontier = [(net, 0) for net, pins in layout.nets.items() if ("PIN", SCAN_ENABLE) in pins]
    while frontier:
        net, inverted = frontier.pop()
        if net in reached:
            if reached[net] != inverted:
                faults.append(f"net {net} carries scan_en in both polarities")
            continue
        reached[net] = inverted
        for instance, pin in layout.nets[net]:
            master = layout.components.get(instance, ("",))[0]
            if pin == "A" and master.startswith(REPEATERS):
                flip = inverted ^ ("INV" in master)
                frontier += [(other, flip) for other, other_pin in by_instance[instance] if other_pin == "Y"]
    scan = [name for name, box in cells.items() if box[0].startswith("SDF")]
    enable = {instance: net for net in layout.nets for instance, pin in layout.nets[net] if pin == "SE"}
    astray = [name for name in scan if reached.get(enable.get(name)) != 0]
    if not scan:
        faults.append("no scan flops")
    if astray:
        faults.append(f"{len(astray)} scan flops have SE off the scan_en tree, {astray[0]} first")

    # CHAINS
    # Each chain runs from its scan_in port through flops (SI to QN), lockup latches (D to Q), buffers,
    # inverters and slices (scan_in to scan_out of the same chain) to its scan_out port.
    net_of = {(instance, pin): net for net, pins in layout.nets.items() for instance, pin in pins}
    chained = {}
    latched = {}
    ports = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), name) for name in signals
                   if name.startswith("scan_in["))
    if not ports:
        faults.append("no scan_in ports")
    for index, port in ports:
        net = net_of.get(("PIN", port))
        flops, latches, last, latch, seen, ended = 0, 0, None, None, set(), False
        while net and net not in seen:
            seen.add(net)
            stops = []
            others = []
            frontier, visited = [net], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in layout.nets.get(current, []):
                    master = layout.components.get(instance, ("",))[0]
                    if instance == "PIN" and pin == f"scan_out[{index}]":
                        stops.append(("end", None))
                    elif pin == "SI" and master.startswith("SDF"):
                        stops.append(("flop", instance))
                    elif pin == "D" and master.startswith(LOCKUP_LATCH):
                        stops.append(("latch", instance))
                    elif pin == f"scan_in[{index}]" and master == "uxq_slice":
                        stops.append(("slice", instance))
                    elif pin == "A" and master.startswith(REPEATERS):
                        frontier += [other for other, other_pin in by_instance[instance] if other_pin == "Y"]
                    elif (instance, pin) != (latch, "Q") and not (pin == "Y" and master.startswith(REPEATERS)):
                        others.append(f"{instance}/{pin}")
            if latch and others:
                faults.append(f"latch {latch} on chain {index} also drives {', '.join(others[:4])}")
            if len(stops) != 1:
                faults.append(f"chain {index} forks or stops after {flops} flops ({len(stops)} ways on)")
                break
            kind, instance = stops[0]
            if latch and kind not in ("flop", "latch"):
                faults.append(f"latch {latch} on chain {index} ends its hop on a {'port' if kind == 'end' else 'slice'}")
            if kind == "end":
                ended = True
                break

            # A lockup latch stands in a hop between two scan flops, launched from the first one's
            # QN and clocked on the same net as that flop.
            if kind == "latch":
                if instance in latched:
                    faults.append(f"latch {instance} is on chains {latched[instance]} and {index}")
                latched[instance] = index
                launcher = last if not latch else None
                if launcher is None:
                    faults.append(f"latch {instance} on chain {index} is not launched by a scan flop")
                elif net_of.get((instance, "CLK")) != net_of.get((launcher, "CLK")):
                    faults.append(f"latch {instance} is clocked on {net_of.get((instance, 'CLK'))}, its launching "
                                  f"flop {launcher} on {net_of.get((launcher, 'CLK'))}")
                latches += 1
                latch = instance
                net = net_of.get((instance, "Q"))
                continue
            latch = None
            if kind == "flop":
                if instance in chained:
                    faults.append(f"flop {instance} is on chains {chained[instance]} and {index}")
                chained[instance] = index
                flops += 1
                last = instance
                net = net_of.get((instance, "QN"))
            else:
                last = None
                net = net_of.get((instance, f"scan_out[{index}]"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        elif last and "stage1" in last:
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
        notes.append(f"chain {index} {flops} flops and {latches} latch{'' if latches == 1 else 'es'}")
    unchained = [name for name in scan if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} first")
    latch_cells = [name for name, box in cells.items() if box[0].startswith(LOCKUP_LATCH)]
    stray = [name for name in latch_cells if name not in latched]
    if stray:
        faults.append(f"{len(stray)} of {len(latch_cells)} latches stand in no scan hop, {stray[0]} first")
    notes.append(f"{len(latched)} lockup latches")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"{args.level}: {len(macros)} macros, {len(cells)} cells, " + ", ".join(notes))
    if faults:
        sys.exit(f"floorplan check of {args.level} failed: {len(faults)} faults")
    print(f"floorplan check of {args.level} passed")


if __name__ == "__main__":
    main()
