#!/usr/bin/env python3
"""Copies of a netlist with one known fault, the bad inputs on which the gate-level checks must fail."""

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(lines, name):
    """First and last line of the instance called name."""
    escaped = re.escape(name)
    start = re.compile(r"^\s*\S+\s+\\?" + escaped + r"\s+\(")
    for first, line in enumerate(lines):
        if start.match(line):
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(");"):
                    return first, last
    raise ValueError(f"no instance {name}")


def break_scan(lines, chains_file, chain, position):
    """Ties the scan input of one chain element to 0, a chain with a broken link."""
    design = json.loads(Path(chains_file).read_text())
    entry = next(entry for entry in design["chains"] if entry["scan_in"] == f"scan_in[{chain}]")
    element = entry["elements"][position - 1]
    name = element["instance"].replace("\\", "")
    first, last = instance_span(lines, name)
    pin = "D" if element["cell"].startswith("DLL") else "SI"
    pattern = re.compile(r"\." + pin + r"\([^)]*\)")
    for number in range(first, last + 1):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub(f".{pin}(1'b0)", lines[number])
            return f"chain {chain} element {position} ({name}) has its {pin} tied to 0"
    raise ValueError(f"{name} has no {pin} connection")


def x_output(lines, port):
    """Drives an output port with X instead of its cell."""
    pattern = re.compile(r"\.(\w+)\(" + re.escape(port) + r"\)")
    endmodule = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))
    for number, line in enumerate(lines):
        match = pattern.search(line)
        if match and match.group(1) in ("Y", "Q", "QN", "H", "L"):
            loose = "fault_" + re.sub(r"\W", "_", port)
            lines[number] = pattern.sub(f".{match.group(1)}({loose})", line)
            lines[endmodule:endmodule] = [f" wire {loose};\n", f" assign {port} = 1'bx;\n"]
            return f"{port} is driven with X in place of its {match.group(1)} pin"
    raise ValueError(f"no cell output drives {port}")


def x_input(lines, name, pin):
    """Drives one input pin of a cell with X."""
    first, last = instance_span(lines, name)
    pattern = re.compile(r"\." + re.escape(pin) + r"\([^)]*\)")
    for number in range(first, last + 1):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub(f".{pin}(1'bx)", lines[number])
            return f"{name} has its {pin} driven with X"
    raise ValueError(f"{name} has no {pin} connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--break-scan", nargs=3, metavar=("CHAINS", "CHAIN", "POSITION"),
                      help="chain definition file, chain number and element position from 1")
    kind.add_argument("--x-output", metavar="PORT", help="output port name, such as hit2_ready or scan_out[3]")
    kind.add_argument("--x-input", nargs=2, metavar=("INSTANCE", "PIN"), help="cell instance and one of its inputs")
    args = parser.parse_args()

    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    try:
        if args.break_scan:
            chains_file, chain, position = args.break_scan
            what = break_scan(lines, chains_file, int(chain), int(position))
        elif args.x_input:
            what = x_input(lines, *args.x_input)
        else:
            what = x_output(lines, args.x_output)
    except (ValueError, StopIteration, IndexError) as error:
        print(f"netlist_fault: {str(error) or 'no such chain or element'}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(f"// {Path(args.netlist).name} with a fault from scripts/netlist_fault.py: {what}\n"
                              + "".join(lines))
    print(f"netlist_fault: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
