import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import geometry as g  # noqa: E402

# SIZING
ASPECT = 2.0                   # width over height of the die
SLICE_CHANNEL = 10.8           # under a tapped row piece, so it stays free of cells
DESC_CHANNEL = 18.036          # one tapped row piece and its halos, on the site grid
# The pass bus and the results run along the band below the slices, and over the descriptor macros
# only on M6. Rows stop this far from the slices' edge and from the macros, so that the band is left
# to those wires and their repeaters stand below it, in the open middle of the strip.
PIN_KEEPOUT = 12.96
DIE_MARGIN = 0.54
PIN_CORNER = 3.0
PIN_PITCH = 4 * g.M5_PITCH

# MACROS
SLICE = "uxq_slice"
MEMORY = "fakeram7_2048x39"
SLICE_PATTERN = r"u_slice(\d+)"
DESC_PATTERN = r"u_desc(\d+)"

# PORT GROUPS
DATA = ("arr_valid", "arr_ready", "arr_key", "arr_desc",
        "rcv_valid", "rcv_ready", "rcv_key", "rcv_mask", "rcv_id",
        "res_valid", "res_ready", "res_id", "res_hit", "res_desc")
WEST = ("apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
        "apb_prdata", "apb_pready", "apb_pslverr", "scan_en", "test_mode", "scan_in", "scan_out")
CORNER = ("clk", "rst_n")
# The interrupt output stands one pitch below the west group, where release 1.2's ECO placed it.
BELOW_WEST = ("apb_irq",)

# SCAN
# Core chain k runs through the slices, which the RTL chains from slice 0 to slice 3, and then through
# the top's own flops to its port. The top's segment comes last because the chain's output port is
# timed against the core clock in the functional mode as well, and the west edge is far from slice 3.
# Chain 8 holds the APB domain.
CORE_CHAINS = 8
FIRST_STAGES = ["*.stage1*"]


def grouped(bits, names):
    """Bits of the named ports, in the order of the names."""
    by_port = {}
    for bit in bits:
        by_port.setdefault(bit.split("[")[0], []).append(bit)
    missing = [name for name in names if name not in by_port]
    if missing:
        raise SystemExit(f"the netlist lacks the ports {', '.join(missing)}")
    return [bit for name in names for bit in by_port[name]]


def plan(sizes, cells, ports, pin_keepout=PIN_KEEPOUT):
    slice_width, slice_height = sizes[SLICE]
    desc_width, desc_height = sizes[MEMORY]
    bits = g.port_bits(ports)
    data = grouped(bits, DATA)
    west = grouped(bits, WEST)
    corner = grouped(bits, CORNER)
    below_west = grouped(bits, BELOW_WEST)
    left_over = set(bits) - set(data) - set(west) - set(corner) - set(below_west)
    if left_over:
        raise SystemExit(f"no place on the edges for {', '.join(sorted(left_over)[:8])}")

    # OUTLINE
    # Slices sit on the M5 track grid, so that their pins meet the top's tracks.
    first = g.snap_up(DIE_MARGIN, g.M5_PITCH)
    step = g.snap_up(slice_width + SLICE_CHANNEL, g.M5_PITCH)
    core_width = g.snap_up(3 * step + slice_width + 2 * (first - DIE_MARGIN), g.SITE_WIDTH)
    die_width = core_width + 2 * DIE_MARGIN

    # The die is about twice as wide as high, and at least high enough for a tapped row band
    # between the descriptor macros and the slices.
    desc_y = g.macro_bottom(DIE_MARGIN, 0.0)
    least = desc_y + desc_height + g.MIN_ROW_PIECE + 2 * g.ROW_HALO + slice_height + DIE_MARGIN
    die_height = g.snap_up(max(die_width / ASPECT, least), g.ROW_HEIGHT)
    core_height = die_height - 2 * DIE_MARGIN

    # DESCRIPTOR GROUPS
    # The groups stand at the ends of the south strip, the west one behind a strip of tapped rows for
    # the APB and test logic. Wires between the top logic and the slices cross over a macro only on M6,
    # so the middle of the strip is left whole for them and for the top logic.
    group = 4 * desc_width + 2 * DESC_CHANNEL
    west_strip = g.snap_up(g.MIN_ROW_PIECE + 2 * g.ROW_HALO, g.SITE_WIDTH)
    starts = [DIE_MARGIN + west_strip, g.snap_down(DIE_MARGIN + core_width - group, g.SITE_WIDTH)]
    middle = DIE_MARGIN + core_width / 2
    port_span = len(data) * PIN_PITCH + 2 * PIN_CORNER
    if starts[0] + group > middle - port_span / 2:
        raise SystemExit("the west descriptor group reaches under the data ports")

    # MACROS
    macros = []
    top = DIE_MARGIN + core_height
    for index in range(4):
        x = first + index * step
        macros.append({"role": "slice", "index": index, "master": SLICE,
                       "x": round(x, 4), "y": round(top - slice_height, 4), "orient": "R0"})
    for side, start in enumerate(starts):
        offsets = [0, desc_width + DESC_CHANNEL, 2 * desc_width + DESC_CHANNEL, 3 * desc_width + 2 * DESC_CHANNEL]
        for position, offset in enumerate(offsets):
            macros.append({"role": "desc", "index": 4 * side + position, "master": MEMORY,
                           "x": round(start + offset, 4), "y": desc_y,
                           "orient": "MY" if position % 2 == 0 else "R0"})

    # PINS
    pins = []
    xs = g.pin_track_positions(middle - port_span / 2 + PIN_CORNER, middle + port_span / 2 - PIN_CORNER,
                               len(data), g.M5_PITCH, g.M5_OFFSET, PIN_PITCH)
    pins += [{"name": bit, "layer": "M5", "x": x, "y": 0.0} for bit, x in zip(data, xs)]
    xs = g.pin_track_positions(PIN_CORNER, PIN_CORNER + len(corner) * PIN_PITCH, len(corner),
                               g.M5_PITCH, g.M5_OFFSET, PIN_PITCH)
    pins += [{"name": bit, "layer": "M5", "x": x, "y": 0.0} for bit, x in zip(corner, xs)]
    west_low = PIN_CORNER + 2 * PIN_CORNER
    ys = g.pin_track_positions(west_low, west_low + len(west) * PIN_PITCH, len(west),
                               g.M4_PITCH, g.M4_OFFSET, PIN_PITCH)
    pins += [{"name": bit, "layer": "M4", "x": 0.0, "y": y} for bit, y in zip(west, ys)]
    pins += [{"name": bit, "layer": "M4", "x": 0.0, "y": round(ys[0] - PIN_PITCH * (index + 1), 4)}
             for index, bit in enumerate(below_west)]

    chains = [{"name": index, "clock": "clk", "from": f"u_slice3/scan_out[{index}]", "to": f"scan_out[{index}]"}
              for index in range(CORE_CHAINS)]
    chains.append({"name": CORE_CHAINS, "clock": "apb_pclk", "from": f"scan_in[{CORE_CHAINS}]",
                   "to": f"scan_out[{CORE_CHAINS}]"})

    return {
        "level": "uxq",
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + core_width, 4), round(top, 4)],
        "cell_area": round(cells, 1),
        "row_halo": g.ROW_HALO,
        "row_halo_y": pin_keepout,
        "min_row_piece": g.MIN_ROW_PIECE,
        "tap_distance": g.TAP_DISTANCE,
        "roles": {"slice": SLICE_PATTERN, "desc": DESC_PATTERN},
        "macros": macros,
        "channels": {
            "centre": [round(starts[0] + group, 4), round(starts[1], 4)],
            "band": [round(desc_y + desc_height, 4), round(top - slice_height, 4)],
        },
        "pins": pins,
        "regions": [],
        "chains": chains,
        "scan_first_stages": FIRST_STAGES,
    }


def main():
    parser = argparse.ArgumentParser(description="Top floorplan from its data flow.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and slice LEF files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of uxq")
    parser.add_argument("--cell-area", type=float,
                        help="expected cell area after the tree and repair, in place of the netlist's")
    parser.add_argument("--pin-keepout", type=float, default=PIN_KEEPOUT,
                        help="distance of the rows from the slices' pins, and from the descriptor macros, in um")
    parser.add_argument("--out", required=True, help="folder for floorplan.dict and outline.mk")
    args = parser.parse_args()

    sizes = g.lef_sizes(args.lef)
    ports, masters = g.netlist_module(args.netlist, "uxq")
    if masters[SLICE] != 4 or masters[MEMORY] != 8:
        raise SystemExit(f"{args.netlist}: {masters[SLICE]} slices and {masters[MEMORY]} {MEMORY}, not 4 and 8")
    if args.cell_area:
        cells, source = args.cell_area, "given"
    else:
        inputs = 8 * g.lef_data_inputs(args.lef, MEMORY)
        scan, extra = g.placed_cell_area(masters, sizes, len(g.port_bits(ports)), inputs, exclude=(SLICE, MEMORY))
        cells = scan + sum(extra.values())
        source = f"{scan:.0f} um2 of scan netlist, " + ", ".join(f"{name} {value:.0f}" for name, value in extra.items())
    data = plan(sizes, cells, ports, args.pin_keepout)
    g.write_outputs(args.out, "flow/floorplan/uxq.py", data)
    die, centre = data["die"], data["channels"]["centre"]
    print(f"uxq: cells {cells:.0f} um2 ({source}), die {die[2]:.2f} x {die[3]:.2f} um "
          f"({die[2] / die[3]:.2f}:1), "
          f"centre {centre[1] - centre[0]:.2f} um, band {data['channels']['band'][1] - data['channels']['band'][0]:.2f} um, "
          f"{len(data['pins'])} pins")


if __name__ == "__main__":
    main()
