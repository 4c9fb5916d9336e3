#!/usr/bin/env python3
"""Split sign-off's per-instance power of one level by cell class and by unit."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

VOLTS = 0.7
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Name prefixes of the cells that the layout steps add
ORIGINS = [
    ("clock tree", r"^clkbuf_|^clkload|^sram_clock_buffer_"),
    ("hold buffers", r"^hold\d"),
    ("port buffers", r"^(input|output)\d"),
    ("timing repair", r"^(rebuffer|split|remap|gate_clone|clone|sizeup|rebuf)"),
    ("slew and load repair", r"^(load_slew|max_cap|fanout|wire|max_length)"),
    ("spares", r"^spare_"),
]


def read_pin_caps():
    """Input pin capacitance (fF) of every cell of the typical libraries."""
    caps = {}
    for path in sorted(glob.glob(f"{PLATFORM}/lib/NLDM/*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = cap = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin, direction, cap = found.group(1), None, None
                    continue
                if pin is None:
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    direction = found.group(1)
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if found and cap is None:
                    cap = float(found.group(1))
                if direction == "input" and cap is not None:
                    caps[(cell, pin)] = cap
                    pin = None
    return caps


def read_netlist(path):
    """Cells and pin connections of a flat netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)))
        cells[found.group(2).lstrip("\\")] = (found.group(1), pins)
    return cells


def read_wire_caps(path):
    """Wire capacitance (fF) of each net, from a SPEF written without pin capacitance."""
    names = {}
    caps = {}
    with open(path) as text:
        in_map = False
        for line in text:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                found = re.match(r"(\*\d+)\s+(\S+)", line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap) * 1000.0
    return caps


def cell_class(name, cell):
    if cell.startswith("dtf_tile"):
        return "tiles"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if re.match(r"(SDF|DFF|ASYNC_DFF)", cell):
        return "flops"
    if re.match(r"(DHL|DLL)", cell):
        return "lockup latches"
    if cell.startswith("ICG"):
        return "clock gates"
    for origin, pattern in ORIGINS:
        if re.match(pattern, name):
            return origin
    if cell.startswith(("BUF", "HB")):
        return "other buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    return "combinational"


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(level)"
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off's output folder of a power run")
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    args = parser.parse_args()

    table = os.path.join(args.signoff_out, "power", "instances.tsv")
    netlist = os.path.join(args.signoff_out, "layout", "final.v")
    spef = os.path.join(args.signoff_out, "parasitics", "TT.spef")
    for path in (table, netlist, spef):
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            sys.exit(f"power_split: {path} is missing or empty")

    power = {}
    with open(table) as text:
        header = text.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: {table}: unexpected header {header}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: {table}: unparsed line {line!r}")
            power[fields[0].lstrip("\\")] = (fields[1], *[float(f) * 1e3 for f in fields[2:]])

    cells = read_netlist(netlist)
    caps = read_pin_caps()
    wires = read_wire_caps(spef)

    # Loads and driver of each net
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if (cell, pin) in caps:
                loads[net].append((name, cell, pin))
            elif net:
                driver[net] = name

    # Unit of each cell: its own name for a register, else that of the first register in its fanout
    unit = {}
    for name, (cell, pins) in cells.items():
        if cell_class(name, cell) in ("flops", "lockup latches", "clock gates", "SRAMs", "tiles"):
            unit[name] = unit_of(name, args.depth)
    frontier = [n for n in unit]
    # Walk backwards from the registers through their fan-in cones, breadth first
    while frontier:
        following = []
        for name in frontier:
            cell, pins = cells[name]
            for pin, net in pins.items():
                if (cell, pin) not in caps or pin in ("CLK", "clk"):
                    continue
                source = driver.get(net)
                if source and source not in unit and source in cells:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    # Fixed part: each flop's own power and the share of its clock net's switching that its clock
    # pin takes
    frequency = 1.0 / (args.period_ns * 1e-9)
    pin_share = collections.defaultdict(float)
    for net, sinks in loads.items():
        source = driver.get(net)
        if source not in power:
            continue
        total = wires.get(net, 0.0) + sum(caps[(c, p)] for _, c, p in sinks)
        clock_pins = sum(caps[(c, p)] for n, c, p in sinks if p == "CLK" and cell_class(n, c) == "flops")
        if total > 0 and clock_pins > 0:
            pin_share[source] += power[source][2] * clock_pins / total

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    fixed = {"flops' own power": 0.0, "flops' clock pins": 0.0}
    total = 0.0
    for name, (cell, internal, switching, leakage, whole) in power.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind = cell_class(name, cell)
        if kind == "tiles" or kind == "SRAMs":
            row = by_class[kind]
        else:
            row = by_class[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += whole
        total += whole
        by_unit[unit.get(name, "(ports and ties)")][kind] += whole
        if kind == "flops":
            fixed["flops' own power"] += internal + leakage
        fixed["flops' clock pins"] += pin_share.get(name, 0.0)

    print(f"power of {table}: {total:.3f} mW over {len(power)} instances")
    print()
    print(f"{'class':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for kind, (count, internal, switching, leakage, whole) in sorted(by_class.items(), key=lambda i: -i[1][4]):
        print(f"{kind:24s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {whole:9.3f}")
    print()

    # Clock tree by level, from the tree builder's names (level number, or leaf)
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, *_rest, whole) in power.items():
        if cell_class(name, cell) != "clock tree":
            continue
        found = re.match(r"clkbuf_(leaf|\d+)_", name)
        level = found.group(1) if found else ("SRAM clock buffers" if name.startswith("sram_clock") else "other")
        levels[level][0] += 1
        levels[level][1] += whole
    print(f"{'clock tree level':24s} {'cells':>7s} {'total mW':>9s}")
    for level, (count, whole) in sorted(levels.items()):
        print(f"{level:24s} {count:7d} {whole:9.3f}")
    print()

    print("fixed by the RTL")
    for what, value in fixed.items():
        print(f"{what:24s} {value:9.3f}")
    print(f"{'fixed in all':24s} {sum(fixed.values()):9.3f}")
    print(f"{'what the layout moves':24s} {total - sum(fixed.values()) - by_class['tiles'][4] - by_class['SRAMs'][4]:9.3f}")
    print()

    kinds = [k for k, _ in sorted(by_class.items(), key=lambda i: -i[1][4])]
    short = {k: k[:9] for k in kinds}
    print(f"{'unit':28s} " + " ".join(f"{short[k]:>9s}" for k in kinds) + f" {'total':>9s}")
    for name, row in sorted(by_unit.items(), key=lambda i: -sum(i[1].values())):
        print(f"{name:28s} " + " ".join(f"{row.get(k, 0.0):9.3f}" for k in kinds) + f" {sum(row.values()):9.3f}")


if __name__ == "__main__":
    main()
