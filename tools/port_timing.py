#!/usr/bin/env python3
# Port timing of a Liberty block model

import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("obs_*", r"obs_"),
    ("ref0_*, ref1_*", r"ref[01]_"),
    ("err0_ready, err1_ready, coef_ready", r"(err[01]|coef)_ready$"),
    ("err0_*, err1_* (out)", r"err[01]_(valid|lin|imd)"),
    ("coef_* (out)", r"coef_(valid|last|data)"),
    ("ring_in_*", r"ring_in_"),
    ("ring_out_*", r"ring_out_"),
    ("scan_in, scan_en", r"scan_(in|en)"),
    ("scan_out", r"scan_out"),
]


def fail(message):
    sys.exit(f"port_timing: {message}")


def parse(text):
    # Walk the cell's pin groups and their timing groups
    pins = {}
    clock_tree = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin_match.group(1)
        depth = 1
        index = pin_match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[pin_match.end():index]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            values = []
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{(.*?)\}", block, re.S):
                index_line = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                numbers = [float(v) for v in re.search(r'values\("([^)]*)"\)', table.group(2)).group(1).replace('"', "").split(",")]
                loads = [float(v) for v in index_line.group(1).split(",")] if index_line else None
                values.append((table.group(1), loads, numbers))
            if kind is None:
                fail(f"pin {name} has a timing group without timing_type")
            arcs.append((kind.group(1), related.group(1) if related else None, values))
        if name == "clk":
            for kind, _, values in arcs:
                clock_tree[kind] = max(max(v[2]) for v in values)
        pins[name] = arcs
    return pins, clock_tree


def at_load(loads, numbers, load):
    # Interpolate a one-dimensional table at the given load
    if loads is None:
        return numbers[0]
    for low, high, value_low, value_high in zip(loads, loads[1:], numbers, numbers[1:]):
        if low <= load <= high:
            return value_low + (value_high - value_low) * (load - low) / (high - low)
    fail(f"load {load} outside the table {loads}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    arguments = parser.parse_args()
    try:
        text = open(arguments.liberty).read()
    except OSError as error:
        fail(str(error))
    pins, clock_tree = parse(text)
    if not pins or "clk" not in pins:
        fail("no clk pin found")
    print(f"clock tree latency of clk: {clock_tree.get('min_clock_tree_path', float('nan')):.1f} to "
          f"{clock_tree.get('max_clock_tree_path', float('nan')):.1f} ps")
    figures = defaultdict(lambda: defaultdict(list))
    for name, arcs in pins.items():
        base = name.split("[")[0]
        group = next((label for label, pattern in GROUPS if re.match(pattern, base)), None)
        if group is None:
            continue
        for kind, related, values in arcs:
            for table, loads, numbers in values:
                figures[group][(kind, related)].append(at_load(loads, numbers, arguments.load))
    print(f"{'ports':38} {'arc':24} {'clock':10} {'min':>8} {'max':>8}")
    for label, _ in GROUPS:
        if label not in figures:
            fail(f"no timing found for {label}")
        for (kind, related), numbers in sorted(figures[label].items(), key=lambda item: (item[0][0], item[0][1] or "")):
            print(f"{label:38} {kind:24} {related or '-':10} {min(numbers):8.1f} {max(numbers):8.1f}")


if __name__ == "__main__":
    main()
