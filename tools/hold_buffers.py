# Hold buffers by mode
#
# openroad -python -exit tools/hold_buffers.py --db DATABASE [--out FILE]
#
# A hold buffer is a cell that repair_timing -hold added (its name starts with "hold"). Each is
# counted by the pins that it delays, found through any buffers after it: scan inputs and scan_out
# alone (shift only), an SRAM input (SRAM inputs), other pins alone (functional), or scan and other
# pins together (shift and functional). For the shift-only buffers the hop that they serve is also
# counted by the clock leaves of its launching and capturing flops.

import argparse
import sys

import odb
from openroad import Design, Tech

DEPTH = 64


def is_buffer(inst):
    master = inst.getMaster()
    if not master.getName().startswith("BUF"):
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks(net, depth=0):
    """Pins that a net reaches through buffers, as (kind, object) pairs."""
    if depth > DEPTH:
        raise RuntimeError(f"buffer chain deeper than {DEPTH} at {net.getName()}")
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("scan" if bterm.getName().startswith("scan_out") else "port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            found.append(("sram", iterm))
        elif is_buffer(inst):
            found += sinks(output_net(inst), depth + 1)
        elif iterm.getMTerm().getName() == "SI":
            found.append(("scan", iterm))
        else:
            found.append(("logic", iterm))
    return found


def source_flop(net):
    """The flop that launches a net, through buffers, or None."""
    for _ in range(DEPTH):
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        if not is_buffer(inst):
            return None
        net = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
    return None


def leaf_of(flop):
    clock_driver = driver(flop.findITerm("CLK").getNet())
    return clock_driver.getInst() if clock_driver else None


def parent_of(inst):
    if inst is None:
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    if inst.getMaster().getName().startswith("ICG"):
        inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
    if len(inputs) != 1:
        return None
    parent = driver(inputs[0].getNet())
    return parent.getInst() if parent else None


def main():
    parser = argparse.ArgumentParser(description="Counts hold buffers by the mode that needs them")
    parser.add_argument("--db", required=True, help="database")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    print(f"hold_buffers: reading {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()

    counts = {"shift only": 0, "shift and functional": 0, "functional": 0, "SRAM inputs": 0}
    hops = {"same leaf": 0, "sibling leaves": 0, "other branches": 0, "from a port": 0}
    buffers = [inst for inst in block.getInsts() if inst.getName().startswith("hold")]
    print(f"hold_buffers: {len(buffers)} instances named hold*")
    for inst in buffers:
        if not is_buffer(inst):
            raise RuntimeError(f"{inst.getName()} ({inst.getMaster().getName()}) is not a buffer")
        input_net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        reached = sinks(output_net(inst))
        if not reached:
            raise RuntimeError(f"{inst.getName()} reaches no pin")
        kinds = {kind for kind, _ in reached}
        if "sram" in kinds:
            mode = "SRAM inputs"
        elif kinds == {"scan"}:
            mode = "shift only"
        elif "scan" in kinds:
            mode = "shift and functional"
        else:
            mode = "functional"
        counts[mode] += 1
        if mode != "shift only":
            continue
        launch = source_flop(input_net)
        captures = [obj.getInst() for kind, obj in reached if kind == "scan" and isinstance(obj, odb.dbITerm)]
        if launch is None or not captures:
            hops["from a port"] += 1
            continue
        launch_leaf = leaf_of(launch)
        capture_leaf = leaf_of(captures[0])
        if launch_leaf is not None and capture_leaf is not None and \
                launch_leaf.getName() == capture_leaf.getName():
            hops["same leaf"] += 1
        elif parent_of(launch_leaf) is not None and parent_of(capture_leaf) is not None and \
                parent_of(launch_leaf).getName() == parent_of(capture_leaf).getName():
            hops["sibling leaves"] += 1
        else:
            hops["other branches"] += 1

    lines = [f"hold buffers in {args.db}", ""]
    lines += [f"{mode:<24} {count:6d}" for mode, count in counts.items()]
    lines += [f"{'all':<24} {len(buffers):6d}", "", "shift-only buffers by the hop that they serve"]
    lines += [f"{kind:<24} {count:6d}" for kind, count in hops.items()]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    if sum(counts.values()) != len(buffers):
        print("hold_buffers: the counts do not add up", file=sys.stderr)
        sys.exit(1)


main()
