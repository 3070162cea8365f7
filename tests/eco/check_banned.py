# Banned cell check

import argparse
import bisect
import glob
import gzip
import os
import re
import sys
import time

STD_CELL = re.compile(r"(?P<base>.+)_ASAP7_75t_(?P<vt>[A-Z]+)$")
DRIVE = re.compile(r"x(?P<drive>\d+(?:p\d+)?|p\d+)[A-Za-z]*$")
INVERTING_COMPLEX = re.compile(r"(AOI|OAI)\d")
MAX_COMPLEX_INPUTS = 5

CELL_HEADER = re.compile(rb'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_HEADER = re.compile(rb'(pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(rb'direction\s*:\s*"?(\w+)')
FUNCTION = re.compile(rb'function\s*:')
STATE_GROUP = re.compile(rb'(ff|latch|statetable)\s*\(')

TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | "(?:[^"\\\n]|\\.)*"
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | `[^\n]*
  | \S
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "wand", "wor", "tri", "tri0", "tri1", "triand", "trior",
                "supply0", "supply1", "reg", "integer", "assign", "parameter", "localparam", "defparam", "genvar"}
PRIMITIVES = {"and", "nand", "or", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1", "notif0", "notif1"}

results = []


class ReadError(Exception):
    pass


def report(name, problems, notes):
    results.append((name, problems))
    print(f"{'PASS' if not problems else 'FAIL'} {name}" + "".join(f"\n    {line}" for line in notes + problems[:12]))
    if len(problems) > 12:
        print(f"    ... and {len(problems) - 12} more")


def word_start(text, position):
    return position == 0 or not (text[position - 1:position].isalnum() or text[position - 1:position] == b"_")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        text = handle.read()
    headers = [(match.start(), match.group(1).decode()) for match in CELL_HEADER.finditer(text)
               if word_start(text, match.start())]
    if not headers:
        raise ReadError(f"no cell in {path}")
    starts = [start for start, _ in headers]
    cells = {name: {"inputs": 0, "logic": False} for _, name in headers}

    def owner(position):
        index = bisect.bisect_right(starts, position) - 1
        return headers[index][1] if index >= 0 else None

    # Mark cells with a function or a state element as logic
    for pattern in (FUNCTION, STATE_GROUP):
        for match in pattern.finditer(text):
            if pattern is FUNCTION or word_start(text, match.start()):
                name = owner(match.start())
                if name is not None:
                    cells[name]["logic"] = True

    # Give each direction to the pin group opened just before it
    events = [(match.start(), "pin", match.group(1)) for match in PIN_HEADER.finditer(text)
              if word_start(text, match.start())]
    events += [(match.start(), "direction", match.group(1)) for match in DIRECTION.finditer(text)]
    events.sort()
    current = None
    for position, kind, value in events:
        if kind == "pin":
            current = (value, position)
        elif value == b"input" and current is not None and owner(current[1]) == owner(position):
            name = owner(position)
            if name is not None:
                cells[name]["inputs"] += 1
            current = None
    return cells


def banned_cells(directory):
    paths = sorted(glob.glob(os.path.join(directory, "*.lib*")))
    if not paths:
        raise ReadError(f"no Liberty file in {directory}")
    kit = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            known = kit.setdefault(name, {"inputs": 0, "logic": False})
            known["inputs"] = max(known["inputs"], cell["inputs"])
            known["logic"] = known["logic"] or cell["logic"]

    # Rate every logic standard cell by drive and inputs
    banned = {}
    weak_drives = set()
    unrated = []
    others = 0
    for name, cell in sorted(kit.items()):
        standard = STD_CELL.fullmatch(name)
        if not standard:
            others += 1
            continue
        if not cell["logic"]:
            continue
        base = standard.group("base")
        drive = DRIVE.search(base)
        if not drive:
            unrated.append(name)
            continue
        reasons = []
        if float(drive.group("drive").replace("p", ".")) < 1:
            reasons.append("drive")
            weak_drives.add("x" + drive.group("drive"))
        if INVERTING_COMPLEX.match(base) and cell["inputs"] > MAX_COMPLEX_INPUTS:
            reasons.append("inputs")
        if reasons:
            banned[name] = (standard.group("vt"), reasons)
    if unrated:
        raise ReadError(f"cannot read the drive of {len(unrated)} cells, such as {', '.join(unrated[:4])}")
    if not banned:
        raise ReadError("the kit has no banned cell, so the Liberty query is wrong")

    logic = sum(1 for cell in kit.values() if cell["logic"])
    by_drive = sum(1 for _, reasons in banned.values() if "drive" in reasons)
    by_inputs = sum(1 for _, reasons in banned.values() if "inputs" in reasons)
    by_vt = {}
    for vt, _ in banned.values():
        by_vt[vt] = by_vt.get(vt, 0) + 1
    print(f"Kit: {len(paths)} Liberty files in {directory}")
    print(f"    {len(kit)} cells, {logic} with a logic function, {others} outside the standard cell naming")
    print(f"    banned set {len(banned)} cells: {by_drive} below x1 drive, "
          f"{by_inputs} AOI/OAI with {MAX_COMPLEX_INPUTS + 1} or more inputs")
    print(f"    drives below x1: {' '.join(sorted(weak_drives, key=lambda drive: float(drive[1:].replace('p', '.'))))}")
    print(f"    by Vt: {', '.join(f'{vt} {count}' for vt, count in sorted(by_vt.items()))}")
    return banned


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_netlist(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    instances = {}
    first = {}
    modules = 0
    in_module = False
    statement = []

    def parse(tokens):
        nonlocal modules, in_module
        keyword = tokens[0][1]
        if keyword in ("module", "macromodule"):
            if in_module:
                raise ReadError(f"line {line_of(text, tokens[0][0])}: module inside a module")
            in_module = True
            modules += 1
            return
        if not in_module:
            raise ReadError(f"line {line_of(text, tokens[0][0])}: statement outside a module")
        if keyword in DECLARATIONS:
            return
        master = keyword[1:] if keyword.startswith("\\") else keyword
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", keyword):
            raise ReadError(f"line {line_of(text, tokens[0][0])}: cannot parse '{keyword} ...'")
        index = 1
        words = [token for _, token in tokens]

        def skip_group(index, opening, closing):
            depth = 0
            while index < len(words):
                if words[index] == opening:
                    depth += 1
                elif words[index] == closing:
                    depth -= 1
                    if depth == 0:
                        return index + 1
                index += 1
            raise ReadError(f"line {line_of(text, tokens[0][0])}: unbalanced '{opening}' in {master}")

        if index < len(words) and words[index] == "#":
            index = skip_group(index + 1, "(", ")")
        while True:
            name = None
            if index < len(words) and words[index] != "(":
                name = words[index]
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", name):
                    raise ReadError(f"line {line_of(text, tokens[0][0])}: cannot parse instance name '{name}' of {master}")
                index += 1
            if name is None and keyword not in PRIMITIVES:
                raise ReadError(f"line {line_of(text, tokens[0][0])}: {master} has no instance name")
            if index < len(words) and words[index] == "[":
                index = skip_group(index, "[", "]")
            if index >= len(words) or words[index] != "(":
                raise ReadError(f"line {line_of(text, tokens[0][0])}: cannot parse '{' '.join(words[:6])} ...'")
            index = skip_group(index, "(", ")")
            instances[master] = instances.get(master, 0) + 1
            first.setdefault(master, name)
            if index == len(words):
                return
            if words[index] != ",":
                raise ReadError(f"line {line_of(text, tokens[index][0])}: unexpected '{words[index]}' after {name}")
            index += 1

    # Split the token stream into statements
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*", "(*", "`")):
            continue
        if token == "endmodule" and not statement:
            if not in_module:
                raise ReadError(f"line {line_of(text, match.start())}: endmodule without module")
            in_module = False
            continue
        if token == ";":
            if not statement:
                raise ReadError(f"line {line_of(text, match.start())}: empty statement")
            parse(statement)
            statement = []
            continue
        statement.append((match.start(), token))
    if statement:
        raise ReadError(f"line {line_of(text, statement[0][0])}: statement without ';' at the end of the file")
    if in_module:
        raise ReadError("the last module has no endmodule, the file may be cut short")
    if not modules or not instances:
        raise ReadError("no module with instances")
    return instances, first, modules


def read_gds(path):
    import klayout.db

    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    layout = klayout.db.Layout()
    layout.read(path)
    if not list(layout.top_cells()):
        raise ReadError("no top cell")
    names = {index: re.sub(r"\$\d+$", "", layout.cell(index).name) for index in layout.each_cell_bottom_up()}
    references = {}
    holders = {}
    for cell in layout.each_cell():
        for inst in cell.each_inst():
            name = names[inst.cell_index]
            references[name] = references.get(name, 0) + (inst.na * inst.nb if inst.is_regular_array() else 1)
            holders.setdefault(name, cell.name)
    if not references:
        raise ReadError("no cell reference")
    return references, holders, [cell.name for cell in layout.top_cells()]


def first_lines(lines):
    return lines[:12] + ([f"... and {len(lines) - 12} more"] if len(lines) > 12 else [])


def count_netlist(path, role, banned):
    name = f"{role} netlist " + ("read" if role == "frozen" else "free of banned cells")
    print(f"Reading the {role} netlist {path}")
    start = time.time()
    try:
        instances, first, modules = read_netlist(path)
    except (OSError, ReadError, UnicodeError) as error:
        report(name, [f"could not read {path}: {error}"], [])
        return None
    found = {master: count for master, count in instances.items() if master in banned}
    total = sum(found.values())
    notes = [f"{total} banned of {sum(instances.values())} instances in {modules} module(s), {time.time() - start:.1f} s"]
    lines = [f"{master} {count} (first {first[master]})" for master, count in sorted(found.items())]
    report(name, lines if role == "ECO" else [], notes + (first_lines(lines) if role == "frozen" else []))
    return total


def count_gds(path, role, banned):
    name = f"{role} GDS " + ("read" if role == "frozen" else "free of banned cells")
    print(f"Reading the {role} GDS {path}")
    start = time.time()
    try:
        references, holders, tops = read_gds(path)
    except Exception as error:
        report(name, [f"could not read {path}: {error}"], [])
        return None
    found = {cell: count for cell, count in references.items() if cell in banned}
    total = sum(found.values())
    notes = [f"{total} banned of {sum(references.values())} cell references under {', '.join(tops)}, "
             f"{time.time() - start:.1f} s"]
    lines = [f"{cell} {count} (first in {holders[cell]})" for cell, count in sorted(found.items())]
    report(name, lines if role == "ECO" else [], notes + (first_lines(lines) if role == "frozen" else []))
    return total


def summary(kind, totals):
    roles = ["frozen", "ECO"][-len(totals):]
    parts = [f"{role} database unreadable" if total is None else f"{total} banned in the {role} database"
             for role, total in zip(roles, totals)]
    print(f"{kind}: {', '.join(parts)}")


def main():
    parser = argparse.ArgumentParser(description="Counts banned cells in the frozen and ECO netlist and GDS")
    parser.add_argument("--netlist", nargs="+", metavar="V", help="[frozen] ECO Verilog netlist")
    parser.add_argument("--gds", nargs="+", metavar="GDS", help="[frozen] ECO GDS")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit Liberty files")
    args = parser.parse_args()
    for option, paths in (("--netlist", args.netlist), ("--gds", args.gds)):
        if paths is not None and len(paths) > 2:
            parser.error(f"{option} takes the ECO file, or the frozen and the ECO file")
    if not args.netlist and not args.gds:
        parser.error("give --netlist, --gds or both")

    print("Banned cell check")
    start = time.time()
    try:
        banned = banned_cells(args.liberty)
    except (OSError, ReadError) as error:
        report("kit Liberty read", [str(error)], [])
        sys.exit(1)
    print(f"    Liberty query {time.time() - start:.1f} s")

    roles = {1: ["ECO"], 2: ["frozen", "ECO"]}
    if args.netlist:
        summary("Netlist", [count_netlist(path, role, banned) for path, role in zip(args.netlist, roles[len(args.netlist)])])
    if args.gds:
        summary("GDS", [count_gds(path, role, banned) for path, role in zip(args.gds, roles[len(args.gds)])])

    failed = [name for name, problems in results if problems]
    print(f"Banned cell check: {len(results) - len(failed)} of {len(results)} checks pass, {time.time() - start:.1f} s")
    sys.exit(1 if failed else 0)


main()
