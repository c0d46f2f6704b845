import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import geometry as g  # noqa: E402

# SIZING
UTILIZATION = 0.63
COMPARE_SHARE = 0.5          # cells in the comparator arrays at the key columns
DIE_MARGIN = 0.54
PIN_CORNER = 3.0
PIN_PITCH = 2 * g.M5_PITCH

# MACROS
MEMORY = "fakeram_256x64"
KEY_PATTERN = r"u_key(\d+)"
STAMP_PATTERN = r"u_stamp(\d+)"
KEY_ROWS = 4
MACRO_GAP = 12 * g.M4_PITCH   # between stacked macros, since the router broke M4 spacing at an abutted rd_out[0]

# COMPARATORS
COMPARE_CELLS = r"^g_column\\?\[(\d+)\\?\]\.u_compare\."   # cells of column c's comparator

# SCAN
SCAN_CHAINS = 8


def port_order(bits):
    """South-edge order: control and appends, the pass bus around clk, then claims and results."""
    def take(*prefixes):
        taken = [b for b in bits if b.split("[")[0] in prefixes]
        for b in taken:
            bits.remove(b)
        return taken

    bits = list(bits)
    west = take("rst_n", "scan_en", "test_mode", "slice_index", "scan_in",
                "app_valid", "app_stamp", "app_key", "pass_start", "pass_valid", "pass_horizon")
    keys = take("pass_key")
    masks = take("pass_mask")
    if len(keys) != len(masks):
        raise SystemExit("pass_key and pass_mask differ in width")
    middle = [bit for pair in zip(keys, masks) for bit in pair]
    clock = take("clk")
    east = take("claim_valid", "claim_hit", "done_valid", "done_hit", "done_stamp", "done_slot",
                "ready", "head_group", "scan_out")
    if bits:
        raise SystemExit(f"no place on the south edge for {', '.join(bits[:8])}")
    half = len(middle) // 2
    return west + middle[:half] + clock + middle[half:] + east


def compare_regions(macros, channels, height, core_y):
    """One region a key row and channel, for the comparators of the two banks that face across it."""
    regions = []
    for record in macros:
        if record["role"] != "key" or record["index"] % 8 >= 4:
            continue
        index = record["index"]
        west, east = channels["west" if index < 8 else "east"]
        bottom = core_y + g.snap_up(record["y"] - core_y, g.ROW_HEIGHT)
        top = core_y + g.snap_down(record["y"] + height - core_y, g.ROW_HEIGHT)
        regions.append({"name": f"compare_{index}_{index + 4}", "columns": [index, index + 4],
                        "box": [round(west + g.ROW_HALO, 4), round(bottom, 4),
                                round(east - g.ROW_HALO, 4), round(top, 4)]})
    return regions


def plan(sizes, cells, ports, regions):
    width, height = sizes[MEMORY]
    macro_area = 20 * width * height
    bits = port_order(g.port_bits(ports))
    port_area = len(bits) * sum(sizes[cell][0] * sizes[cell][1] for cell in ("SDFHx1_ASAP7_75t_L", g.PORT_BUFFER))

    # OUTLINE
    # The key columns stand on a south band that holds the port registers and buffers at the block's
    # mean cell density. Width and band height are found together, since the density needs the core.
    stack_height = KEY_ROWS * height + (KEY_ROWS - 1) * MACRO_GAP
    core_width, core_height = 180.0, stack_height
    for _ in range(6):
        taps = g.tap_area(core_width, core_height, sizes)
        density = (cells + taps) / (core_width * core_height - macro_area)
        band = g.macro_bottom(DIE_MARGIN, port_area / (core_width * density)) - DIE_MARGIN
        core_height = band + stack_height
        core_width = g.snap_up((cells + taps + macro_area) / UTILIZATION / core_height, g.SITE_WIDTH)

    # CHANNELS
    # Equal cell density in the key bands (two key columns and their channel) and the centre band.
    a, b = COMPARE_SHARE / 2, 1 - COMPARE_SHARE
    w, h, H = width, height, core_height
    key_channel = (a * (core_width - 4 * w) * H - 4 * a * w * h - 2 * b * w * H + 8 * b * w * h) / ((2 * a + b) * H)
    key_channel = max(g.snap_near(key_channel, g.SITE_WIDTH), g.MIN_ROW_PIECE + 2 * g.ROW_HALO)
    centre_channel = g.snap_near(core_width - 6 * w - 2 * key_channel, g.SITE_WIDTH)
    if centre_channel < g.MIN_ROW_PIECE + 2 * g.ROW_HALO:
        raise SystemExit(f"centre channel of {centre_channel:.2f} um is too narrow for tapped rows")
    core_width = 6 * w + 2 * key_channel + centre_channel

    # MACROS
    x0 = DIE_MARGIN
    top = DIE_MARGIN + core_height
    columns = [
        ("key", range(0, 4), x0, "MY"),
        ("key", range(4, 8), x0 + w + key_channel, "R0"),
        ("stamp", range(0, 2), x0 + 2 * w + key_channel, "MY"),
        ("stamp", range(2, 4), x0 + 3 * w + key_channel + centre_channel, "R0"),
        ("key", range(8, 12), x0 + 4 * w + key_channel + centre_channel, "MY"),
        ("key", range(12, 16), x0 + 5 * w + 2 * key_channel + centre_channel, "R0"),
    ]
    macros = []
    for role, banks, x, orient in columns:
        for row, index in enumerate(banks):
            y = top - len(banks) * h - (len(banks) - 1) * MACRO_GAP + row * (h + MACRO_GAP)
            macros.append({"role": role, "index": index, "master": MEMORY,
                           "x": round(x, 4), "y": round(y, 4), "orient": orient})

    # PINS
    die = [0.0, 0.0, round(core_width + 2 * DIE_MARGIN, 4), round(core_height + 2 * DIE_MARGIN, 4)]
    xs = g.pin_track_positions(PIN_CORNER, die[2] - PIN_CORNER, len(bits), g.M5_PITCH, g.M5_OFFSET, PIN_PITCH)
    pins = [{"name": bit, "layer": "M5", "x": x, "y": 0.0} for bit, x in zip(bits, xs)]

    chains = [{"name": index, "clock": "clk", "from": f"scan_in[{index}]", "to": f"scan_out[{index}]"}
               for index in range(SCAN_CHAINS)]

    channels = {
        "west": [x0 + w, x0 + w + key_channel],
        "centre": [x0 + 3 * w + key_channel, x0 + 3 * w + key_channel + centre_channel],
        "east": [x0 + 5 * w + key_channel + centre_channel, x0 + 5 * w + 2 * key_channel + centre_channel],
    }
    return {
        "level": "uxq_slice",
        "die": die,
        "core": [DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + core_width, 4), round(top, 4)],
        "utilization": UTILIZATION,
        "row_halo": g.ROW_HALO,
        "row_halo_y": g.ROW_HALO,
        "min_row_piece": g.MIN_ROW_PIECE,
        "tap_distance": g.TAP_DISTANCE,
        "cell_area": round(cells, 1),
        "roles": {"key": KEY_PATTERN, "stamp": STAMP_PATTERN},
        "macros": macros,
        "channels": {name: [round(v, 4) for v in span] for name, span in channels.items()},
        "south_band": round(band, 4),
        "pins": pins,
        "compare_cells": COMPARE_CELLS,
        "regions": compare_regions(macros, channels, h, DIE_MARGIN) if regions else [],
        "chains": chains,
        "scan_first_stages": [],
    }


def main():
    parser = argparse.ArgumentParser(description="Slice floorplan from its data flow.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of uxq_slice")
    parser.add_argument("--cell-area", type=float,
                        help="expected cell area after the tree and repair, in place of the netlist's")
    parser.add_argument("--compare-regions", action="store_true",
                        help="hold each key row's comparators in their channel beside the banks")
    parser.add_argument("--out", required=True, help="folder for floorplan.dict and outline.mk")
    args = parser.parse_args()

    sizes = g.lef_sizes(args.lef)
    ports, masters = g.netlist_module(args.netlist, "uxq_slice")
    if masters[MEMORY] != 20:
        raise SystemExit(f"{args.netlist}: {masters[MEMORY]} instances of {MEMORY}, not 20")
    if args.cell_area:
        cells = args.cell_area
        source = "given"
    else:
        inputs = 20 * g.lef_data_inputs(args.lef, MEMORY)
        scan, extra = g.placed_cell_area(masters, sizes, len(g.port_bits(ports)), inputs, exclude=(MEMORY,))
        cells = scan + sum(extra.values())
        source = f"{scan:.0f} um2 of scan netlist, " + ", ".join(f"{name} {value:.0f}" for name, value in extra.items())
    data = plan(sizes, cells, ports, args.compare_regions)
    g.write_outputs(args.out, "flow/floorplan/uxq_slice.py", data)
    die, core = data["die"], data["core"]
    print(f"uxq_slice: cells {cells:.0f} um2 ({source}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"die {die[2]:.2f} x {die[3]:.2f} um, channels "
          + ", ".join(f"{name} {span[1] - span[0]:.2f}" for name, span in data["channels"].items())
          + f", {len(data['pins'])} pins, {len(data['regions'])} comparator regions")


if __name__ == "__main__":
    main()
