#!/usr/bin/env python3
# Variables left unknown by the reset

import argparse
import re
import sys

UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}


def read_vcd(path):
    names = {}
    changes = {}
    scope = []
    time = 0
    step_ps = 1.0
    header_text = ""
    in_header = True
    with open(path) as vcd:
        for line in vcd:
            tokens = line.split()
            if not tokens:
                continue

            # collect the time unit and the variable names
            if in_header:
                header_text += line
                if tokens[0] == "$scope":
                    scope.append(tokens[2])
                elif tokens[0] == "$upscope":
                    scope.pop()
                elif tokens[0] == "$var":
                    name = tokens[4] + (tokens[5] if tokens[5] != "$end" else "")
                    names.setdefault(tokens[3], []).append((tokens[1], ".".join(scope[1:] + [name])))
                elif tokens[0] == "$enddefinitions":
                    in_header = False
                    unit = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)", header_text)
                    if unit:
                        step_ps = int(unit.group(1)) * UNITS_PS[unit.group(2)]
                continue

            # collect the value changes
            if line[0] == "#":
                time = int(line[1:]) * step_ps
            elif tokens[0] == "$dumpoff":
                break
            elif tokens[0].startswith("$"):
                continue
            elif line[0] in "bB":
                changes.setdefault(tokens[1], []).append((time, tokens[0][1:]))
            elif line[0] in "01xzXZ":
                changes.setdefault(line[1:].strip(), []).append((time, line[0]))
    return names, changes


def unknown(value):
    return any(character in "xXzZ" for character in value)


def main():
    parser = argparse.ArgumentParser(description="List the variables that are unknown when the reset is released.")
    parser.add_argument("vcd")
    parser.add_argument("--reset", default="dut.rst_n", help="reset pin whose last rise is the release")
    arguments = parser.parse_args()

    names, changes = read_vcd(arguments.vcd)

    # find the release
    release = None
    for code, entries in names.items():
        if any(path == arguments.reset for _, path in entries):
            rises = [time for time, value in changes.get(code, []) if value == "1"]
            release = rises[-1] if rises else None
    if release is None:
        print(f"{arguments.reset} never rises in {arguments.vcd}")
        return 1

    # time each variable that is unknown at the release
    # A variable counts as known from its last change to a fully known value.
    # Icarus dumps no unpacked arrays, so memories and register files are not
    # listed.
    rows = []
    for code, entries in names.items():
        registers = [path for kind, path in entries if kind == "reg"]
        if not registers:
            continue
        history = changes.get(code, [])
        before = [value for time, value in history if time <= release]
        if before and not unknown(before[-1]):
            continue
        known_at = None
        for time, value in history:
            if time <= release:
                continue
            if unknown(value):
                known_at = None
            elif known_at is None:
                known_at = time
        for path in registers:
            rows.append((known_at, path))

    print(f"release at {release / 1000:.3f} ns, {len(rows)} variables unknown at the release")
    print(f"{'known at ns':>12}  variable")
    for known_at, path in sorted(rows, key=lambda row: (row[0] is None, row[0] or 0, row[1])):
        stamp = "unknown" if known_at is None else f"{known_at / 1000:.3f}"
        print(f"{stamp:>12}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
