import math
import re
from collections import Counter
from pathlib import Path

# ASAP7 GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

# TAP RULE
TAP_REACH = 30.0       # no cell further than this from a tap
MIN_ROW_PIECE = 14.0   # row pieces shorter than this beside a macro get no tap
ROW_HALO = 2.0         # rows stay this far from a macro edge
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"

# SCAN SWAP
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# GROWTH FROM SYNTHESIS TO ROUTING
REPAIR = 0.05                # setup repair, on the scan netlist
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
HOLD_BUFFERS_PER_MACRO_INPUT = 5   # SRAM inputs need about 50 ps of hold at every corner
SINKS_PER_CLOCK_BUFFER = 16
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def on_track(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def macro_bottom(core_y, least):
    """Lowest macro bottom at least this far above the core edge, on a row and with the macro pins on M4 tracks."""
    y = core_y + snap_up(least, ROW_HEIGHT)
    while not on_track(y, M4_PITCH):
        y += ROW_HEIGHT
    return round(y, 4)


def lef_sizes(paths):
    """Width and height of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    if not sizes:
        raise SystemExit(f"no MACRO sizes in {', '.join(map(str, paths))}")
    return sizes


def lef_data_inputs(paths, macro):
    """Signal inputs of one LEF macro, clock pins aside."""
    for path in paths:
        text = Path(path).read_text()
        body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
        if body:
            pins = re.findall(r"^\s*PIN (\S+)(.*?)END \1", body.group(1), re.M | re.S)
            return sum(1 for name, pin in pins
                       if "DIRECTION INPUT" in pin and "USE CLOCK" not in pin and name != "clk")
    raise SystemExit(f"no LEF macro {macro}")


def placed_cell_area(masters, sizes, port_count, macro_inputs, exclude=()):
    """Expected cell area on the routed block: the scan netlist with setup repair, port buffers,
    hold buffers at the macro inputs and the clock tree."""
    scan = cell_area(masters, sizes, exclude)
    flops = sum(count for master, count in masters.items() if master.startswith(tuple(SCAN_TWINS)))
    area = lambda master: sizes[master][0] * sizes[master][1]
    extra = {
        "repair": REPAIR * scan,
        "port buffers": port_count * area(PORT_BUFFER),
        "hold buffers": macro_inputs * HOLD_BUFFERS_PER_MACRO_INPUT * area(HOLD_BUFFER),
        "clock tree": flops / SINKS_PER_CLOCK_BUFFER * area(CLOCK_BUFFER),
    }
    return scan, extra


def netlist_module(path, module):
    """Ports and cell masters of one module of a structural netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace(" ", "").split(","):
            ports.append((name, direction, width))
    if not ports:
        raise SystemExit(f"{path}: module {module} declares no ports")
    masters = Counter()
    statements = re.sub(r"/\*.*?\*/|//[^\n]*", "", body).split(";")
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "logic"):
            masters[match.group(1)] += 1
    return ports, masters


def port_bits(ports):
    """Bit names of the ports, in declaration order, LSB first."""
    names = []
    for name, direction, width in ports:
        names += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return names


def cell_area(masters, sizes, exclude=()):
    """Area of the standard cells, with every plain flop counted as its scan twin."""
    area = 0.0
    missing = []
    for master, count in masters.items():
        if master in exclude:
            continue
        for plain, scan in SCAN_TWINS.items():
            if master.startswith(plain + "_"):
                master = master.replace(plain, scan, 1)
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        area += width * height * count
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
    return area


def tap_area(core_width, core_height, sizes):
    """Taps for a checkerboard at the tap reach, with two end caps a row."""
    width, height = sizes[TAP_MASTER]
    rows = core_height / ROW_HEIGHT
    per_row = core_width / TAP_REACH + 2
    return rows * per_row * width * height


def pin_track_positions(start, end, count, pitch, offset, least):
    """Count track positions, evenly spread between start and end, at least least apart."""
    step = max(least, snap_down((end - start) / max(count, 1), pitch))
    span = step * (count - 1)
    first = snap_near((start + end - span) / 2 - offset, pitch) + offset
    if count and first < start - 1e-9:
        raise SystemExit(f"{count} pins at {step} um do not fit between {start:.2f} and {end:.2f} um")
    return [round(first + step * index, 4) for index in range(count)]


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]{}$\\;\"]", text) or not text else text


def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make sees no new floorplan."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_outputs(folder, generator, data):
    """The floorplan as a Tcl dict for the hooks and as the outline for the flow's make."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"# Generated by {generator}"]
    lines += [f"{key} {tcl_value(value)}" for key, value in data.items()]
    write_if_changed(folder / "floorplan.dict", "\n".join(lines) + "\n")
    die, core = data["die"], data["core"]
    write_if_changed(folder / "outline.mk",
                     f"# Generated by {generator}\n"
                     f"export DIE_AREA = {' '.join(tcl_value(float(v)) for v in die)}\n"
                     f"export CORE_AREA = {' '.join(tcl_value(float(v)) for v in core)}\n")
