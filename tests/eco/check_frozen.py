# Frozen layout check after the ECO
# Runs under openroad -python -exit, which provides odb.

import argparse
import os
import sys
import time

import odb

SRAM_PREFIX = "fakeram"

results = []
notes = []


def check(name):
    def wrap(function):
        def run(*args):
            notes.clear()
            try:
                problems = function(*args)
            except Exception as error:
                problems = [f"could not run: {error}"]
            results.append((name, problems))
            print(f"{'PASS' if not problems else 'FAIL'} {name}" + "".join(f"\n    {line}" for line in problems[:12]))
            if len(problems) > 12:
                print(f"    ... and {len(problems) - 12} more")
            for line in notes:
                print(f"    {line}")
        return run
    return wrap


def load(role, path):
    print(f"Reading the {role} database {path}")
    # A corrupt database aborts openroad inside read_db, so only what can be seen beforehand is reported here.
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL read {role} database\n    {path} is missing or empty")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print(f"FAIL read {role} database\n    {path} holds no block")
        sys.exit(1)
    return db, block


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def show(block, box):
    unit = block.getDbUnitsPerMicron()
    return "(" + " ".join(f"{value / unit:.3f}" for value in box) + ")"


def compare_sets(frozen, eco, describe):
    problems = [f"missing in the ECO database: {describe(item)}" for item in sorted(set(frozen) - set(eco))]
    problems += [f"new in the ECO database: {describe(item)}" for item in sorted(set(eco) - set(frozen))]
    return problems


@check("die and core area")
def check_areas(frozen, eco):
    problems = []
    if frozen.getDbUnitsPerMicron() != eco.getDbUnitsPerMicron():
        problems.append(f"units {frozen.getDbUnitsPerMicron()} -> {eco.getDbUnitsPerMicron()} per um")
    for name, area in (("die", lambda block: block.getDieArea()), ("core", lambda block: block.getCoreArea())):
        before, after = rect(area(frozen)), rect(area(eco))
        if before != after:
            problems.append(f"{name} {show(frozen, before)} -> {show(eco, after)} um")
    notes.append(f"die {show(frozen, rect(frozen.getDieArea()))}, core {show(frozen, rect(frozen.getCoreArea()))} um")
    return problems


def srams(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SRAM_PREFIX)}


def placement(block, inst):
    halo = inst.getHalo()
    return {
        "master": inst.getMaster().getName(),
        "origin": show(block, inst.getOrigin()),
        "orientation": inst.getOrient(),
        "status": inst.getPlacementStatus(),
        "halo": show(block, rect(halo)) if halo is not None else "none",
    }


@check("SRAM placement")
def check_srams(frozen, eco):
    before, after = srams(frozen), srams(eco)
    if not before:
        return ["the frozen database has no SRAM"]
    masters = {}
    for inst in before.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    notes.append(f"{len(before)} SRAMs: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    problems = compare_sets(before, after, str)
    for name in sorted(set(before) & set(after)):
        old, new = placement(frozen, before[name]), placement(eco, after[name])
        for key in old:
            if old[key] != new[key]:
                problems.append(f"{name} {key} {old[key]} -> {new[key]}")
        if not after[name].isFixed():
            problems.append(f"{name} is {new['status']}, not fixed")
    return problems


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for pin in bterm.getBPins():
            boxes += [(box.getTechLayer().getName(), rect(box)) for box in pin.getBoxes()]
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


@check("pin shapes")
def check_pins(frozen, eco):
    before, after = pin_shapes(frozen), pin_shapes(eco)
    if not before:
        return ["the frozen database has no pin"]
    notes.append(f"{len(before)} pins with {sum(len(boxes) for boxes in before.values())} shapes")
    problems = compare_sets(before, after, str)
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            old = ", ".join(f"{layer} {show(frozen, box)}" for layer, box in before[name])
            new = ", ".join(f"{layer} {show(eco, box)}" for layer, box in after[name])
            problems.append(f"{name} {old} -> {new}")
    return problems


def blockages(block):
    found = []
    for blockage in block.getBlockages():
        inst = blockage.getInstance()
        found.append((rect(blockage.getBBox()), "soft" if blockage.isSoft() else "hard",
                      round(blockage.getMaxDensity(), 3), inst.getName() if inst else "-",
                      "pushed down" if blockage.isPushedDown() else "-"))
    return found


@check("placement blockages")
def check_blockages(frozen, eco):
    before, after = blockages(frozen), blockages(eco)
    if not before:
        return ["the frozen database has no placement blockage"]
    notes.append("; ".join(f"{kind} {show(frozen, box)}" for box, kind, *_ in sorted(before)))
    problems = compare_sets(before, after, lambda item: f"{show(frozen, item[0])} {' '.join(str(value) for value in item[1:])}")
    if len(before) != len(after) and not problems:
        problems.append(f"{len(before)} blockages -> {len(after)}, with the same boxes")
    return problems


def obstructions(block):
    found = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        inst = obstruction.getInstance()
        layer = box.getTechLayer()
        found.append((layer.getName() if layer else "-", rect(box), inst.getName() if inst else "-",
                      "slot" if obstruction.isSlotObstruction() else "-",
                      "fill" if obstruction.isFillObstruction() else "-",
                      "pushed down" if obstruction.isPushedDown() else "-",
                      obstruction.getMinSpacing() if obstruction.hasMinSpacing() else "-",
                      obstruction.getEffectiveWidth() if obstruction.hasEffectiveWidth() else "-"))
    return found


@check("routing obstructions")
def check_obstructions(frozen, eco):
    before, after = obstructions(frozen), obstructions(eco)
    if not before:
        return ["the frozen database has no routing obstruction"]
    areas = {}
    for layer, box, *_ in before:
        areas.setdefault(box, []).append(layer)
    notes.append("; ".join(f"{' '.join(layers)} over {show(frozen, box)}" for box, layers in sorted(areas.items())))
    problems = compare_sets(before, after, lambda item: f"{item[0]} {show(frozen, item[1])} {' '.join(str(value) for value in item[2:])}")
    if len(before) != len(after) and not problems:
        problems.append(f"{len(before)} obstructions -> {len(after)}, with the same boxes")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compares the frozen parts of the layout before and after the ECO")
    parser.add_argument("--frozen", required=True, help="frozen final database")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    args = parser.parse_args()

    start = time.time()
    print(f"Frozen layout check: frozen {args.frozen}, ECO {args.eco}")
    _, frozen = load("frozen", args.frozen)
    _, eco = load("ECO", args.eco)
    check_areas(frozen, eco)
    check_srams(frozen, eco)
    check_pins(frozen, eco)
    check_blockages(frozen, eco)
    check_obstructions(frozen, eco)
    failed = [name for name, problems in results if problems]
    print(f"Frozen layout check: {len(results) - len(failed)} of {len(results)} checks pass, {time.time() - start:.1f} s")
    sys.exit(1 if failed else 0)


main()
