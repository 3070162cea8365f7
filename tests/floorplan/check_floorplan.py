# Floorplan and scan check
# Runs under openroad -python -exit, which provides odb.

import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
KEEPOUT_WIDTH = 0.20
KEEPOUT_HEIGHT = 0.30
SRAM_HALO = 3.0
WEST_CHANNEL_MIN = 5.0
OBSERVATION_REACH = 20.0
CHAINS = 16
RING_CHAIN = 15
TOP_SIGNAL_LAYER = "M7"
SLVT_LIMIT = 28.0
LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")
UPRIGHT = ("R0", "MX", "MY", "R180")
SOUTH_ROW = ["u_capture0_ram", "u_capture1_ram", "u_band_store_ram", "u_reference_ram",
             "u_product_self_ram", "u_product_cross_ram", "u_accumulator_ram"]
FACING = [("u_capture0_ram", "u_capture1_ram"), ("u_band_store_ram", "u_reference_ram"),
          ("u_product_self_ram", "u_product_cross_ram")]
PIN_SIDES = [
    (r"obs_valid|obs_[iq]\[\d+\]", "west"),
    (r"ref[01]_\S+", "south"),
    (r"clk|rst_n", "south"),
    (r"(err[01]|coef)_\S+", "east"),
    (r"ring_\S+|scan_\S+", "north"),
]

results = []


def check(name):
    def wrap(function):
        def run(*args):
            try:
                problems = function(*args)
            except Exception as error:
                problems = [f"could not run: {error}"]
            results.append((name, problems))
            print(f"{'PASS' if not problems else 'FAIL'} {name}" + "".join(f"\n    {line}" for line in problems[:12]))
            if len(problems) > 12:
                print(f"    ... and {len(problems) - 12} more")
        return run
    return wrap


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def keepout_box(block):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    return (die.xMin(), die.yMax() - round(KEEPOUT_HEIGHT * height), die.xMin() + round(KEEPOUT_WIDTH * width), die.yMax())


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def srams(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for wrapper in SOUTH_ROW + ["u_working_ram"]:
                if re.search(rf"(^|[/.]){wrapper}[/.]", inst.getName()):
                    found.setdefault(wrapper, []).append(inst)
    return found


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


@check("routing layers")
def check_layers(block, settings):
    text = open(settings).read()
    setting = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M)
    problems = []
    if not setting or setting.group(1) != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'} in {settings}, not {TOP_SIGNAL_LAYER}")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                if layer.getRoutingLevel() > top:
                    problems.append(f"net {net.getName()} routed on {layer.getName()}")
                    break
            opcode = decoder.next()
    return problems


@check("utilization at the start")
def check_utilization(block):
    die = block.getDieArea()
    die_area = microns(block, die.xMax() - die.xMin()) * microns(block, die.yMax() - die.yMin())
    keepout = [microns(block, value) for value in keepout_box(block)]
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    cell_area = 0.0
    sram_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        width, height = microns(block, master.getWidth()), microns(block, master.getHeight())
        if master.isBlock():
            sram_area += (width + 2 * SRAM_HALO) * (height + 2 * SRAM_HALO)
        elif not is_physical(master):
            cell_area += width * height
    free_area = die_area - sram_area - keepout_area
    utilization = 100 * cell_area / free_area
    print(f"    cells {cell_area:.1f} um2 over free area {free_area:.1f} um2 is {utilization:.2f}%")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"utilization {utilization:.2f}% is not {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}%"]
    return []


@check("outline")
def check_outline(block):
    die = block.getDieArea()
    width, height = microns(block, die.xMax() - die.xMin()), microns(block, die.yMax() - die.yMin())
    print(f"    die {width:.3f} x {height:.3f} um")
    problems = []
    if die.xMin() != 0 or die.yMin() != 0:
        problems.append("die does not start at the origin")
    if abs(width / height - ASPECT) > 1e-4:
        problems.append(f"aspect {width / height:.5f} is not {ASPECT}")
    for size, grid, name in ((width, SITE_WIDTH, "width"), (height, ROW_HEIGHT, "height")):
        if abs(size / grid - round(size / grid)) > 1e-6:
            problems.append(f"{name} {size:.3f} um is off the {grid} um grid")
    return problems


@check("keep-out")
def check_keepout(block):
    keepout = keepout_box(block)
    problems = []
    blocked = [rect(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    if not any(box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3] for box in blocked):
        problems.append("no hard placement blockage covers the keep-out")
    obstructed = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and rect(box)[0] <= keepout[0] and rect(box)[2] >= keepout[2] \
                and rect(box)[1] <= keepout[1] and rect(box)[3] >= keepout[3]:
            obstructed[box.getTechLayer().getName()] = True
    for layer in LOW_LAYERS:
        if layer not in obstructed:
            problems.append(f"no routing obstruction covers the keep-out on {layer}")
    # A legal cell cannot straddle the keep-out edge, as no rows run inside, so centres are checked,
    # which also holds for a global placement.
    for inst in block.getInsts():
        box = rect(inst.getBBox())
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if inst.isPlaced() and keepout[0] < centre[0] < keepout[2] and keepout[1] < centre[1] < keepout[3]:
            problems.append(f"instance {inst.getName()} lies in the keep-out")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not overlaps(rect(box), keepout):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer in LOW_LAYERS:
                    problems.append(f"{net.getName()} has {layer} metal in the keep-out")
                    break
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layer = decoder.getLayer()
                elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    x, y = decoder.getPoint()[:2]
                    if layer.getName() in LOW_LAYERS and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                        problems.append(f"net {net.getName()} runs on {layer.getName()} in the keep-out")
                        break
                opcode = decoder.next()
    return problems


@check("pin sides")
def check_pins(block):
    die = block.getDieArea()
    keepout = keepout_box(block)
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)]
        box = bterm.getBBox()
        sides = []
        if box.xMin() <= die.xMin():
            sides.append("west")
        if box.xMax() >= die.xMax():
            sides.append("east")
        if box.yMin() <= die.yMin():
            sides.append("south")
        if box.yMax() >= die.yMax():
            sides.append("north")
        if not expected:
            problems.append(f"{name} has no planned edge")
        elif expected[0] not in sides:
            problems.append(f"{name} is on {'/'.join(sides) or 'no edge'}, not {expected[0]}")
        elif expected[0] == "west" and box.yMax() > keepout[1]:
            problems.append(f"{name} is not below the keep-out")
        elif expected[0] == "north" and box.xMin() < keepout[2]:
            problems.append(f"{name} is not east of the keep-out")
        elif name in ("clk", "rst_n"):
            middle = (box.xMin() + box.xMax()) / 2 / die.xMax()
            if not 1 / 3 <= middle <= 2 / 3:
                problems.append(f"{name} is at {100 * middle:.0f}% of the south edge, not in its middle third")
    return problems


@check("SRAM orientation and order")
def check_srams(block):
    found = srams(block)
    problems = []
    for wrapper in SOUTH_ROW + ["u_working_ram"]:
        if len(found.get(wrapper, [])) != 1:
            problems.append(f"{len(found.get(wrapper, []))} SRAMs under {wrapper}")
    if problems:
        return problems
    sram = {wrapper: insts[0] for wrapper, insts in found.items()}
    boxes = {wrapper: rect(inst.getBBox()) for wrapper, inst in sram.items()}
    for wrapper, inst in sram.items():
        if inst.getOrient() not in UPRIGHT:
            problems.append(f"{wrapper} is turned to {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{wrapper} is {inst.getPlacementStatus()}, not fixed")

    # Row order along the south, and the working SRAM on the accumulator
    lefts = [boxes[wrapper][0] for wrapper in SOUTH_ROW]
    if lefts != sorted(lefts):
        problems.append("south row is out of order: " + ", ".join(sorted(SOUTH_ROW, key=lambda wrapper: boxes[wrapper][0])))
    bottoms = {boxes[wrapper][1] for wrapper in SOUTH_ROW}
    if len(bottoms) != 1 or microns(block, min(bottoms)) > SRAM_HALO + 1.0:
        problems.append("south row SRAMs do not share one bottom edge at the south of the core")
    working, accumulator = boxes["u_working_ram"], boxes["u_accumulator_ram"]
    if not (working[1] >= accumulator[3] and working[0] < accumulator[2] and accumulator[0] < working[2]):
        problems.append("the working SRAM does not stand on the accumulator")
    channel = microns(block, boxes["u_capture0_ram"][0] - block.getCoreArea().xMin()) - SRAM_HALO
    if channel < WEST_CHANNEL_MIN:
        problems.append(f"west channel is {channel:.2f} um, under {WEST_CHANNEL_MIN} um")

    # Pin edges face each other, read pins above write pins
    def pin_side(inst):
        box = rect(inst.getBBox())
        xs = [iterm.getBBox().xMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        return "west" if sum(xs) / len(xs) < (box[0] + box[2]) / 2 else "east"

    for west, east in FACING:
        if pin_side(sram[west]) != "east" or pin_side(sram[east]) != "west":
            problems.append(f"{west} and {east} do not face each other")
    for wrapper, inst in sram.items():
        heights = {}
        for iterm in inst.getITerms():
            kind = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
            heights.setdefault(kind, []).append(iterm.getBBox().yMin())
        if "rd_out" in heights and "wd_in" in heights and min(heights["rd_out"]) < max(heights["wd_in"]):
            problems.append(f"{wrapper} has its read pins below its write pins")
    return problems


@check("observation registers within reach")
def check_observation(block):
    problems = []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"obs_valid|obs_[iq]\[\d+\]", bterm.getName()):
            continue
        pin = rect(bterm.getBBox())
        pin_x, pin_y = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
        registers = []
        frontier = [bterm.getNet()] if bterm.getNet() else []
        seen = set()
        # Follow the port buffer and the hold buffers that repair adds after the tree
        for _ in range(16):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal() or inst.getName() in seen:
                        continue
                    seen.add(inst.getName())
                    if inst.getMaster().isBlock():
                        continue
                    if inst.getMaster().isSequential():
                        registers.append(inst)
                    else:
                        following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            frontier = following
        if not registers:
            problems.append(f"{bterm.getName()} reaches no register")
        for register in registers:
            if not register.isPlaced():
                problems.append(f"{register.getName()} is not placed")
                continue
            box = rect(register.getBBox())
            distance = microns(block, abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y))
            if distance > OBSERVATION_REACH:
                problems.append(f"{register.getName()} is {distance:.1f} um from {bterm.getName()}")
    return problems


@check("scan chains")
def check_chains(block):
    def clock_port(net):
        for _ in range(64):
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = driver_of(net)
            if driver is None:
                return None
            inst = driver.getInst()
            pins = ["CLK"] if inst.getMaster().getName().startswith("ICG") else [
                iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            if len(pins) != 1:
                return None
            net = inst.findITerm(pins[0]).getNet()
        return None

    def next_flops(net):
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().getName().startswith("BUF"):
                output = [out for out in inst.getITerms() if out.isOutputSignal()][0]
                if output.getNet():
                    found += next_flops(output.getNet())
        return found

    def reaches_port(net, port):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = [out for out in inst.getITerms() if out.isOutputSignal()][0]
                if output.getNet() and reaches_port(output.getNet(), port):
                    return True
        return False

    problems = []
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    unstitched = [inst.getName() for inst in flops if inst.findITerm("SI").getNet() is None]
    if unstitched:
        return [f"{len(unstitched)} of {len(flops)} scan flops are not stitched"]
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        current = next_flops(scan_in.getNet()) if scan_in and scan_in.getNet() else []
        length = 0
        last = None
        while len(current) == 1 and current[0].getName() not in on_chain:
            flop = current[0]
            on_chain.add(flop.getName())
            length += 1
            clock = clock_port(flop.findITerm("CLK").getNet())
            if clock != expected_clock:
                problems.append(f"chain {chain} holds {flop.getName()} on {clock}")
            enable = flop.findITerm("SE").getNet()
            while enable is not None and not enable.getBTerms():
                driver = driver_of(enable)
                if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
                    enable = None
                    break
                enable = driver.getInst().findITerm("A").getNet()
            if enable is None or enable.getBTerms()[0].getName() != "scan_en":
                problems.append(f"{flop.getName()} has SE off scan_en")
            last = flop
            output = flop.findITerm("QN").getNet()
            if output is None:
                break
            if reaches_port(output, f"scan_out[{chain}]"):
                break
            current = next_flops(output)
        else:
            problems.append(f"chain {chain} breaks after {length} flops")
        if last is None or not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{chain}]"):
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        elif "u_sync" in last.getName():
            problems.append(f"chain {chain} ends on synchronizer flop {last.getName()}")
        lengths.append(length)
    missed = len(flops) - len(on_chain)
    if missed:
        problems.append(f"{missed} scan flops are on no chain")
    core = lengths[:RING_CHAIN] + lengths[RING_CHAIN + 1:]
    if core and max(core) - min(core) > 1:
        problems.append(f"core chains are unbalanced, {min(core)} to {max(core)} flops")
    print(f"    chain lengths {', '.join(str(length) for length in lengths)}")
    return problems


@check("SLVT share")
def check_slvt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())
             and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    print(f"  SLVT cells {slvt} of {len(cells)}, {share:.1f}% (limit {SLVT_LIMIT:.0f}%)")
    return [f"SLVT share {share:.1f}% over {SLVT_LIMIT:.0f}%"] if share > SLVT_LIMIT else []


def main():
    parser = argparse.ArgumentParser(description="Holds the placed obs_analyzer to its floorplan and scan targets")
    parser.add_argument("--start", required=True, help="database after the floorplan, for utilization")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    args = parser.parse_args()

    print(f"Floorplan check: start {args.start}, placed {args.placed}")
    _, start = load(args.start)
    check_utilization(start)
    _, placed = load(args.placed)
    check_layers(placed, args.settings)
    check_outline(placed)
    check_keepout(placed)
    check_pins(placed)
    check_srams(placed)
    check_observation(placed)
    check_chains(placed)
    check_slvt(placed)
    failed = [name for name, problems in results if problems]
    print(f"Floorplan check: {len(results) - len(failed)} of {len(results)} checks pass")
    sys.exit(1 if failed else 0)


main()
