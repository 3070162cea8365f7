#!/usr/bin/env python3
# Obs analyzer floorplan

import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ASPECT = 1.6
TARGET_UTILIZATION = 0.52
KEEPOUT_WIDTH = 0.20
KEEPOUT_HEIGHT = 0.30
SRAM_HALO = 3.0
WEST_CHANNEL_MIN = 5.0

# Outline fixed at RTL freeze
# 635 rows came from the frozen RTL's synthesized area at 52% of the free area. Later
# netlists are sized against it and reported, but never move the die.
FROZEN_ROWS = 635

# SRAM wrappers from west to east along the south row, with the side their pins face
# The read pins go to the top of the pin edge (MX or R180), next to the logic band north of the row.
SOUTH_ROW = [
    ("u_capture0_ram", "east"),
    ("u_capture1_ram", "west"),
    ("u_band_store_ram", "east"),
    ("u_reference_ram", "west"),
    ("u_product_self_ram", "east"),
    ("u_product_cross_ram", "west"),
    ("u_accumulator_ram", "west"),
]
STACKED = ("u_working_ram", "west", "u_accumulator_ram")
ORIENTATION = {"west": "MX", "east": "R180"}

# Share of the spare row width given to each gap, west to east, the last being the east margin
# Gaps 2 and 4 lie between SRAM backs, which need only the two halos.
GAP_SHARES = [0.12, 0.22, 0.0, 0.22, 0.0, 0.22, 0.17, 0.05]

# Core inset by two rows, so the outer rails and their vias stay clear of the die edge and the pins
CORE_MARGIN = 0.54

# Pin tracks (M4 runs across the west and east edges, M5 across the south and north edges)
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
MIN_PIN_TRACKS = 2
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def read_lef(lef_dir):
    sizes = {}
    pin_heights = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pin = re.search(r"USE SIGNAL ;.*?LAYER M4 ;\s*RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;", body, re.S)
            if pin:
                pin_heights[name] = (float(pin.group(1)) + float(pin.group(2))) / 2
    return sizes, pin_heights


def on_pin_track(bottom, pin_height, macro_height, orientation):
    # Raise the SRAM until its M4 pins sit on the M4 tracks
    offset, pitch = TRACKS["M4"]
    pin = macro_height - pin_height if orientation in ("MX", "R180") else pin_height
    return offset - pin + pitch * math.ceil(round((bottom - offset + pin) / pitch, 6))


def read_netlist(path):
    modules = {}
    ports = {}
    current = None
    for line in open(path):
        line = line.strip()
        start = re.match(r"module (\S+)\s*\(", line)
        if start:
            current = start.group(1).lstrip("\\")
            modules[current] = []
            ports[current] = []
            continue
        if current is None:
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[current].append((name, direction))
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[current].append((f"{name}[{bit}]", direction))
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
        if instance and instance.group(1) not in ("module", "assign"):
            modules[current].append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\")))
    return modules, ports


def flatten(modules, top, prefix=""):
    leaves = []
    for cell, name in modules[top]:
        path = prefix + name
        if cell in modules:
            leaves += flatten(modules, cell, path + "/")
        else:
            leaves.append((cell, path))
    return leaves


def spread(pins, start, end, layer, fixed):
    offset, pitch = TRACKS[layer]
    span = end - start
    step = math.floor(round(span / (len(pins) + 1) / pitch, 6)) * pitch
    if step < MIN_PIN_TRACKS * pitch:
        sys.exit(f"floorplan: {len(pins)} pins do not fit in {span:.2f} um on {layer}")
    first = offset + snap_up(start + (span - step * (len(pins) - 1)) / 2 - offset, pitch)
    if first - PIN_WIDTH < start or first + step * (len(pins) - 1) + PIN_WIDTH > end:
        sys.exit(f"floorplan: {len(pins)} pins overrun {start:.2f} to {end:.2f} um on {layer}")
    return [(pin, layer, fixed, first + index * step) for index, pin in enumerate(pins)]


def main():
    parser = argparse.ArgumentParser(description="Floorplan of obs_analyzer from its synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stat", help="Yosys cell report, printed beside the netlist count")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--top", default="obs_analyzer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Count cells and flops
    print(f"floorplan: reading {args.netlist}")
    sizes, pin_heights = read_lef(args.lef_dir)
    modules, ports = read_netlist(args.netlist)
    leaves = flatten(modules, args.top)
    missing = sorted({cell for cell, _ in leaves if cell not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    srams = [(cell, path) for cell, path in leaves if cell.startswith("fakeram")]
    cells = [(cell, path) for cell, path in leaves if not cell.startswith("fakeram")]
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in cells)
    flops = [cell for cell, _ in cells if cell.startswith("DFFHQN")]
    scan_growth = 0.0
    for cell in flops:
        twin = cell.replace("DFFHQN", "SDFH")
        scan_growth += sizes[twin][0] * sizes[twin][1] - sizes[cell][0] * sizes[cell][1]
    print(f"floorplan: {len(cells)} cells, {cell_area:.1f} um2, {len(flops)} flops, scan adds {scan_growth:.1f} um2")
    if args.stat and os.path.exists(args.stat):
        areas = re.findall(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", open(args.stat).read())
        if areas:
            print(f"floorplan: synthesis report gives {float(areas[-1]):.1f} um2 with the SRAMs' Liberty area")

    # Find the SRAMs by wrapper name
    role_cells = {}
    for role in [name for name, _ in SOUTH_ROW] + [STACKED[0]]:
        found = [(cell, path) for cell, path in srams if re.search(rf"(^|[/.]){role}([/.]|$)", path)]
        if len(found) != 1:
            sys.exit(f"floorplan: expected one SRAM under {role}, found {len(found)}")
        role_cells[role] = found[0][0]
    if len(srams) != len(role_cells):
        sys.exit(f"floorplan: {len(srams)} SRAMs in the netlist, {len(role_cells)} placed by plan")
    sram_area = sum((sizes[cell][0] + 2 * SRAM_HALO) * (sizes[cell][1] + 2 * SRAM_HALO) for cell in role_cells.values())

    # Size the die
    # Free area is the die less the SRAMs with halos and the keep-out, and holds the cells after the scan swap.
    die_area = (sram_area + (cell_area + scan_growth) / TARGET_UTILIZATION) / (1 - KEEPOUT_WIDTH * KEEPOUT_HEIGHT)
    rows = round(math.sqrt(die_area / ASPECT) / ROW_HEIGHT)
    if rows != FROZEN_ROWS:
        print(f"floorplan: this netlist sizes the die at {rows} rows, the frozen outline has {FROZEN_ROWS}")
    rows = FROZEN_ROWS
    height = rows * ROW_HEIGHT
    width = rows * ROW_HEIGHT * ASPECT
    if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6:
        sys.exit("floorplan: die width is off the site grid")
    keepout_width = snap_up(KEEPOUT_WIDTH * width, SITE_WIDTH)
    keepout_height = snap_up(KEEPOUT_HEIGHT * height, ROW_HEIGHT)
    keepout_bottom = height - keepout_height
    free_area = width * height - sram_area - keepout_width * keepout_height
    utilization = (cell_area + scan_growth) / free_area
    print(f"floorplan: SRAMs with halos {sram_area:.1f} um2, die {width:.3f} x {height:.3f} um")
    print(f"floorplan: keep-out {keepout_width:.3f} x {keepout_height:.3f} um, utilization {100 * utilization:.2f}% of {free_area:.1f} um2")

    # Lay out the south row
    tall = max(sizes[role_cells[name]][1] for name, _ in SOUTH_ROW)
    if CORE_MARGIN + SRAM_HALO + tall + SRAM_HALO > keepout_bottom:
        sys.exit(f"floorplan: the SRAM row needs {tall + 2 * SRAM_HALO:.1f} um under the keep-out, which starts at {keepout_bottom:.2f} um")
    row_width = sum(sizes[role_cells[name]][0] + 2 * SRAM_HALO for name, _ in SOUTH_ROW)
    spare = width - row_width
    if spare < 0:
        sys.exit(f"floorplan: the SRAM row needs {row_width:.1f} um of {width:.1f} um")
    gaps = [share * spare for share in GAP_SHARES]
    if gaps[0] - CORE_MARGIN < WEST_CHANNEL_MIN:
        sys.exit(f"floorplan: west channel of {gaps[0] - CORE_MARGIN:.2f} um is under {WEST_CHANNEL_MIN} um")
    placements = []
    x = 0.0
    for index, (name, side) in enumerate(SOUTH_ROW):
        cell = role_cells[name]
        macro_width, macro_height = sizes[cell]
        x += gaps[index] + SRAM_HALO
        bottom = on_pin_track(CORE_MARGIN + SRAM_HALO, pin_heights[cell], macro_height, ORIENTATION[side])
        placements.append((name, round(x, 3), bottom, ORIENTATION[side], macro_width, macro_height))
        x += macro_width + SRAM_HALO
    base = next(item for item in placements if item[0] == STACKED[2])
    cell = role_cells[STACKED[0]]
    stacked_width, stacked_height = sizes[cell]
    bottom = on_pin_track(base[2] + base[5] + 2 * SRAM_HALO, pin_heights[cell], stacked_height, ORIENTATION[STACKED[1]])
    placements.append((STACKED[0], base[1], bottom, ORIENTATION[STACKED[1]], stacked_width, stacked_height))
    for name, left, bottom, orientation, macro_width, macro_height in placements:
        print(f"floorplan: {name} at ({left:.3f}, {bottom:.3f}) {orientation}")
    channels = {}
    for index in range(len(SOUTH_ROW) - 1):
        channels[index + 1] = (placements[index][1] + placements[index][4], placements[index + 1][1])
    print("floorplan: gaps between SRAM edges " + ", ".join(f"{right - left:.2f}" for left, right in channels.values()))

    # Sort the ports by edge
    names = [name for name, _ in ports[args.top]]

    def group(pattern):
        return [name for name in names if re.fullmatch(pattern, name)]

    observation = group(r"obs_valid|obs_i\[\d+\]|obs_q\[\d+\]")
    references = group(r"ref[01]_\S+")
    streams = group(r"coef_\S+") + group(r"err0_\S+") + group(r"err1_\S+")
    ring = group(r"ring_\S+")
    # Scan pins go in chain pairs, the ring chain first, next to the ring pins.
    chains = sorted({int(index) for index in re.findall(r"scan_in\[(\d+)\]", " ".join(names))})
    chains = chains[-1:] + chains[:-1]
    scan = group(r"scan_en") + [f"scan_{way}[{chain}]" for chain in chains for way in ("in", "out")]
    clock = group(r"clk|rst_n")
    assigned = observation + references + streams + ring + scan + clock
    unassigned = sorted(set(names) - set(assigned))
    if unassigned:
        sys.exit(f"floorplan: no edge for ports {', '.join(unassigned)}")

    # Place the pins
    # Observation pins face the west channel at the height of the capture SRAM write pins.
    pins = []
    capture_bottom = placements[0][2]
    pins += spread(observation, capture_bottom, capture_bottom + tall / 2, "M4", ("west", 0.0))
    # References, clock and reset share the band store and reference channel on the south edge.
    reference_channel = channels[3]
    half = len(references) // 2
    south = references[:half] + clock + references[half:]
    pins += spread(south, reference_channel[0], reference_channel[1], "M5", ("south", 0.0))
    pins += spread(list(reversed(streams)), 0.0, height, "M4", ("east", width))
    # The ring node sits under its pins next to the keep-out, and scan pins take the rest of the north edge.
    ring_end = keepout_width + 0.3 * (width - keepout_width)
    pins += spread(ring, keepout_width, ring_end, "M5", ("north", height))
    pins += spread(scan, ring_end, width, "M5", ("north", height))

    # Write the outputs
    os.makedirs(args.out, exist_ok=True)
    source = os.path.basename(args.netlist)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"# Generated by flow/scripts/floorplan.py from {source}\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
                  f"{width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}\n")

    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write(f"# Generated by flow/scripts/floorplan.py from {source}\n")
        out.write(f"# {len(cells)} cells of {cell_area:.1f} um2, {len(flops)} flops, "
                  f"utilization {100 * utilization:.2f}% of the free area after the scan swap\n\n")
        out.write(f"set keepout {{0.000 {keepout_bottom:.3f} {keepout_width:.3f} {height:.3f}}}\n")
        out.write("\n")
        out.write("# wrapper, left, bottom, orientation\n")
        out.write("set sram_plan {\n")
        for name, left, bottom, orientation, _, _ in placements:
            out.write(f"  {name} {left:.3f} {bottom:.3f} {orientation}\n")
        out.write("}\n\n")
        out.write("# pin, layer, centre, size\n")
        out.write("set pin_plan {\n")
        for pin, layer, (side, fixed), position in pins:
            if side in ("west", "east"):
                centre = (PIN_DEPTH / 2 if side == "west" else width - PIN_DEPTH / 2, position)
                size = (PIN_DEPTH, PIN_WIDTH)
            else:
                centre = (position, PIN_DEPTH / 2 if side == "south" else height - PIN_DEPTH / 2)
                size = (PIN_WIDTH, PIN_DEPTH)
            out.write(f"  {{{pin}}} {layer} {centre[0]:.3f} {centre[1]:.3f} {size[0]:.3f} {size[1]:.3f}\n")
        out.write("}\n")
    print(f"floorplan: wrote floorplan.mk and floorplan.tcl to {args.out}")


if __name__ == "__main__":
    main()
