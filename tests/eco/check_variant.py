#!/usr/bin/env python3
# Variant kit check

import argparse
import difflib
import filecmp
import gzip
import hashlib
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

FACTOR = Decimal("1.15")
LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")
GATE_INPUT_LIMIT = 6
BANNED_LIST = "banned_cells.txt"
VTS = ("L", "R", "SL", "SRAM")

BELOW_X1 = re.compile(r"xp\d+[A-Za-z]*_ASAP7_75t_[A-Z]+$")
AOI_OAI = re.compile(r"^(?:AOI|OAI)\d+x|^[AO]\d(?:[AO]\d)+Ix")
CELL_HEADER = re.compile(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{\s*$")
GROUP_HEADER = re.compile(r"\s*(\w+)\s*\(")
SEQUENTIAL = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
NAMED_CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)?(?![A-Za-z0-9])")

results = []


def check(name):
    def wrap(function):
        def run(*args):
            print(f"== {name}", flush=True)
            try:
                problems = function(*args)
            except Exception as error:
                problems = [f"could not run: {type(error).__name__}: {error}"]
            results.append((name, problems))
            print(f"{'PASS' if not problems else 'FAIL'} {name}" + "".join(f"\n    {line}" for line in problems[:12]),
                  flush=True)
            if len(problems) > 12:
                print(f"    ... and {len(problems) - 12} more")
        return run
    return wrap


def relative_files(root):
    return {path.relative_to(root) for path in root.rglob("*") if path.is_file() or path.is_symlink()}


def decode(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1")


def digest(lines):
    return hashlib.sha256("".join(lines).encode("latin-1")).hexdigest()


# Liberty reading, one line at a time

def strip_comments(line, in_comment):
    kept = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return "".join(kept), True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                kept.append(line[position:])
                break
            kept.append(line[position:start])
            position = start + 2
            in_comment = True
    return "".join(kept), in_comment


def summarize_liberty(path):
    """Cells (text digest, input count, logic or not) and the digest of the non-blank lines outside them."""
    text = decode(Path(path))
    cells = {}
    outside = []
    depth = 0
    in_comment = False
    cell = pin = None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        code, in_comment = strip_comments(line, in_comment) if in_comment or "/*" in line else (line, False)
        code = re.sub(r'"[^"]*"', '""', code)
        opens, closes = code.count("{"), code.count("}")
        if opens and closes:
            raise ValueError(f"{path} line {number}: a group opens and closes on one line")
        if cell is None and depth == 1 and opens:
            header = CELL_HEADER.match(code)
            if header:
                cell = {"name": header.group(1), "lines": [], "inputs": 0, "logic": False}
        if cell is None:
            if line.strip():
                outside.append(line)
        else:
            cell["lines"].append(line)
            if depth == 2 and opens:
                kind = GROUP_HEADER.match(code)
                if not kind:
                    raise ValueError(f"{path} line {number}: unreadable group header")
                if kind.group(1) == "pin":
                    pin = {"direction": None, "function": False}
                elif kind.group(1) in SEQUENTIAL:
                    cell["logic"] = True
            elif depth == 3 and pin is not None and not opens:
                direction = re.match(r"\s*direction\s*:\s*(\w+)", code)
                if direction:
                    pin["direction"] = direction.group(1)
                if re.match(r"\s*function\s*:", code):
                    pin["function"] = True
        depth += opens - closes
        if depth < 0:
            raise ValueError(f"{path} line {number}: unbalanced braces")
        if pin is not None and depth == 2:
            if pin["direction"] == "input":
                cell["inputs"] += 1
            if pin["direction"] == "output" and pin["function"]:
                cell["logic"] = True
            pin = None
        if cell is not None and depth == 1 and (opens or closes):
            cells[cell["name"]] = (digest(cell["lines"]), cell["inputs"], cell["logic"])
            cell = None
    if depth != 0 or in_comment:
        raise ValueError(f"{path}: file ends inside a group or comment")
    if not cells:
        raise ValueError(f"{path}: no cell found")
    return path, cells, digest(outside)


def summarize_lef(path):
    macros = {}
    outside = []
    name = None
    for line in Path(path).read_text().splitlines(keepends=True):
        start = re.match(r"MACRO\s+(\S+)", line)
        if name is None and start:
            name = start.group(1)
            block = []
        if name is None:
            if line.strip():
                outside.append(line)
            continue
        block.append(line)
        if re.match(rf"END\s+{re.escape(name)}\s*$", line):
            macros[name] = digest(block)
            name = None
    if name is not None:
        raise ValueError(f"{path}: MACRO {name} has no END line")
    return macros, digest(outside)


def numbers_match(kit_token, variant_token, factor):
    kit_value, variant_value = Decimal(kit_token), Decimal(variant_token)
    expected = kit_value * factor
    if factor == 1:
        return variant_value == expected
    # Allow the rounding of the last written digit, but never more than 5 ppm, so a value
    # cut to too few digits (1.15e-10 written as 0) still fails.
    half_digit = Decimal(5).scaleb(variant_value.as_tuple().exponent - 1)
    return abs(variant_value - expected) <= min(half_digit, abs(expected) * Decimal("5e-6"))


def main():
    parser = argparse.ArgumentParser(description="Compare a variant kit with the installed ASAP7 kit.")
    parser.add_argument("variant", type=Path)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    kit, variant = args.kit, args.variant
    print(f"check_variant: kit {kit}, variant {variant}")
    state = {"banned": None, "kit_liberty": {}, "variant_liberty": {}}
    kit_files = relative_files(kit) if kit.is_dir() else set()
    liberty = sorted(path for path in kit_files if path.parts[0] == "lib" and re.search(r"\.lib(\.gz)?$", path.name))
    cell_lefs = sorted(path for path in kit_files if path.parts[0] == "lef" and path.name.startswith("asap7sc7p5t_"))
    lists = sorted(path for path in kit_files if path.parts[0] not in ("lib", "lef", "gds", "verilog")
                   and path.name not in ("setRC.tcl", "rcx_patterns.rules"))

    @check("file set")
    def file_set():
        if not kit_files:
            return [f"no installed kit at {kit}"]
        if not variant.is_dir():
            return [f"no variant at {variant}"]
        found = relative_files(variant)
        problems = [f"missing {path}" for path in sorted(kit_files - found)]
        problems += [f"extra {path}" for path in sorted(found - kit_files - {Path(BANNED_LIST)})]
        problems += [f"dangling link {path}" for path in sorted(found) if not (variant / path).exists()]
        print(f"   {len(found)} files in the variant, {len(kit_files)} in the kit")
        return problems

    @check("banned query")
    def banned_query():
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            for path, cells, outside in pool.map(summarize_liberty, [str(kit / path) for path in liberty]):
                state["kit_liberty"][Path(path).relative_to(kit)] = (cells, outside)
        logic = {}
        for cells, _ in state["kit_liberty"].values():
            for name, (_, inputs, is_logic) in cells.items():
                logic[name] = (inputs, is_logic)
        by_drive = {name for name, (_, is_logic) in logic.items() if is_logic and BELOW_X1.search(name)}
        by_inputs = {name for name, (inputs, is_logic) in logic.items()
                     if is_logic and AOI_OAI.match(name) and inputs >= GATE_INPUT_LIMIT}
        physical = sorted(name for name, (_, is_logic) in logic.items() if not is_logic)
        print(f"   {len(liberty)} Liberty files, {len(logic)} cells")
        print(f"   drive below x1: {len(by_drive)}, AOI/OAI with {GATE_INPUT_LIMIT}+ inputs: {len(by_inputs)}, "
              f"banned: {len(by_drive | by_inputs)}")
        print(f"   kept without a logic function: {len(physical)} ({', '.join(physical[:3])}, ...)")
        if not by_drive:
            return ["the query found no cell below x1"]
        state["banned"] = by_drive | by_inputs
        return []

    @check("banned list file")
    def banned_list():
        if state["banned"] is None:
            return ["no banned set, the query failed"]
        listed = set((variant / BANNED_LIST).read_text().split())
        problems = [f"{name} is banned but not listed" for name in sorted(state["banned"] - listed)]
        return problems + [f"{name} is listed but not banned" for name in sorted(listed - state["banned"])]

    @check("Liberty")
    def liberty_files():
        banned = state["banned"]
        if banned is None:
            return ["no banned set, the query failed"]
        problems = []
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {path: pool.submit(summarize_liberty, str(variant / path)) for path in liberty}
            for path, job in jobs.items():
                try:
                    _, cells, outside = job.result()
                except Exception as error:
                    problems.append(f"{path}: could not read: {type(error).__name__}: {error}")
                    continue
                if path not in state["kit_liberty"]:
                    problems.append(f"{path}: the kit's copy could not be read")
                    continue
                state["variant_liberty"][path] = cells
                kit_cells, kit_outside = state["kit_liberty"][path]
                problems += [f"{path}: banned cell {name} remains" for name in sorted(set(cells) & banned)]
                problems += [f"{path}: kept cell {name} is missing" for name in sorted(set(kit_cells) - banned - set(cells))]
                problems += [f"{path}: cell {name} is not in the kit" for name in sorted(set(cells) - set(kit_cells))]
                problems += [f"{path}: cell {name} differs from the kit" for name in sorted(set(cells) & set(kit_cells) - banned)
                             if cells[name][0] != kit_cells[name][0]]
                if outside != kit_outside:
                    problems.append(f"{path}: lines outside the cells differ from the kit")
        removed = sum(len(set(cells) & banned) for cells, _ in state["kit_liberty"].values())
        print(f"   {len(jobs)} files compared, {removed} banned cell views in the kit")
        return problems

    @check("cell LEF")
    def lef_files():
        banned = state["banned"]
        if banned is None:
            return ["no banned set, the query failed"]
        problems = []
        for path in cell_lefs:
            kit_macros, kit_outside = summarize_lef(kit / path)
            macros, outside = summarize_lef(variant / path)
            problems += [f"{path}: banned cell {name} remains" for name in sorted(set(macros) & banned)]
            problems += [f"{path}: kept macro {name} is missing" for name in sorted(set(kit_macros) - banned - set(macros))]
            problems += [f"{path}: macro {name} differs from the kit" for name in sorted(set(macros) - banned)
                         if macros[name] != kit_macros.get(name)]
            if outside != kit_outside:
                problems.append(f"{path}: lines outside the macros differ from the kit")
            print(f"   {path}: {len(macros)} of {len(kit_macros)} macros")
        return problems

    @check("cell lists and maps")
    def list_files():
        banned = state["banned"]
        if banned is None or not state["variant_liberty"]:
            return ["no banned set or no variant Liberty, an earlier check failed"]
        existing = {name for cells in state["variant_liberty"].values() for name in cells}
        problems = []

        def names(line, explicit_only=False):
            for match in NAMED_CELL.finditer(line):
                if match.group(2):
                    yield f"{match.group(1)}_ASAP7_75t_{match.group(2)}"
                elif not explicit_only:
                    yield from (f"{match.group(1)}_ASAP7_75t_{vt}" for vt in VTS)

        for path in lists:
            kit_bytes, variant_bytes = (kit / path).read_bytes(), (variant / path).read_bytes()
            if kit_bytes == variant_bytes and not any(name in banned for name in names(kit_bytes.decode("latin-1"))):
                continue
            kit_lines = kit_bytes.decode("latin-1").splitlines()
            variant_lines = variant_bytes.decode("latin-1").splitlines()
            problems += [f"{path}: names banned cell {name}" for line in variant_lines for name in names(line)
                         if name in banned]
            regions = set()
            for index, line in enumerate(kit_lines):
                if any(name in banned for name in names(line)):
                    end = index
                    if path.suffix == ".v":
                        while end < len(kit_lines) and ");" not in kit_lines[end]:
                            end += 1
                    regions.update(range(index, end + 1))
            changed = 0
            for tag, kit_start, kit_end, new_start, new_end in difflib.SequenceMatcher(
                    None, kit_lines, variant_lines, autojunk=False).get_opcodes():
                if tag == "equal":
                    continue
                changed += 1
                touched = range(kit_start, kit_end) if kit_end > kit_start else [kit_start - 1]
                if not all(index in regions for index in touched):
                    problems.append(f"{path}: line {kit_start + 1} changed outside a banned cell's entry")
                for line in variant_lines[new_start:new_end]:
                    for name in names(line, explicit_only=True):
                        if name not in existing:
                            problems.append(f"{path}: replacement {name} is not in the variant Liberty")
            print(f"   {path}: {changed} changes, all inside banned cells' entries" if changed else f"   {path}: unchanged")
        return problems

    @check("setRC capacitance")
    def set_rc():
        kit_lines = (kit / "setRC.tcl").read_text().splitlines()
        variant_lines = (variant / "setRC.tcl").read_text().splitlines()
        if len(kit_lines) != len(variant_lines):
            return [f"setRC.tcl has {len(variant_lines)} lines, the kit {len(kit_lines)}"]
        problems = []
        scaled = set()
        for number, (kit_line, line) in enumerate(zip(kit_lines, variant_lines), 1):
            kit_words, words = kit_line.split(), line.split()
            if not kit_words or kit_words[0].startswith("#"):
                if kit_line != line:
                    problems.append(f"setRC.tcl line {number}: comment differs")
                continue
            if len(kit_words) != len(words) or kit_words[0] not in ("set_layer_rc", "set_wire_rc"):
                problems.append(f"setRC.tcl line {number}: cannot compare {line.strip()!r}")
                continue
            layer = kit_words[kit_words.index("-layer") + 1] if "-layer" in kit_words else None
            for index, (kit_word, word) in enumerate(zip(kit_words, words)):
                if not re.match(r"^[-+]?\d", kit_word):
                    if kit_word != word:
                        problems.append(f"setRC.tcl line {number}: {word} where the kit has {kit_word}")
                    continue
                option = kit_words[index - 1]
                factor = FACTOR if layer in LOW_LAYERS and option == "-capacitance" else Decimal(1)
                if factor != 1:
                    scaled.add(layer)
                if not numbers_match(kit_word, word, factor):
                    problems.append(f"setRC.tcl {layer or kit_words[1]} {option} is {word}, "
                                    f"expected {factor} x {kit_word}")
        problems += [f"setRC.tcl: no capacitance for {layer}" for layer in LOW_LAYERS if layer not in scaled]
        print(f"   {len(kit_lines)} lines compared, {len(scaled)} layers scaled")
        return problems

    @check("RCX rules")
    def rcx_rules():
        technology = (kit / "lef" / "asap7_tech_1x_201209.lef").read_text()
        routing = [name for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", technology, re.S | re.M)
                   if re.search(r"TYPE\s+ROUTING", body)]
        low_levels = {level for level, name in enumerate(routing, 1) if name in LOW_LAYERS}
        if len(low_levels) != len(LOW_LAYERS):
            return [f"routing layers {routing} do not hold {LOW_LAYERS}"]
        kit_lines = (kit / "rcx_patterns.rules").read_text().splitlines()
        variant_lines = (variant / "rcx_patterns.rules").read_text().splitlines()
        if len(kit_lines) != len(variant_lines):
            return [f"rcx_patterns.rules has {len(variant_lines)} lines, the kit {len(kit_lines)}"]
        problems = []
        table = None
        counted = {"scaled": 0, "equal": 0}
        for number, (kit_line, line) in enumerate(zip(kit_lines, variant_lines), 1):
            kit_words, words = kit_line.split(), line.split()
            if kit_words[:1] == ["Metal"]:
                table = (int(kit_words[1]), kit_words[2], " ".join(kit_words))
            numeric = len(kit_words) == 4 and all(re.match(r"^[-+]?[\d.]", word) for word in kit_words)
            if not numeric:
                if kit_line != line:
                    problems.append(f"line {number}: {line.strip()!r} where the kit has {kit_line.strip()!r}")
                continue
            if table is None or len(words) != 4:
                problems.append(f"line {number}: cannot compare {line.strip()!r}")
                continue
            level, kind, header = table
            for column, (kit_word, word) in enumerate(zip(kit_words, words)):
                capacitance = kind != "RESOVER" and column in (1, 2)
                factor = FACTOR if capacitance and level in low_levels else Decimal(1)
                if not numbers_match(kit_word, word, factor):
                    problems.append(f"{header}, line {number} column {column + 1}: {word}, "
                                    f"expected {factor} x {kit_word}")
                counted["scaled" if factor != 1 else "equal"] += 1
        print(f"   {counted['scaled']} values checked at 1.15 x (Metal {min(low_levels)} to {max(low_levels)} "
              f"capacitance), {counted['equal']} equal")
        return problems

    @check("unchanged files")
    def unchanged():
        banned = state["banned"]
        if banned is None:
            return ["no banned set, the query failed"]
        covered = set(cell_lefs) | set(lists) | {Path("setRC.tcl"), Path("rcx_patterns.rules")}
        covered |= {path for path, (cells, _) in state["kit_liberty"].items() if set(cells) & banned}
        covered |= {path for path in cell_lefs if not set(summarize_lef(kit / path)[0]) & banned}
        others = sorted(kit_files - covered)
        problems = []
        for path in others:
            if path.name.endswith(".gz"):
                same = decode(kit / path) == decode(variant / path)
            else:
                same = filecmp.cmp(kit / path, variant / path, shallow=False)
            if not same:
                problems.append(f"{path} differs from the kit")
        print(f"   {len(others)} files compared whole (Liberty and LEF without banned cells, technology LEF, "
              "SRAM views, GDS and the rest; gzip files after decompression)")
        return problems

    for step in (file_set, banned_query, banned_list, liberty_files, lef_files, list_files, set_rc, rcx_rules,
                 unchanged):
        step()

    failed = [name for name, problems in results if problems]
    print(f"check_variant: {len(results) - len(failed)} of {len(results)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
