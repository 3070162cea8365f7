# Broken scan chains in a netlist copy

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_bench  # noqa: E402


def find_instance(text, name):
    reference = re.escape(scan_bench.verilog_reference(name).strip())
    match = re.search(rf"(?ms)^[ \t]*\S+[ \t]+{reference}\s*\((.*?)\);", text)
    if match is None:
        raise scan_bench.ScanError(f"{name} is not in the netlist")
    return match


def pin_net(text, name, pin):
    pins = dict(scan_bench.PIN.findall(find_instance(text, name).group(1)))
    if pin not in pins:
        raise scan_bench.ScanError(f"{name} has no {pin} connection")
    return pins[pin]


def connect(text, name, pin, expression):
    match = find_instance(text, name)
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({expression})", match.group(1))
    if count != 1:
        raise scan_bench.ScanError(f"{name} has no {pin} connection")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", type=int, help="chain whose middle hop bypasses two flops")
    parser.add_argument("--cut", type=int, help="chain whose middle hop is left open")
    parser.add_argument("--clock", type=int, help="chain whose middle flop moves to the other clock")
    parser.add_argument("--capture", type=int, help="chain whose middle flop has SE tied low")
    args = parser.parse_args()

    try:
        chains = scan_bench.read_chains(args.chains)
        with open(args.netlist) as netlist_file:
            text = netlist_file.read()

        def flop(chain, position):
            return scan_bench.netlist_name(chains[chain]["flops"][position])

        if args.skip is not None:
            position = len(chains[args.skip]["flops"]) // 2
            source = pin_net(text, flop(args.skip, position - 3), "QN")
            text = connect(text, flop(args.skip, position), "SI", source)
            print(f"chain {args.skip}: SI of position {position} taken from position {position - 3}")
        if args.cut is not None:
            position = len(chains[args.cut]["flops"]) // 2
            text = connect(text, flop(args.cut, position), "SI", "")
            print(f"chain {args.cut}: SI of position {position} left open")
        if args.clock is not None:
            position = len(chains[args.clock]["flops"]) // 2
            other = "clk" if chains[args.clock]["clock"] == "ring_clk" else "ring_clk"
            text = connect(text, flop(args.clock, position), "CLK", other)
            print(f"chain {args.clock}: position {position} clocked by {other}")

        if args.capture is not None:
            position = len(chains[args.capture]["flops"]) // 2
            text = connect(text, flop(args.capture, position), "SE", "1'b0")
            print(f"chain {args.capture}: SE of position {position} tied low")

        with open(args.output, "w") as output_file:
            output_file.write(text)
    except (scan_bench.ScanError, OSError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
