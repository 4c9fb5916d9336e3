#!/usr/bin/env python3
"""Register groups by how often their data changes against how often they are clocked.

Reads a VCD of an RTL run and a synthesized netlist. A group is a register of the RTL (all its
bits). Its clock is free when the flops' clock pins hang on the level's clock port, gated when an
RTL clock gate drives them. For each group the share of clock cycles in the window in which any bit
of it changes is printed beside its width, so that groups that are clocked every cycle but change
seldom stand out.
"""

import argparse
import collections
import re
import sys


def read_netlist(path):
    """Flop groups of the netlist: name -> (bits, gated)."""
    text = open(path).read()
    groups = collections.defaultdict(lambda: [0, 0])
    for found in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = found.groups()
        if not re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
            continue
        clock = re.search(r"\.CLK\(\s*([^()\s]+)\s*\)", pins)
        base = re.sub(r"(\[\d+\])?\$.*$", "", name)
        groups[base][0] += 1
        if clock and clock.group(1) != "clk":
            groups[base][1] += 1
    return groups


def read_vcd(path, scope, clock, start, end):
    """Cycles of the clock in the window, and for each signal under the scope the cycles in which it changed."""
    codes = collections.defaultdict(list)
    stack = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                full = ".".join(stack + [words[4]])
                codes[words[3]].append(full)
            elif words[0] == "$enddefinitions":
                break
        prefix = scope + "."
        watched = {}
        clock_code = None
        for code, names in codes.items():
            for name in names:
                if name == scope + "." + clock:
                    clock_code = code
                if name.startswith(prefix):
                    watched.setdefault(code, []).append(name[len(prefix):])
        if clock_code is None:
            sys.exit(f"register_activity: no clock {scope}.{clock} in {path}")
        cycles = 0
        changed = collections.Counter()
        pending = set()
        now = 0
        clock_value = "x"
        for line in text:
            if line.startswith("#"):
                now = int(line[1:])
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif line[0] in "bBrR":
                value, code = line.split()
            else:
                continue
            if code == clock_code:
                if value == "1" and clock_value == "0" and start <= now <= end:
                    cycles += 1
                    for name in pending:
                        changed[name] += 1
                    pending = set()
                clock_value = value
            elif code in watched and start <= now <= end:
                pending.update(watched[code])
    return cycles, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("netlist")
    parser.add_argument("--scope", required=True, help="the design's scope in the VCD, as tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float, default=1e18)
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="one VCD time step in ps")
    parser.add_argument("--uw-per-flop", type=float, required=True,
                        help="power of a flop that is clocked and holds, in uW, with its clock pin")
    parser.add_argument("--below", type=float, default=0.1, help="list free groups that change in fewer cycles than this share")
    parser.add_argument("--least-bits", type=int, default=8)
    args = parser.parse_args()

    groups = read_netlist(args.netlist)
    if not groups:
        sys.exit(f"register_activity: no flops in {args.netlist}")
    scale = 1000.0 / args.timescale_ps
    cycles, changed = read_vcd(args.vcd, args.scope, args.clock, args.from_ns * scale, args.to_ns * scale)
    if cycles == 0:
        sys.exit("register_activity: no clock cycle in the window")

    rows = []
    unmatched = 0
    for name, (bits, gated) in groups.items():
        if name not in changed:
            unmatched += bits
        share = changed.get(name, 0) / cycles
        saving = bits * args.uw_per_flop * (1.0 - share) / 1000.0
        rows.append((name, bits, gated, share, saving))

    free = [row for row in rows if row[2] == 0 and row[3] < args.below and row[1] >= args.least_bits]
    print(f"{cycles} cycles of {args.clock}; {sum(r[1] for r in rows)} flops in {len(rows)} groups, "
          f"{sum(r[2] for r in rows)} behind RTL clock gates; {unmatched} flops whose register changed in no cycle")
    print(f"free-running groups of {args.least_bits} bits or more that change in under {100 * args.below:.0f}% of cycles:")
    print(f"{'register':60s} {'bits':>5s} {'changes':>8s} {'mW if gated':>11s}")
    for name, bits, gated, share, saving in sorted(free, key=lambda r: -r[4]):
        print(f"{name:60s} {bits:5d} {100 * share:7.1f}% {saving:11.3f}")
    print(f"{'all listed':60s} {sum(r[1] for r in free):5d} {'':8s} {sum(r[4] for r in free):11.3f}")


if __name__ == "__main__":
    main()
