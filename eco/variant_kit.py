#!/usr/bin/env python3
# ASAP7 variant kit for the late kit update

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from itertools import product
from pathlib import Path

SCALE = Decimal("1.15")
SCALED_LAYERS = ("M1", "M2", "M3", "M4", "M5")
MIN_GATE_INPUTS = 6
BANNED_LIST = "banned_cells.txt"

CELL_NAME = re.compile(r"^(?P<base>\w+?)(?:x(?P<drive>p?\d+(?:p\d+)?)(?P<tail>[A-Za-z]*))?_ASAP7_75t_(?P<vt>[A-Z]+)$")
INVERTING_AND_OR = re.compile(r"^(?:AOI|OAI)\d+$|^[AO]\d(?:[AO]\d)+I$")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
GROUP_HEADER = re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*$")
ATTRIBUTE = re.compile(r'(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n{}]*?)[ \t]*(?:;|\n|$)')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]")
LEF_MACRO = re.compile(r"^MACRO (\S+)[ \t]*\n.*?^END \1[ \t]*\n(?:[ \t]*\n)*", re.S | re.M)
LIST_CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(\$\(\w+\)|[A-Z]+\b)?")
MAP_INSTANCE = re.compile(r"\b(\w+_ASAP7_75t_[A-Z]+)(\s+\w+\s*\()")


def fail(message):
    sys.exit(f"variant_kit: {message}")


def read_text(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1")


def write_text(path, text, compress):
    data = text.encode("latin-1")
    if compress:
        with open(path, "wb") as handle, gzip.GzipFile(filename="", mode="wb", fileobj=handle, mtime=0) as stream:
            stream.write(data)
    else:
        path.write_bytes(data)


# Liberty survey

def liberty_tree(text):
    root = {"kind": None, "children": [], "open": -1, "close": len(text)}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            position = match.start()
            line_start = text.rfind("\n", 0, position) + 1
            header = GROUP_HEADER.match(text[line_start:position].rsplit(";", 1)[-1])
            if not header:
                raise ValueError(f"unreadable group header near offset {position}")
            group = None
            if len(stack) <= 4 and stack[-1] is not None:
                group = {"kind": header.group(1), "args": header.group(2).strip().strip('"'),
                         "start": line_start, "open": position, "children": []}
                stack[-1]["children"].append(group)
            stack.append(group)
        elif token == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            group = stack.pop()
            if group is not None:
                group["close"] = match.start()
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    return root


def own_attributes(text, group):
    pieces = []
    cursor = group["open"] + 1
    for child in group["children"]:
        pieces.append(text[cursor:child["start"]])
        cursor = child["close"] + 1
    pieces.append(text[cursor:group["close"]])
    return {name: value.strip('"') for name, value in ATTRIBUTE.findall("".join(pieces))}


def survey_liberty(path):
    text = read_text(Path(path))
    libraries = liberty_tree(text)["children"]
    if len(libraries) != 1 or libraries[0]["kind"] != "library":
        raise ValueError(f"{path}: expected one library group")
    cells = []
    for group in libraries[0]["children"]:
        if group["kind"] != "cell":
            continue
        inputs, outputs, sequential = [], {}, False
        for child in group["children"]:
            if child["kind"] == "pin":
                attributes = own_attributes(text, child)
                direction = attributes.get("direction")
                if direction == "input":
                    inputs.append(child["args"])
                elif direction == "output":
                    outputs[child["args"]] = attributes.get("function")
            elif child["kind"] in SEQUENTIAL_GROUPS:
                sequential = True
        end = group["close"] + 1
        if text.startswith("\n", end):
            end += 1
        cells.append({"name": group["args"], "span": (group["start"], end), "inputs": sorted(inputs),
                      "outputs": outputs, "sequential": sequential,
                      "area": float(own_attributes(text, group).get("area", "inf"))})
    return path, cells


def cut_liberty(source, target, spans):
    text = read_text(Path(source))
    pieces = []
    cursor = 0
    for start, end in sorted(spans):
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    write_text(Path(target), "".join(pieces), source.endswith(".gz"))
    return target


# Boolean functions of Liberty pins

def compile_function(expression):
    tokens = FUNCTION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unreadable function {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise ValueError(f"unreadable function {expression!r}")
        position += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = either()
            take(")")
        elif token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token in ("0", "1"):
            constant = token == "1"
            node = lambda values: constant
        elif token[0].isalpha() or token[0] == "_":
            node = lambda values: values[token]
        else:
            raise ValueError(f"unreadable function {expression!r}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = (lambda left, right: lambda values: left(values) != right(values))(node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^", "'"):
            if peek() in ("*", "&"):
                take()
            node = (lambda left, right: lambda values: left(values) and right(values))(node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = (lambda left, right: lambda values: left(values) or right(values))(node, both())
        return node

    result = either()
    if position != len(tokens):
        raise ValueError(f"unreadable function {expression!r}")
    return result


def drive_of(name):
    parts = CELL_NAME.match(name)
    if not parts or not parts["drive"] or parts["drive"].startswith("p"):
        return None
    return float(parts["drive"].replace("p", "."))


def is_logic(cell):
    return cell["sequential"] or any(cell["outputs"].values())


def substitute(name, cells, banned, allow_ties):
    """Smallest allowed cell of the same Vt with the same outputs, extra inputs tied if allowed."""
    cell = cells[name]
    vt = CELL_NAME.match(name)["vt"]
    if cell["sequential"]:
        return None
    functions = {pin: compile_function(text) for pin, text in cell["outputs"].items()}
    found = []
    for other, candidate in cells.items():
        parts = CELL_NAME.match(other)
        if (other in banned or not parts or parts["vt"] != vt or drive_of(other) is None or drive_of(other) < 1
                or candidate["sequential"] or set(candidate["outputs"]) != set(functions)
                or not set(cell["inputs"]) <= set(candidate["inputs"])):
            continue
        extra = sorted(set(candidate["inputs"]) - set(cell["inputs"]))
        if len(extra) > (2 if allow_ties else 0):
            continue
        candidate_functions = {pin: compile_function(text) for pin, text in candidate["outputs"].items()}
        for ties in product((False, True), repeat=len(extra)):
            tied = dict(zip(extra, ties))
            if all(functions[pin](values) == candidate_functions[pin]({**values, **tied})
                   for bits in product((False, True), repeat=len(cell["inputs"]))
                   for values in [dict(zip(cell["inputs"], bits))]
                   for pin in functions):
                found.append((candidate["area"], other, tied))
                break
    return min(found) if found else None


# Wire capacitance

def scaled(token, style):
    exact = Decimal(token) * SCALE
    if exact == 0:
        return token
    digits = len(exact.normalize().as_tuple().digits)
    if style == "E":
        text = "%.*E" % (max(digits - 1, 0), exact)
    else:
        text = "%.*g" % (digits, exact)
    if Decimal(text) != exact:
        raise ValueError(f"cannot write 1.15 x {token} exactly")
    return text


def scale_set_rc(text):
    lines = []
    changed = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise ValueError(f"setRC.tcl: unexpected command {line.strip()!r}")
        if words[0] == "set_layer_rc" and "-layer" in words and words[words.index("-layer") + 1] in SCALED_LAYERS:
            layer = words[words.index("-layer") + 1]
            if "-capacitance" not in words:
                raise ValueError(f"setRC.tcl: {layer} has no capacitance")
            old = words[words.index("-capacitance") + 1]
            new = scaled(old, "E")
            line = re.sub(rf"(-capacitance\s+){re.escape(old)}(?=\s|$)", lambda match: match.group(1) + new, line)
            changed.append((layer, old, new))
        lines.append(line)
    if sorted(layer for layer, _, _ in changed) != list(SCALED_LAYERS):
        raise ValueError(f"setRC.tcl: expected one capacitance on each of {', '.join(SCALED_LAYERS)}")
    return "".join(lines), changed


# OpenRCX rules: a "Metal N <kind> ..." header opens the tables of wires on routing level N (OVER, UNDER,
# OVERUNDER and DIAGUNDER name the neighbour levels, which do not change whose wire it is). Each row of those
# tables reads spacing, coupling capacitance, fringe capacitance and resistance per unit length, so columns 2
# and 3 scale. RESOVER rows hold two neighbour spacings, a third geometry column and the resistance, so they stay.
RULE_HEADERS = ("Extraction Rules", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel", "END DensityModel")
RULE_KINDS = ("RESOVER", "OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def scale_rules(text, scaled_levels, level_count):
    lines = []
    counts = {"rows": 0, "values": 0}
    metal = kind = None
    rows_left = 0
    awaiting_end = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if rows_left:
            if len(words) != 4:
                raise ValueError(f"rcx rules line {number}: expected 4 numbers, got {line.strip()!r}")
            values = [Decimal(word) for word in words]
            if kind != "RESOVER" and metal in scaled_levels:
                pieces = re.split(r"(\s+)", line)
                numbers = [index for index, piece in enumerate(pieces) if piece and not piece.isspace()]
                for index, value in zip(numbers[1:3], values[1:3]):
                    if value != 0:
                        pieces[index] = scaled(pieces[index], "g")
                        counts["values"] += 1
                line = "".join(pieces)
                counts["rows"] += 1
            rows_left -= 1
            awaiting_end = rows_left == 0
        elif not words:
            pass
        elif awaiting_end:
            if words != ["END", "DIST"]:
                raise ValueError(f"rcx rules line {number}: expected END DIST")
            awaiting_end = False
        elif words[0] == "Metal":
            metal, kind = int(words[1]), words[2]
            if kind not in RULE_KINDS or not 1 <= metal <= level_count:
                raise ValueError(f"rcx rules line {number}: unknown table {line.strip()!r}")
        elif words[:2] == ["DIST", "count"]:
            if metal is None:
                raise ValueError(f"rcx rules line {number}: table before any Metal header")
            rows_left = int(words[2])
            awaiting_end = rows_left == 0
        elif words[0] == "LayerCount":
            if int(words[1]) != level_count:
                raise ValueError(f"rcx rules: LayerCount {words[1]}, technology LEF has {level_count} routing layers")
        elif not (line.startswith(RULE_HEADERS) or words[:2] == ["WIDTH", "Table"]):
            raise ValueError(f"rcx rules line {number}: unexpected {line.strip()!r}")
        lines.append(line)
    if rows_left or awaiting_end:
        raise ValueError("rcx rules: file ends inside a table")
    return "".join(lines), counts


def routing_layers(tech_lef):
    text = tech_lef.read_text()
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            found = re.findall(r"^\s*(CAPACITANCE|EDGECAPACITANCE|RESISTANCE)\b", body, re.M)
            if found:
                raise ValueError(f"{tech_lef.name}: layer {name} carries {', '.join(found)}")
            layers.append(name)
    return layers


# Cell lists and maps

def names_in_list(text):
    for match in LIST_CELL.finditer(text):
        suffix = match.group(2)
        vts = [suffix] if suffix and not suffix.startswith("$") else ["L", "R", "SL"]
        yield match, [f"{match.group(1)}_ASAP7_75t_{vt}" for vt in vts]


def edit_map(path, text, cells, banned):
    changes = []

    def replace(match):
        name = match.group(1)
        if name not in banned:
            return match.group(0)
        choice = substitute(name, cells, banned, allow_ties=True)
        if choice is None:
            raise ValueError(f"{path}: no allowed cell has the function of {name}")
        _, new_name, ties = choice
        tie_text = " ".join(f".{pin}(1'b{int(value)})," for pin, value in sorted(ties.items()))
        changes.append(f"{path}: {name} -> {new_name}" + (f" with {tie_text.rstrip(',')}" if ties else ""))
        return new_name + match.group(2) + tie_text

    return MAP_INSTANCE.sub(replace, text), changes


def edit_list(path, text, cells, banned):
    changes = []
    if path.endswith(".cells"):
        kept = []
        for line in text.splitlines(keepends=True):
            if line.strip() in banned:
                changes.append(f"{path}: dropped {line.strip()} (the cell no longer exists)")
            else:
                kept.append(line)
        return "".join(kept), changes

    def replace(match, names):
        hits = [name for name in names if name in banned]
        if not hits:
            return match.group(0)
        choices = [substitute(name, cells, banned, allow_ties=False) for name in hits]
        bases = {choice[1].rsplit("_ASAP7_75t_", 1)[0] for choice in choices if choice}
        if len(bases) == 1 and all(choices):
            new = bases.pop() + match.group(0)[len(match.group(1)):]
            changes.append(f"{path}: {match.group(0)} -> {new}")
            return new
        changes.append(f"{path}: dropped {match.group(0)} (no allowed cell of the same function and pins)")
        return ""

    pieces = []
    cursor = 0
    for match, names in names_in_list(text):
        pieces.append(text[cursor:match.start()])
        pieces.append(replace(match, names))
        cursor = match.end()
    pieces.append(text[cursor:])
    return "".join(pieces), changes


# Platform paths

def config_paths(config):
    vts = ("L", "R", "SL")
    for token in sorted(set(re.findall(r"\$\((?:PLATFORM_DIR|LIB_DIR)\)/(?:\$\(\w+\)|[^\s\\()$])+", config))):
        for vt in vts:
            path = (token.replace("$(PLATFORM_DIR)/", "").replace("$(LIB_DIR)/", "lib/NLDM/")
                    .replace("$(LIB_MODEL)", "NLDM").replace("PLACEHOLDER", vt).replace("$(PRIMARY_VT_TAG)", vt).replace("$(OTHER_VT_TAG)", vt))
            if "$(" in path:
                raise ValueError(f"config.mk: cannot resolve {token}")
            yield token, path


def main():
    parser = argparse.ArgumentParser(description="Build the ASAP7 variant platform of the late kit update.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" if "FLOW_HOME" in os.environ else None)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.kit is None or not (args.kit / "config.mk").is_file():
        fail("no installed kit (set FLOW_HOME or give --kit)")
    kit = args.kit.resolve()
    out = args.out
    if out.exists() and any(out.iterdir()) and not (out / BANNED_LIST).is_file():
        fail(f"{out} exists and is not a variant kit, so it is left alone")
    staging = out.parent / (out.name + ".partial")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    print(f"variant_kit: installed kit {kit}")
    print(f"variant_kit: building in {staging}")

    files = sorted(path.relative_to(kit) for path in kit.rglob("*") if path.is_file())
    written = set()

    # Survey the standard-cell Liberty
    liberty_files = [path for path in files if path.parts[0] == "lib" and path.name.startswith("asap7sc7p5t_")
                     and re.search(r"\.lib(\.gz)?$", path.name)]
    print(f"== surveying {len(liberty_files)} standard-cell Liberty files")
    surveys = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for path, records in pool.map(survey_liberty, [str(kit / path) for path in liberty_files]):
            surveys[Path(path).relative_to(kit)] = records
    cells = {}
    for path, records in surveys.items():
        for record in records:
            first = cells.setdefault(record["name"], record)
            if first["inputs"] != record["inputs"] or set(first["outputs"]) != set(record["outputs"]):
                fail(f"{record['name']} has different pins in {path}")
    print(f"   {len(cells)} cells in {len(surveys)} files")

    # Query the banned cells
    by_drive, by_inputs, kept = {}, {}, {}
    for name, cell in sorted(cells.items()):
        parts = CELL_NAME.match(name)
        if not parts:
            fail(f"cell name {name} does not follow the kit's naming")
        below_x1 = bool(parts["drive"] and parts["drive"].startswith("p"))
        wide_gate = bool(INVERTING_AND_OR.match(parts["base"])) and len(cell["inputs"]) >= MIN_GATE_INPUTS
        if not is_logic(cell):
            kept[name] = "Liberty cell without a logic function"
        elif below_x1 or wide_gate:
            if below_x1:
                by_drive[name] = f"x{parts['drive']}"
            if wide_gate:
                by_inputs[name] = f"{len(cell['inputs'])} inputs"
    banned = set(by_drive) | set(by_inputs)
    if not by_drive:
        fail("the drive query found no cell, so the survey is wrong")

    def report(title, found):
        groups = {}
        for name, note in found.items():
            stem, vt = name.rsplit("_", 1)
            groups.setdefault((stem, note), []).append(vt)
        print(f"== {title}: {len(found)} cells")
        for (stem, note), vts in sorted(groups.items()):
            print(f"   {stem}_{{{','.join(sorted(vts))}}}  {note}")

    report("banned by drive below x1", by_drive)
    report(f"banned as AOI/OAI with {MIN_GATE_INPUTS} or more inputs", by_inputs)
    print(f"== banned: {len(banned)} cells ({len(by_drive)} by drive, {len(by_inputs)} by inputs, "
          f"{len(set(by_drive) & set(by_inputs))} by both)")

    # Strip the Liberty files
    print("== Liberty")
    jobs = []
    for path, records in sorted(surveys.items()):
        spans = [record["span"] for record in records if record["name"] in banned]
        if spans:
            (staging / path).parent.mkdir(parents=True, exist_ok=True)
            jobs.append((str(kit / path), str(staging / path), spans))
            written.add(path)
            print(f"   {path}: {len(spans)} of {len(records)} cells removed")
        else:
            print(f"   {path}: no banned cell, unchanged")
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(cut_liberty, *zip(*jobs)))
    config = (kit / "config.mk").read_text()
    ccs = sorted({token for token, _ in config_paths(config) if "_ccs_" in token})
    ccs_installed = [path for path in files if "ccs" in path.name.lower()]
    print(f"   config.mk lists {len(ccs)} CCS Liberty templates; the kit installs {len(ccs_installed)} CCS files, "
          "so there is no CCS view to edit")

    # Strip the cell LEFs
    print("== cell LEF")
    technology_lef = Path(re.search(r"^export TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/(\S+)", config, re.M).group(1))
    lef_macros = {}
    for path in files:
        if path.parts[0] != "lef" or not path.name.startswith("asap7sc7p5t_") or path == technology_lef:
            continue
        text = (kit / path).read_text()
        blocks = list(LEF_MACRO.finditer(text))
        if len(blocks) != len(re.findall(r"^MACRO ", text, re.M)):
            fail(f"{path}: a MACRO without its END line")
        for block in blocks:
            lef_macros[block.group(1)] = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", block.group(0), re.M).group(1)
        removed = [block.group(1) for block in blocks if block.group(1) in banned]
        if removed:
            stripped = LEF_MACRO.sub(lambda block: "" if block.group(1) in banned else block.group(0), text)
            (staging / path).parent.mkdir(parents=True, exist_ok=True)
            (staging / path).write_text(stripped)
            written.add(path)
            print(f"   {path}: {len(removed)} of {len(blocks)} macros removed")
        else:
            print(f"   {path}: no banned cell, unchanged")

    # Report the kept physical-only cells
    for name, cell_class in lef_macros.items():
        if name not in cells:
            kept[name] = f"LEF CLASS {cell_class} with no Liberty view"
    print(f"== kept, no logic function in the kit's Liberty: {len(kept)} cells")
    groups = {}
    for name, reason in kept.items():
        stem, vt = name.rsplit("_", 1)
        groups.setdefault((stem, reason), []).append(vt)
    for (stem, reason), vts in sorted(groups.items()):
        drive = CELL_NAME.match(f"{stem}_{vts[0]}")["drive"] or ""
        note = ", although its name has a drive below x1" if drive.startswith("p") else ""
        print(f"   {stem}_{{{','.join(sorted(vts))}}}  kept: {reason}{note}")

    # Edit the cell lists and maps
    print("== cell lists and maps")
    list_files = [path for path in files if path.parts[0] not in ("lib", "lef", "gds", "verilog")
                  and path.name not in ("setRC.tcl", "rcx_patterns.rules")]
    for path in list_files:
        try:
            text = (kit / path).read_text()
        except UnicodeDecodeError:
            continue
        if path.parts[0] == "yoSys" and path.suffix == ".v":
            edited, changes = edit_map(str(path), text, cells, banned)
        else:
            edited, changes = edit_list(str(path), text, cells, banned)
        left = sorted({name for _, names in names_in_list(edited) for name in names if name in banned})
        if left:
            fail(f"{path} still names {', '.join(left)}")
        if changes:
            (staging / path).parent.mkdir(parents=True, exist_ok=True)
            (staging / path).write_text(edited)
            written.add(path)
            for change in changes:
                print(f"   {change}")
    named = {}
    current = None
    for line in config.splitlines():
        variable = re.match(r"\s*export\s+(\w+)", line)
        if variable:
            current = variable.group(1)
        for match, names in names_in_list(line):
            named.setdefault(current, []).append(match.group(0))
    for variable, names in sorted(named.items()):
        hits = [name for name in names if any(cell in banned for _, cells in names_in_list(name) for cell in cells)]
        print(f"   config.mk {variable}: {' '.join(names)}" + (f", banned {' '.join(hits)}" if hits else ", none banned"))
    print("   DONT_USE_CELLS keeps its patterns, which now match fewer cells")
    models = sorted(path for path in files if path.parts[:2] == ("verilog", "stdcell"))
    print(f"   verilog/stdcell: {len(models)} simulation model files kept whole, "
          "because they are models rather than a cell list and ORFS does not read them")

    # Scale the layer RC
    print("== wire capacitance")
    layers = routing_layers(kit / technology_lef)
    print(f"   {technology_lef}: no CAPACITANCE, EDGECAPACITANCE or RESISTANCE on any of {len(layers)} "
          "routing layers, copied unchanged")
    set_rc, changes = scale_set_rc((kit / "setRC.tcl").read_text())
    (staging / "setRC.tcl").write_text(set_rc)
    written.add(Path("setRC.tcl"))
    for layer, old, new in changes:
        print(f"   setRC.tcl {layer} capacitance {old} -> {new}")
    # Keep the set_wire_rc averages as the kit has them. They are correlation figures over the signal and clock
    # layers rather than layer values, and the ECO stage times on per-layer global-route and extracted parasitics.
    print("   setRC.tcl set_wire_rc -signal and -clock averages kept (not layer figures, unused by the ECO stage)")
    levels = {index + 1 for index, name in enumerate(layers) if name in SCALED_LAYERS}
    if len(levels) != len(SCALED_LAYERS):
        fail(f"routing layers {layers} do not hold {', '.join(SCALED_LAYERS)}")
    rules, counts = scale_rules((kit / "rcx_patterns.rules").read_text(), levels, len(layers))
    (staging / "rcx_patterns.rules").write_text(rules)
    written.add(Path("rcx_patterns.rules"))
    print(f"   rcx_patterns.rules: {counts['values']} capacitance values in {counts['rows']} rows of Metal "
          f"{min(levels)} to {max(levels)} scaled, resistance and Metal {max(levels) + 1} up unchanged")

    # Link the unchanged files
    for path in files:
        if path not in written:
            (staging / path).parent.mkdir(parents=True, exist_ok=True)
            os.symlink(kit / path, staging / path)
    (staging / BANNED_LIST).write_text("".join(f"{name}\n" for name in sorted(banned)))
    print(f"== {len(written)} files written, {len(files) - len(written)} linked, {BANNED_LIST} lists {len(banned)} cells")

    # Resolve the platform paths
    missing = sorted({token for token, path in config_paths(config)
                      if (kit / path).exists() and not (staging / path).exists()})
    absent = sorted({token for token, path in config_paths(config) if not (kit / path).exists()})
    if missing:
        fail(f"config.mk paths missing from the variant: {', '.join(missing)}")
    print(f"== config.mk: every $(PLATFORM_DIR) and $(LIB_DIR) path the kit installs resolves in the variant")
    for token in absent:
        print(f"   {token} is not installed in the kit either")

    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    print(f"variant_kit: done, {out}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, ArithmeticError, OSError) as error:
        fail(str(error))
