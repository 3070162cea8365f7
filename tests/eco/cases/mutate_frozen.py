# Bad copies of the frozen database
# Database cases run under openroad -python -exit, netlist and GDS cases under $PYTHON_EXE.

import argparse
import glob
import os
import re


def sram(block, wrapper):
    return next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("fakeram") and inst.getName().startswith(wrapper + "."))


def shift_sram(block):
    # Move the capture0 SRAM one site east
    inst = sram(block, "u_capture0_ram")
    site = block.getRows()[0].getSite().getWidth()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + site, y)
    inst.setPlacementStatus("FIRM")


def flip_sram(block):
    # Mirror the working SRAM about its vertical axis
    inst = sram(block, "u_working_ram")
    flipped = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
    inst.setPlacementStatus("PLACED")
    inst.setOrient(flipped[inst.getOrient()])
    inst.setPlacementStatus("FIRM")


def unfix_sram(block):
    # Leave the reference SRAM free to move
    sram(block, "u_reference_ram").setPlacementStatus("PLACED")


def shift_pin(block):
    # Move the obs_i[0] pin one track along its edge
    bterm = block.findBTerm("obs_i[0]")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, status = box.getTechLayer(), pin.getPlacementStatus()
    die = block.getDieArea()
    pitch = layer.getPitch()
    along_y = box.xMin() <= die.xMin() or box.xMax() >= die.xMax()
    dx, dy = (0, pitch) if along_y else (pitch, 0)
    corners = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(bterm)
    odb.dbBox.create(moved, layer, *corners)
    moved.setPlacementStatus(status)


def shrink_blockage(block):
    # Pull the top edge of the keep-out blockage down one row
    blockage = block.getBlockages()[0]
    box = blockage.getBBox()
    row = block.getRows()[0].getSite().getHeight()
    soft = blockage.isSoft()
    odb.dbBlockage_destroy(blockage)
    shrunk = odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), box.yMax() - row)
    if soft:
        shrunk.setSoft()


def drop_obstruction(block):
    # Remove the M3 obstruction from the keep-out
    obstruction = next(item for item in block.getObstructions()
                       if item.getBBox().getTechLayer() is not None and item.getBBox().getTechLayer().getName() == "M3")
    odb.dbObstruction_destroy(obstruction)


def widen_die(block):
    # Widen the die by one site
    die = block.getDieArea()
    site = block.getRows()[0].getSite().getWidth()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))


def swap_in_netlist(source, output, pattern, banned):
    with open(source) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        match = re.match(pattern, line)
        if match:
            lines[number] = match.group(1) + banned + line[match.end(2):]
            print(f"Line {number + 1}: {line.strip()[:60]} -> {banned}")
            break
    else:
        raise SystemExit(f"no line matches {pattern} in {source}")
    with open(output, "w") as handle:
        handle.writelines(lines)


def netlist_inverter(source, output):
    # Swap the first INVx1 for the banned xp33 inverter
    swap_in_netlist(source, output, r"(\s*)(INVx1_ASAP7_75t_R)\s", "INVxp33_ASAP7_75t_R")


def netlist_escaped(source, output):
    # Swap the first BUFx2 with an escaped name for the banned hold buffer
    swap_in_netlist(source, output, r"(\s*)(BUFx2_ASAP7_75t_R)\s+\\", "HB1xp67_ASAP7_75t_R")


def kit_cell(layout, name):
    import klayout.db

    for path in sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds/*.gds"))):
        kit = klayout.db.Layout()
        kit.read(path)
        if kit.has_cell(name):
            cell = layout.create_cell(name)
            cell.copy_tree(kit.cell(name))
            print(f"Copied {name} from {path}")
            return cell
    raise SystemExit(f"no kit GDS holds {name}")


def gds_top(layout):
    # Point one top-level INVx1 reference at the banned xp33 inverter
    top = layout.top_cell()
    target = layout.cell("INVx1_ASAP7_75t_R").cell_index()
    inst = next(inst for inst in top.each_inst() if inst.cell_index == target)
    inst.cell_index = kit_cell(layout, "INVxp33_ASAP7_75t_R").cell_index()
    print(f"Swapped the reference at {inst.trans} in {top.name}")


def gds_subcell(layout):
    # Place a banned hold buffer inside a new subcell of the top cell
    import klayout.db

    top = layout.top_cell()
    patch = layout.create_cell("eco_patch")
    banned = kit_cell(layout, "HB1xp67_ASAP7_75t_L")
    patch.insert(klayout.db.CellInstArray(banned.cell_index(), klayout.db.Trans()))
    top.insert(klayout.db.CellInstArray(patch.cell_index(), klayout.db.Trans(klayout.db.Vector(1000, 1000))))
    print(f"Placed {banned.name} in {patch.name} under {top.name}")


DATABASE_CASES = {
    "sram_shift": shift_sram,
    "sram_flip": flip_sram,
    "sram_unfixed": unfix_sram,
    "pin_shift": shift_pin,
    "blockage": shrink_blockage,
    "obstruction": drop_obstruction,
    "die": widen_die,
}
NETLIST_CASES = {
    "netlist_inverter": netlist_inverter,
    "netlist_escaped": netlist_escaped,
}
GDS_CASES = {
    "gds_top": gds_top,
    "gds_subcell": gds_subcell,
}

parser = argparse.ArgumentParser(description="Writes a bad copy of a frozen database, netlist or GDS")
parser.add_argument("--case", required=True, choices=sorted({**DATABASE_CASES, **NETLIST_CASES, **GDS_CASES}))
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

if args.case in DATABASE_CASES:
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    DATABASE_CASES[args.case](db.getChip().getBlock())
    odb.write_db(db, args.output)
elif args.case in NETLIST_CASES:
    NETLIST_CASES[args.case](args.input, args.output)
else:
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(args.input)
    GDS_CASES[args.case](layout)
    layout.write(args.output)
print(f"Wrote the {args.case} case to {args.output}")
