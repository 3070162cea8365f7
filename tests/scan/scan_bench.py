# Scan shift bench and check

import argparse
import glob
import os
import random
import re
import sys

CHAINS = 16
CLOCKS = ("clk", "ring_clk")
SCAN_CELL = re.compile(r"SDFHx\d+_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")

# Stimulus sizes in cycles
MARGIN = 64
STALL = 32
MIN_WINDOW = 64

# Flop outputs switch 20 ps after the clock edge. The models have no delays
# and the clock reaches flops through buffers and clock gates, so without it a
# flop late in the clock tree would sample its neighbour's new output.
CLOCK_TO_OUTPUT = "0.02"

REQUIRED_PORTS = {"clk": 1, "ring_clk": 1, "rst_n": 1, "ring_rst_n": 1, "scan_en": 1,
                  "scan_in": CHAINS, "scan_out": CHAINS}


class ScanError(Exception):
    pass


def read_chains(path):
    chains = {}
    seen = set()
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            where = f"{path}:{number}"
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanError(f"{where}: expected 'chain position clock instance', got '{text}'")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain >= CHAINS:
                raise ScanError(f"{where}: chain {chain} is out of range")
            if clock not in CLOCKS:
                raise ScanError(f"{where}: unknown clock {clock}")
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if clock != entry["clock"]:
                raise ScanError(f"{where}: chain {chain} changes clock from {entry['clock']} to {clock}")
            if position != len(entry["flops"]):
                raise ScanError(f"{where}: chain {chain} position {position} follows {len(entry['flops']) - 1}")
            if instance in seen:
                raise ScanError(f"{where}: {instance} is listed twice")
            seen.add(instance)
            entry["flops"].append(instance)
    missing = [str(chain) for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise ScanError(f"{path}: no flops listed for chain {', '.join(missing)}")
    return [chains[chain] for chain in range(CHAINS)]


def netlist_name(instance):
    # The database escapes brackets, the netlist writes them plain in an escaped identifier
    return re.sub(r"\\(.)", r"\1", instance)


def verilog_reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"(?ms)^[ \t]*({IDENTIFIER})[ \t]+({IDENTIFIER})\s*\((.*?)\);[ \t]*\n?")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def nets_of(expression):
    expression = re.sub(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+", " ", expression)
    return [token.lstrip("\\") for token in NET.findall(expression)]


def read_netlist(path):
    with open(path) as netlist_file:
        text = netlist_file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^[ \t]*//.*$", "", text)

    modules = re.findall(rf"(?ms)^\s*module\s+({IDENTIFIER}).*?^\s*endmodule", text)
    if len(modules) != 1:
        raise ScanError(f"{path}: expected one flat module, found {len(modules)}")
    top = modules[0].lstrip("\\")

    ports = {}
    for match in re.finditer(r"(?m)^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip().lstrip("\\")] = (match.group(1), width)
    for name, width in REQUIRED_PORTS.items():
        if ports.get(name, (None, 0))[1] != width:
            raise ScanError(f"{path}: port {name} is missing or not {width} bits wide")

    nets = set(ports)
    for match in re.finditer(rf"(?m)^\s*wire\s+(?:\[\d+:\d+\]\s*)?({IDENTIFIER})\s*;", text):
        nets.add(match.group(1).lstrip("\\"))

    instances = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1).lstrip("\\")
        if cell in KEYWORDS:
            continue
        pins = {pin: expression for pin, expression in PIN.findall(match.group(3))}
        instances[match.group(2).lstrip("\\")] = {"cell": cell, "pins": pins}

    assigns = []
    for match in re.finditer(r"(?m)^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text):
        assigns.append((nets_of(match.group(1)), nets_of(match.group(2))))
    return {"text": text, "top": top, "ports": ports, "nets": nets, "instances": instances, "assigns": assigns}


def read_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as model_file:
            text = model_file.read()
        for match in re.finditer(r"(?ms)^\s*primitive\s+(\w+)\b.*?^\s*endprimitive", text):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in re.finditer(r"(?ms)^\s*module\s+(\w+)\b.*?^\s*endmodule", text):
            modules.setdefault(match.group(1), match.group(0).strip())
    return modules, primitives


def output_pins(model):
    pins = set()
    for match in re.finditer(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\))", model, flags=re.S):
        declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", match.group(1))
        pins.update(name.strip() for name in declaration.split(",") if name.strip())
    return pins


def cell_models(cells, kit_dir, project_models):
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "*.v")))
    kit_files = [name for name in kit_files if os.path.basename(name) != "dff.v"]
    if not kit_files:
        raise ScanError(f"no cell models under {kit_dir}")
    kit, primitives = read_models(kit_files)
    project, _ = read_models(project_models)

    # Derive L and SL cells from their R twins
    models = {}
    missing = []
    for cell in sorted(cells):
        if cell in project:
            models[cell] = (project[cell], False)
            continue
        match = KIT_CELL.match(cell)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if twin not in kit:
            missing.append(cell)
            continue
        body = re.sub(rf"^(\s*module\s+){twin}\b", rf"\g<1>{cell}", kit[twin])

        # Drop the timing checks and the gates that only feed them
        # The checks drive the delayed_ copies of the inputs, so those are assigned directly.
        inputs = re.search(r"\binput\s+([^;]*);", body)
        inputs = [pin.strip() for pin in inputs.group(1).split(",")] if inputs else []
        delayed = [pin for pin in inputs if re.search(rf"\bdelayed_{pin}\b", body)]
        body = re.sub(r"(?s)\n[ \t]*// Timing\b.*?\bendspecify\b", "", body)
        body = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", body)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        body = re.sub(r"\bendmodule$", assigns + "endmodule", body)

        if re.search(r"\baltos_dff", body):
            body, count = re.subn(r"(?m)^(\s*)buf\s*\((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", body)
            if count != 1:
                raise ScanError(f"cannot add the output delay to {cell}")
        models[cell] = (body, True)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    return models, primitives


def write_cell_models(models, primitives, path):
    with open(path, "w") as model_file:
        model_file.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives.values():
            model_file.write(primitive + "\n\n")
        for body, from_kit in models.values():
            if from_kit:
                model_file.write(f"`celldefine\n{body}\n`endcelldefine\n\n")


def shift_cone(netlist, connected, models):
    # Keep the cells that feed a scan flop's SI, SE or CLK, a clock gate's SE or CLK, or scan_out
    instances = {name: netlist["instances"][name] for name in connected}
    outputs = {cell: output_pins(model) for cell, (model, _) in models.items()}
    drivers = {}
    for name, instance in instances.items():
        for pin, expression in instance["pins"].items():
            if pin in outputs[instance["cell"]]:
                for net in nets_of(expression):
                    drivers.setdefault(net, []).append(name)
    sources = {}
    for targets, origins in netlist["assigns"]:
        for net in targets:
            sources.setdefault(net, []).extend(origins)

    kept = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    visited = set()
    for name, instance in instances.items():
        if SCAN_CELL.match(instance["cell"]) or instance["cell"].startswith("ICG"):
            kept.add(name)
            pending.extend(net for pin in ("SI", "SE", "CLK") for net in nets_of(instance["pins"].get(pin, "")))
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        pending.extend(sources.get(net, []))
        for name in drivers.get(net, []):
            if name in kept:
                continue
            kept.add(name)
            pending.extend(net for expression in instances[name]["pins"].values() for net in nets_of(expression))
    return kept


def write_netlist(netlist, kept, cone, renamed, path):

    # Drive D and ENA unknown, which a flop or clock gate that is not in shift mode would pass on
    def rewrite(match):
        cell = match.group(1).lstrip("\\")
        name = match.group(2).lstrip("\\")
        if cell in KEYWORDS:
            return match.group(0)
        if name not in kept:
            return ""
        body = match.group(3)
        if cone and SCAN_CELL.match(cell):
            body = re.sub(r"\.D\s*\([^()]*\)", ".D(1'bx)", body)
        if cone and cell.startswith("ICG"):
            body = re.sub(r"\.ENA\s*\([^()]*\)", ".ENA(1'bx)", body)
        return f" {match.group(1)} {verilog_reference(renamed.get(name, name))}({body});\n"

    with open(path, "w") as netlist_file:
        netlist_file.write(INSTANCE.sub(rewrite, netlist["text"]))


def rename_instances(netlist):
    # Rename instances that share a name with a net
    # Verilog keeps nets and instances in one name space, so a simulator rejects such a netlist.
    taken = set(netlist["instances"]) | netlist["nets"]
    renamed = {}
    for name in sorted(set(netlist["instances"]) & netlist["nets"]):
        suffix = 0
        new_name = f"{name}_cell"
        while new_name in taken:
            suffix += 1
            new_name = f"{name}_cell{suffix}"
        taken.add(new_name)
        renamed[name] = new_name
    return renamed


def schedule(chains):
    longest = max(len(chain["flops"]) for chain in chains)

    # Run both clocks, then each alone, then both again
    # A flop on the other clock than its chain list says breaks the stream while one clock is stopped.
    phases = [((1, 1), longest + MARGIN), ((1, 0), STALL), ((0, 1), STALL), ((1, 1), longest + MARGIN)]
    pulses = []
    for enables, length in phases:
        pulses.extend([enables] * length)

    streams = []
    for index in range(CHAINS):
        generator = random.Random(1 + index)
        bits = [generator.getrandbits(1) for _ in pulses]
        if len(set(bits)) != 2:
            raise ScanError(f"chain {index} pattern is constant")
        streams.append(bits)
    return pulses, streams


def prepare(args):
    chains = read_chains(args.chains)
    print(f"chain list {args.chains}: " + ", ".join(
        f"{index}:{len(chain['flops'])}" for index, chain in enumerate(chains)))

    netlist = read_netlist(args.netlist)
    cells = {name: instance["cell"] for name, instance in netlist["instances"].items()}
    scan_flops = {name for name, cell in cells.items() if SCAN_CELL.match(cell)}
    print(f"netlist {args.netlist}: module {netlist['top']}, {len(cells)} instances, {len(scan_flops)} scan flops")

    # Match the chain list against the netlist
    listed = set()
    for index, chain in enumerate(chains):
        for position, instance in enumerate(chain["flops"]):
            name = netlist_name(instance)
            if name not in cells:
                raise ScanError(f"chain {index} position {position}: {instance} is not in the netlist")
            if name not in scan_flops:
                raise ScanError(f"chain {index} position {position}: {instance} is a {cells[name]}, not a scan flop")
            listed.add(name)
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        raise ScanError(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

    # Write the netlist for simulation, without the cells that have no connection
    connected = {name for name, instance in netlist["instances"].items() if instance["pins"]}
    models, primitives = cell_models({cells[name] for name in connected}, args.kit, args.models)
    kept = connected if args.full else shift_cone(netlist, connected, models)
    print(f"{'whole netlist' if args.full else 'shift cone'}: {len(kept)} of {len(cells)} instances kept")
    models = {cell: model for cell, model in models.items() if cell in {cells[name] for name in kept}}
    renamed = rename_instances(netlist)
    if renamed:
        print(f"renamed {len(renamed)} instances that share a name with a net, first {sorted(renamed)[0]}")
    os.makedirs(args.outdir, exist_ok=True)
    write_netlist(netlist, kept, not args.full, renamed, os.path.join(args.outdir, "netlist.v"))
    write_cell_models(models, primitives, os.path.join(args.outdir, "scan_cells.v"))

    # Tie every other input to 0
    connections = []
    for name, (direction, width) in sorted(netlist["ports"].items()):
        if name in REQUIRED_PORTS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{verilog_reference(name)}({width}'d0)")
        else:
            connections.append(f".{verilog_reference(name)}()")
    with open(os.path.join(args.outdir, "scan_dut.vh"), "w") as dut_file:
        dut_file.write(f"{verilog_reference(netlist['top'])} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    with open(os.path.join(args.outdir, "scan_state.vh"), "w") as state_file:
        for chain in chains:
            for instance in chain["flops"]:
                name = netlist_name(instance)
                name = renamed.get(name, name)
                state_file.write(f'$fwrite(state_file, "%b", dut.{verilog_reference(name)}.QN);\n')
            state_file.write('$fwrite(state_file, "\\n");\n')

    pulses, streams = schedule(chains)
    if len(pulses) > 65536:
        raise ScanError(f"{len(pulses)} cycles do not fit the testbench stimulus memory")
    with open(os.path.join(args.outdir, "stimulus.txt"), "w") as stimulus_file:
        for cycle, (core, ring) in enumerate(pulses):
            scan_in = "".join(str(streams[index][cycle]) for index in reversed(range(CHAINS)))
            stimulus_file.write(f"{ring}{core}{scan_in}\n")
    with open(os.path.join(args.outdir, "cycles.txt"), "w") as cycles_file:
        cycles_file.write(f"{len(pulses)}\n")
    print(f"bench written to {args.outdir}: {len(pulses)} cycles")


def seen_length(samples, shifted, limit):
    # Find the shortest delay and polarity that explain every known sample
    for delay in range(1, limit + 1):
        for inverted in (0, 1):
            compared = 0
            for count, value in samples:
                if count < delay:
                    continue
                if value != str(shifted[count - delay] ^ inverted):
                    break
                compared += 1
            else:
                if compared >= MIN_WINDOW:
                    return delay, inverted
    return None, None


def check(args):
    chains = read_chains(args.chains)
    pulses, streams = schedule(chains)

    with open(args.capture) as capture_file:
        capture = [line.strip() for line in capture_file if line.strip()]
    with open(args.state) as state_file:
        states = [line.strip() for line in state_file]
    if len(capture) != len(pulses) or any(len(line) != CHAINS for line in capture):
        raise ScanError(f"{args.capture} holds {len(capture)} samples, expected {len(pulses)}")
    if len(states) < CHAINS:
        raise ScanError(f"{args.state} holds {len(states)} chains, expected {CHAINS}")

    passed = 0
    failed = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        clock = CLOCKS.index(chain["clock"])
        output = [line[CHAINS - 1 - index] for line in capture]

        # Collect the bits this chain takes in, one per pulse of its clock
        shifted = []
        samples = []
        for cycle, enables in enumerate(pulses):
            samples.append((len(shifted), output[cycle]))
            if enables[clock]:
                shifted.append(streams[index][cycle])

        # Compare scan_out with the bit shifted in length pulses earlier, inverted once per flop
        compared = 0
        mismatches = 0
        first = None
        for cycle, (count, value) in enumerate(samples):
            if count < length:
                continue
            compared += 1
            if value != str(shifted[count - length] ^ (length & 1)):
                mismatches += 1
                if first is None:
                    first = cycle

        delay, inverted = seen_length(samples, shifted, len(shifted) - MIN_WINDOW)
        if delay is None:
            seen = "none"
        else:
            seen = str(delay) + (" inverted" if inverted != (delay & 1) else "")
        unknown = sum(1 for count, value in samples if count >= length and value not in "01")

        # Compare every listed flop with the bit it must hold after the last pulse
        state = states[index]
        wrong = [position for position in range(length)
                 if position >= len(state) or state[position] != str(shifted[-1 - position] ^ ((position + 1) & 1))]

        problems = []
        if compared < length + MARGIN:
            problems.append(f"only {compared} cycles compared")
        if mismatches:
            problems.append(f"{mismatches} of {compared} cycles differ, first at cycle {first}")
        if unknown:
            problems.append(f"{unknown} of them unknown")
        if delay != length or inverted != (length & 1):
            problems.append("length differs")
        if wrong:
            problems.append(f"{len(wrong)} flops hold a wrong bit, first at position {wrong[0]} "
                            f"({chain['flops'][wrong[0]]})")
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        print(f"chain {index:2d}  {chain['clock']:8s}  length {length:4d}  seen {seen:4s}  {result}")
        if problems:
            failed += 1
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--netlist", required=True)
    prepare_command.add_argument("--chains", required=True)
    prepare_command.add_argument("--outdir", required=True)
    prepare_command.add_argument("--kit", required=True)
    prepare_command.add_argument("--models", nargs="+", required=True)
    prepare_command.add_argument("--full", action="store_true")
    check_command = commands.add_parser("check")
    check_command.add_argument("--chains", required=True)
    check_command.add_argument("--capture", required=True)
    check_command.add_argument("--state", required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return check(args)
    except (ScanError, OSError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
