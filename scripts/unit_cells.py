#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, for comparing two syntheses of the top"""
import argparse
import collections
import gzip
import glob
import os
import re
import sys

# Flat synthesis keeps the hierarchy only in register names (u_core.u_bank_state.elapsed[3]$_DFF_P_).
# A gate joins the unit of the first register that it feeds, found by a breadth-first walk back from
# every register input, so that a gate shared by two units is counted once.


def cell_areas(platform):
    areas = {}
    for path in glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def parse(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "inout"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) <= 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    areas = cell_areas(args.platform)
    instances = parse(args.netlist)
    outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    driver = {}
    for index, (master, name, connections) in enumerate(instances):
        for pin, net in connections.items():
            if pin in outputs:
                driver[net] = index

    unit = {}
    queue = collections.deque()
    for index, (master, name, connections) in enumerate(instances):
        if "$_" in name or master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram", "dtf_tile")):
            unit[index] = unit_of(name, args.depth)
            for pin, net in connections.items():
                if pin not in outputs and net in driver:
                    queue.append((driver[net], unit[index]))
    while queue:
        index, owner = queue.popleft()
        if index in unit:
            continue
        unit[index] = owner
        for pin, net in instances[index][2].items():
            if pin not in outputs and net in driver:
                queue.append((driver[net], owner))

    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    for index, (master, name, connections) in enumerate(instances):
        if master.startswith(("fakeram", "dtf_tile")):
            continue
        owner = unit.get(index, "(ports)")
        cells[owner] += 1
        area[owner] += areas.get(master, 0.0)
        if "$_" in name:
            registers[owner] += 1
    missing = sorted({master for master, name, _ in instances if master not in areas
                      and not master.startswith(("fakeram", "dtf_tile"))})
    if missing:
        print(f"no area for {' '.join(missing[:5])}", file=sys.stderr)
        return 1
    print(f"{'unit':<40} {'cells':>7} {'registers':>9} {'area':>9}")
    for owner in sorted(cells, key=lambda key: -cells[key]):
        print(f"{owner:<40} {cells[owner]:>7} {registers[owner]:>9} {area[owner]:>9.1f}")
    print(f"{'total':<40} {sum(cells.values()):>7} {sum(registers.values()):>9} {sum(area.values()):>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
