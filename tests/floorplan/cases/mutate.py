# Bad floorplans for the floorplan check
# Runs under openroad -python -exit, which provides odb.

import argparse
import re

import odb


def std_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]


def sram(block, wrapper):
    return next(inst for inst in block.getInsts()
                if inst.getMaster().isBlock() and re.search(rf"(^|[/.]){wrapper}[/.]", inst.getName()))


def shrink_logic(block):
    # Remove 5% of the cell area, so the start drops out of the utilization band
    removed, total = 0, sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in std_cells(block))
    for inst in std_cells(block):
        if removed > 0.05 * total:
            break
        if not inst.getMaster().isSequential():
            removed += inst.getMaster().getWidth() * inst.getMaster().getHeight()
            odb.dbInst_destroy(inst)


def widen_die(block):
    # Widen the die by one tenth, off 1.6:1
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.xMax() // 10, die.yMax()))


def cell_in_keepout(block):
    # Put one cell in the middle of the keep-out
    die = block.getDieArea()
    std_cells(block)[0].setLocation(die.xMax() // 10, die.yMax() - die.yMax() // 10)


def pin_to_north(block):
    # Move obs_i[0] from the west edge to the north edge
    bterm = block.findBTerm("obs_i[0]")
    layer = next(iter(bterm.getBPins()[0].getBoxes())).getTechLayer()
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    die = block.getDieArea()
    pin = odb.dbBPin.create(bterm)
    x = die.xMax() // 2
    odb.dbBox.create(pin, layer, x, die.yMax() - 192, x + 24, die.yMax())
    pin.setPlacementStatus("FIRM")


def swap_captures(block):
    # Swap the two capture SRAMs, out of the planned order
    first, second = sram(block, "u_capture0_ram"), sram(block, "u_capture1_ram")
    first_location, second_location = first.getLocation(), second.getLocation()
    for inst, location in ((first, second_location), (second, first_location)):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(*location)
        inst.setPlacementStatus("FIRM")


def move_observation_register(block):
    # Move the register behind obs_i[0] 60 um east
    net = block.findBTerm("obs_i[0]").getNet()
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    while not loads[0].getMaster().isSequential():
        output = [iterm for iterm in loads[0].getITerms() if iterm.isOutputSignal()][0]
        loads = [iterm.getInst() for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
    x, y = loads[0].getLocation()
    loads[0].setLocation(x + 60 * block.getDbUnitsPerMicron(), y)


def break_chain(block):
    # Cut one scan flop off its chain
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()


def many_slvt(block):
    # Swap 30% of the logic cells to their SLVT twins
    cells = [inst for inst in std_cells(block) if inst.getMaster().getName().endswith(("_L", "_R"))]
    database = block.getDataBase()
    for inst in cells[:int(0.3 * len(cells))]:
        name = inst.getMaster().getName()
        twin = database.findMaster(name[:name.rindex("_")] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)


CASES = {
    "utilization": shrink_logic,
    "outline": widen_die,
    "keepout": cell_in_keepout,
    "pins": pin_to_north,
    "srams": swap_captures,
    "observation": move_observation_register,
    "chains": break_chain,
    "slvt": many_slvt,
}

parser = argparse.ArgumentParser(description="Writes a bad copy of a database")
parser.add_argument("--case", required=True, choices=sorted(CASES))
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()
db = odb.dbDatabase.create()
odb.read_db(db, args.input)
CASES[args.case](db.getChip().getBlock())
odb.write_db(db, args.output)
print(f"Wrote the {args.case} case to {args.output}")
