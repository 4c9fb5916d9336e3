#!/usr/bin/env python3
"""Resistor estimate of the top's M8/M9 supply mesh, for sizing straps and bump joints.

Straps are cut into 1 um segments, each strap of the net crosses every strap of the net on the
other layer through a via array, and the bumps hold the straps under their pads at the supply.
The load is the sign-off power map of the top, with each tile at a stated power.
"""

import argparse
import gzip
import math
import re
import sys

import numpy as np

SHEET_OHMS = 0.401
VIA8_OHMS = 6.3
VIA8_PITCH = 0.177
VOLTS = 0.7


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    places = {}
    die = None
    with opener(path, "rt") as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            found = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (found.group(2), int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
            if line.startswith("END COMPONENTS"):
                break
    return die, places


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5])
    return power


def bump_sites(args, width, height):
    sites = []
    rows = [float(y) for y in args.rows.split(",")]
    column = 0
    x = args.first_x
    while x + args.pad / 2 <= width:
        for row, y in enumerate(rows):
            if args.pattern == "checker":
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                sites.append((net, x, y))
            else:
                sites.append(("VDD", x, y))
                sites.append(("VSS", x + args.pitch_x / 2, y))
        column += 1
        x += args.pitch_x
    return sites


def strap_positions(first, pitch, limit):
    positions = []
    position = first
    while position < limit:
        if position > 0:
            positions.append(position)
        position += pitch
    return positions


def solve(args, width, height, loads, sites, net, net_offset):
    # strap centres of this net: M9 upright (x), M8 flat (y)
    xs = strap_positions(args.offset + net_offset, args.pitch, width)
    ys = strap_positions(args.offset + net_offset, args.pitch, height)
    steps_y = int(height)
    steps_x = int(width)

    # node numbering: M9 strap i at y step k, then M8 strap j at x step k
    m9_count = len(xs) * (steps_y + 1)
    total = m9_count + len(ys) * (steps_x + 1)

    def m9(i, k):
        return i * (steps_y + 1) + k

    def m8(j, k):
        return m9_count + j * (steps_x + 1) + k

    edges_a, edges_b, conductance = [], [], []
    segment = 1.0 / (SHEET_OHMS / args.width)
    for i in range(len(xs)):
        for k in range(steps_y):
            edges_a.append(m9(i, k)); edges_b.append(m9(i, k + 1)); conductance.append(segment)
    for j in range(len(ys)):
        for k in range(steps_x):
            edges_a.append(m8(j, k)); edges_b.append(m8(j, k + 1)); conductance.append(segment)
    cuts = max(1, int(args.width / VIA8_PITCH)) ** 2
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            edges_a.append(m9(i, int(round(y)))); edges_b.append(m8(j, int(round(x))))
            conductance.append(cuts / VIA8_OHMS)
    edges_a = np.array(edges_a); edges_b = np.array(edges_b); conductance = np.array(conductance)

    # loads on the nearest M8 strap
    current = np.zeros(total)
    ys_array = np.array(ys)
    for x, y, watts in loads:
        j = int(np.argmin(abs(ys_array - y)))
        k = min(steps_x, max(0, int(round(x))))
        current[m8(j, k)] += watts / VOLTS

    # bump joints: every M9 strap of the net under the pad, at each micron of its length inside
    fixed = np.zeros(total, dtype=bool)
    half = args.pad / 2
    for site_net, bx, by in sites:
        if site_net != net:
            continue
        joined = 0
        for i, x in enumerate(xs):
            if abs(x - bx) <= half - args.width / 2:
                for k in range(int(math.ceil(by - half + args.joint_margin)), int(by + half - args.joint_margin) + 1):
                    if 0 <= k <= steps_y:
                        fixed[m9(i, k)] = True
                        joined += 1
        if joined == 0:
            sys.exit(f"no {net} strap under the bump at ({bx}, {by})")

    # conjugate gradients on the free nodes, with a Jacobi preconditioner
    diagonal = np.bincount(edges_a, conductance, total) + np.bincount(edges_b, conductance, total)

    def apply(vector):
        flow = conductance * (vector[edges_a] - vector[edges_b])
        result = np.bincount(edges_a, flow, total) - np.bincount(edges_b, flow, total)
        result[fixed] = 0.0
        return result

    right = np.where(fixed, 0.0, current)
    drop = np.zeros(total)
    residual = right - apply(drop)
    inverse = np.where(diagonal > 0, 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    inverse[fixed] = 0.0
    preconditioned = inverse * residual
    direction = preconditioned.copy()
    product = residual @ preconditioned
    for _ in range(20000):
        mapped = apply(direction)
        step = product / (direction @ mapped)
        drop += step * direction
        residual -= step * mapped
        if np.linalg.norm(residual) < 1e-12 * max(1.0, np.linalg.norm(right)):
            break
        preconditioned = inverse * residual
        following = residual @ preconditioned
        direction = preconditioned + (following / product) * direction
        product = following
    worst = int(np.argmax(drop))
    if worst < m9_count:
        where = ("M9", xs[worst // (steps_y + 1)], worst % (steps_y + 1))
    else:
        index = worst - m9_count
        where = ("M8", index % (steps_x + 1), ys[index // (steps_x + 1)])
    return drop[worst], where, current.sum(), sum(1 for s in sites if s[0] == net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--tile-mw", type=float, required=True)
    parser.add_argument("--sram-mw", default="fakeram7_128x64=1.5,fakeram_256x64=2.0,fakeram7_256x32=1.2")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--width", type=float, default=1.6, help="M8 and M9 strap width")
    parser.add_argument("--pitch", type=float, default=10.0, help="strap pitch of one net")
    parser.add_argument("--offset", type=float, default=8.92, help="first VDD strap centre")
    parser.add_argument("--pattern", choices=["checker", "pairs"], default="checker")
    parser.add_argument("--rows", default="10.35,60.35,110.35")
    parser.add_argument("--first-x", type=float, default=12.45)
    parser.add_argument("--pitch-x", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--joint-margin", type=float, default=1.0)
    args = parser.parse_args()

    (width, height), places = read_def(args.def_file)
    power = read_power(args.power)
    extra = {pair.split("=")[0]: float(pair.split("=")[1]) / 1000.0 for pair in args.sram_mw.split(",")}
    macro_size = {"dtf_tile": (50.112, 96.93), "fakeram7_128x64": (16.72, 21.6),
                  "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}

    loads = []
    for name, (master, x, y) in places.items():
        watts = power.get(name, 0.0)
        if master == "dtf_tile":
            watts = args.tile_mw / 1000.0
        watts += extra.get(master, 0.0)
        if watts <= 0:
            continue
        if master in macro_size:
            size_x, size_y = macro_size[master]
            grid = [(x + (a + 0.5) * size_x / 4, y + (b + 0.5) * size_y / 8) for a in range(4) for b in range(8)]
            loads.extend((gx, gy, watts * args.scale / len(grid)) for gx, gy in grid)
        else:
            loads.append((x, y, watts * args.scale))

    sites = bump_sites(args, width, height)
    total_mw = sum(load[2] for load in loads) * 1000
    print(f"die {width} x {height} um, load {total_mw:.1f} mW, straps {args.width} um at {args.pitch} um a net")
    for net, net_offset in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        drop, where, amps, bumps = solve(args, width, height, loads, sites, net, net_offset)
        print(f"{net}: {bumps} bumps, {amps / bumps * 1000:.1f} mA a bump, M8/M9 drop {drop * 1000:.2f} mV "
              f"({drop / VOLTS * 100:.2f} %) at {where}")


if __name__ == "__main__":
    main()
