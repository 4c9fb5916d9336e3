#!/usr/bin/env python3
"""Plain hand-off SDC of one level, mode and corner, from the constraints as the timer applied them."""

import argparse
import collections
import re
import shlex
import sys

LEVEL_NAMES = {"dtf_tile": "Fitter tile", "dtf_top": "Engine top"}
MODE_NAMES = {
    "func": "functional mode",
    "shift": "scan shift mode",
    "bist": "memory BIST mode",
    "jtag": "TAP access mode",
}
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Lines of the timer's SDC that pass through as they are, in this order
KEPT = ["set_case_analysis", "set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path",
        "set_disable_timing", "set_clock_groups"]
SKIPPED = {"current_design"}


class SdcError(Exception):
    pass


def statements(path):
    """Commands of a written SDC, continuation lines joined."""
    text = open(path).read()
    joined = re.sub(r"\\\n\s*", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def port_names(line):
    found = re.findall(r"\[get_ports \{([^}]+)\}\]$", line)
    if not found:
        found = re.findall(r"\[get_ports (\S+)\]$", line)
    if not found:
        raise SdcError(f"no port list at the end of: {line[:120]}")
    return found[0].split()


def parse_delay(line):
    """One set_input_delay or set_output_delay of write_sdc's form, which drops -min and -max when both agree."""
    head = line.split(" [get_ports ")[0]
    reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", head)
    head = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "", head)
    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", head)
    head = re.sub(r"-clock \[get_clocks \{[^}]+\}\]", "", head)
    words = shlex.split(head)
    command, value, flags = words[0], float(words[1]), set(words[2:])
    known = {"-min", "-max", "-add_delay", "-clock_fall", "-rise", "-fall"}
    if flags - known or not clock:
        raise SdcError(f"port delay not understood: {line[:160]}")
    sides = ["min"] if "-min" in flags else ["max"] if "-max" in flags else ["max", "min"]
    edge = "fall" if "-clock_fall" in flags else "rise"
    data_edge = "rise" if "-rise" in flags else "fall" if "-fall" in flags else "both"
    return {
        "direction": "input" if command == "set_input_delay" else "output",
        "value": value,
        "clock": clock.group(1),
        "sides": sides,
        "edge": edge,
        "data_edge": data_edge,
        "reference": reference.group(1) if reference else None,
        "ports": port_names(line),
    }


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        pin, clock, early, late = line.rstrip("\n").split("\t")
        arrivals[pin] = (clock, float(early), float(late))
    return arrivals


def read_ports(path):
    ports = {}
    for line in open(path):
        name, direction = line.split()
        ports[name] = direction
    return ports


def pattern(names, all_ports):
    """Port names with every whole bus written as NAME[*]."""
    buses = collections.defaultdict(set)
    for name in all_ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].add(name)
    chosen = set(names)
    words = []
    done = set()
    for name in sorted(names, key=natural):
        if name in done:
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and buses[match.group(1)] <= chosen:
            words.append(match.group(1) + "[*]")
            done |= buses[match.group(1)]
        else:
            words.append(name)
            done.add(name)
    return words


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(names, all_ports):
    return wrapped("get_ports", pattern(names, all_ports))


def tidy(line):
    """A passed-through line with object lists merged and numbers without trailing zeros."""
    def merge(match):
        kinds = set(re.findall(r"\[get_(\w+) \{", match.group(1)))
        if len(kinds) != 1:
            return match.group(0)
        names = re.findall(r"\{([^}]+)\}", match.group(1))
        return f"[get_{kinds.pop()} {{{' '.join(sorted(names, key=natural))}}}]"
    line = re.sub(r"\[list ((?:\[get_\w+ \{[^}]+\}\]\s*)+)\]", merge, line)
    line = re.sub(r"\[get_(\w+) \{([^}]+)\}\]", lambda match: wrapped(f"get_{match.group(1)}", match.group(2).split()),
                  line)
    return re.sub(r"(?<![\w.])(-?\d+)\.(\d*?)0+(?![\d\w])", lambda match: match.group(1) + ("." + match.group(2) if match.group(2) else ""), line)


def wrapped(command, names):
    lines, line = [], ""
    for name in names:
        if line and len(line) + len(name) > 90:
            lines.append(line)
            line = ""
        line = f"{line} {name}" if line else name
    lines.append(line)
    return f"[{command} {{" + " \\\n    ".join(lines) + "}]"


def number(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text.removesuffix(".0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--applied", required=True, help="SDC written by the timer after reading the sign-off SDC")
    parser.add_argument("--arrivals", required=True, help="clock arrival at each reference register")
    parser.add_argument("--ports", required=True, help="ports of the level and their directions")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_NAMES))
    parser.add_argument("--mode", required=True, choices=sorted(MODE_NAMES))
    parser.add_argument("--corner", required=True, choices=sorted(KIT_CORNERS))
    parser.add_argument("--source", required=True, help="the sign-off SDC that the timer read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        all_ports = read_ports(args.ports)
        text = build(args, arrivals, all_ports)
    except (OSError, ValueError, SdcError) as error:
        sys.exit(f"handoff_sdc: {error}")
    with open(args.out, "w") as out:
        out.write(text)


def build(args, arrivals, all_ports):
    clocks, uncertainty, propagated, derates, drivers, loads, delays = [], [], [], [], [], [], []
    kept = {command: [] for command in KEPT}
    for number_, line in statements(args.applied):
        command = line.split()[0]
        if command == "create_clock":
            clocks.append(line)
        elif command == "set_clock_uncertainty":
            uncertainty.append(line)
        elif command == "set_propagated_clock":
            propagated.append(line)
        elif command == "set_timing_derate":
            derates.append(line)
        elif command == "set_driving_cell":
            drivers.append((line.split(" [get_ports ")[0], port_names(line)))
        elif command == "set_load":
            loads.append((line.split(" [get_ports ")[0], port_names(line)))
        elif command in ("set_input_delay", "set_output_delay"):
            delays.append(parse_delay(line))
        elif command in kept:
            kept[command].append(line)
        elif command in SKIPPED:
            continue
        else:
            raise SdcError(f"{args.applied}:{number_}: {command} has no place in the hand-off SDC")

    if not clocks:
        raise SdcError(f"{args.applied}: no clock")

    # Latency that the budgets assume, per clock
    latency = {}
    for delay in delays:
        if delay["reference"] is None:
            continue
        if delay["reference"] not in arrivals:
            raise SdcError(f"no arrival measured at {delay['reference']}")
        clock, early, late = arrivals[delay["reference"]]
        if clock != delay["clock"]:
            raise SdcError(f"{delay['reference']} is clocked by {clock}, not {delay['clock']}")
        latency.setdefault(clock, set()).add((delay["reference"], early, late))
    for clock, references in latency.items():
        if len(references) > 1:
            raise SdcError(f"clock {clock} has port delays on {len(references)} reference registers")
        latency[clock] = next(iter(references))

    out = []
    level, mode, corner = args.level, args.mode, args.corner
    out.append(f"# {LEVEL_NAMES[level]} ({level}), {MODE_NAMES[mode]}, {corner} corner ({KIT_CORNERS[corner]}): "
               "hand-off constraints in ps and fF")
    out.append(f"# Generated by scripts/handoff_sdc.py from {args.source} on the final layout. Do not edit.")
    out.append("")

    out.append("# Clocks")
    out.extend(tidy(line) for line in clocks + propagated + uncertainty)
    out.append("")

    out.append("# On-chip variation")
    out.extend(tidy(line) for line in derates)
    out.append("")

    if kept["set_case_analysis"]:
        out.append("# Case analysis of the mode")
        out.extend(tidy(line) for line in kept["set_case_analysis"])
        out.append("")

    out.append("# Drivers and loads of the ports")
    for group in (drivers, loads):
        by_setting = collections.defaultdict(list)
        for setting, names in group:
            by_setting[setting].extend(names)
        for setting, names in by_setting.items():
            direction = "input" if setting.startswith("set_driving_cell") else "output"
            every = sorted(name for name, kind in all_ports.items() if kind == direction)
            target = f"[all_{direction}s]" if sorted(names) == every else port_list(names, all_ports)
            out.append(f"{tidy(setting)} {target}")
    out.append("")

    if latency:
        out.append("# Clock latency that the port delays assume")
        out.append("# Port budgets count from the clock arrival at the port registers, which the block's own tree")
        out.append("# makes. Plain SDC counts from the edge at the clock port, so every delay below adds the")
        out.append(f"# arrival at the {corner} corner, derates included, to its budget. Arrival at the reference register:")
        for clock, (reference, early, late) in sorted(latency.items()):
            out.append(f"#   {clock}: early {number(early)} ps, late {number(late)} ps ({reference})")
        out.append("# Input -max delays add the late arrival and -min delays the early one. Output -max delays take")
        out.append("# off the early arrival and -min delays the late one.")
        out.append("")

    groups = collections.defaultdict(list)
    for delay in delays:
        for side in delay["sides"]:
            value = delay["value"]
            if delay["reference"] is not None:
                _, early, late = latency[delay["clock"]]
                if delay["direction"] == "input":
                    value += late if side == "max" else early
                else:
                    value -= early if side == "max" else late
            key = (delay["direction"], delay["clock"], delay["edge"], delay["data_edge"], side, round(value, 1))
            groups[key].extend(delay["ports"])

    # Inputs first, then each clock's ports with their -max and -min together
    out.append("# Port delays")
    references = collections.defaultdict(set)
    for key, names in groups.items():
        for name in names:
            references[name].add(key[1:4])
    order = sorted(groups, key=lambda key: (key[0] != "input", key[1], natural(min(groups[key], key=natural)),
                                            key[4] != "max", key[5]))
    for direction, clock, edge, data_edge, side, value in order:
        names = groups[(direction, clock, edge, data_edge, side, value)]
        flags = [f"-clock {clock}"]
        if edge == "fall":
            flags.append("-clock_fall")
        if data_edge != "both":
            flags.append(f"-{data_edge}")
        flags.append(f"-{side}")
        if any(len(references[name]) > 1 for name in names):
            flags.append("-add_delay")
        out.append(f"set_{direction}_delay {number(value)} {' '.join(flags)} {port_list(names, all_ports)}")
    out.append("")

    exceptions = [tidy(line) for command in KEPT[1:] for line in kept[command]]
    hops = [line for line in exceptions if scan_hop(line)]
    crossings = [line for line in exceptions if line not in hops]
    if crossings:
        out.append("# Clock-domain crossings and asynchronous inputs, as the block is signed off")
        out.extend(crossings)
        out.append("")

    if hops:
        out.append("# Scan hops from the lockup latches to the flops of the other clock")
        out.append("# A hop carries data only while scan_en is high, and the shift mode times it in full. In this mode")
        out.append(f"# {hop_timing(hops)}.")
        out.extend(hops)
        out.append("")

    return "\n".join(out)


def hop_timing(hops):
    """What the scan hop lines do, in words."""
    said = []
    bounds = [line for line in hops if line.startswith("set_max_delay")]
    if bounds:
        latency = " without clock latency" if all("-ignore_clock_latency" in line for line in bounds) else ""
        said.append(f"its setup is bounded from the latch{latency}, as at a crossing")
    if any(re.match(r"set_false_path -hold\b", line) for line in hops):
        said.append("its hold is not checked")
    if any(re.fullmatch(r"set_false_path (?!-setup|-hold).*", line, re.S) for line in hops):
        said.append("it is not timed")
    if any(line.startswith(("set_min_delay", "set_multicycle_path", "set_disable_timing")) for line in hops):
        said.append("it has the further exceptions below")
    return ", and ".join(said) if said else "it has the exceptions below"


def scan_hop(line):
    """An exception from lockup latches alone."""
    start = re.search(r"-from \[get_cells \{([^}]+)\}\]", line)
    return bool(start) and all(name.startswith("scan_lockup_") for name in start.group(1).replace("\\", " ").split())


if __name__ == "__main__":
    main()
