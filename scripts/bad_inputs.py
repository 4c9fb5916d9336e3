#!/usr/bin/env python3
"""Bad copies of real inputs, on which the project's own checks must fail."""
import argparse
import json
import re


def raise_drop(arguments):
    with open(arguments.source) as file:
        report = json.load(file)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{arguments.rail}":
            item["text"] = re.sub(r"^[0-9.]+ %", f"{arguments.percent} %", item["text"])
    with open(arguments.target, "w") as file:
        json.dump(report, file, indent=1)


def remove_rail(arguments):
    with open(arguments.source) as file:
        report = json.load(file)
    check = report["checks"]["ir"]
    check["items"] = [item for item in check["items"] if item["name"] != f"drop/{arguments.rail}"]
    with open(arguments.target, "w") as file:
        json.dump(report, file, indent=1)


def other_grade(arguments):
    """A sign-off report that names another design, or gives another clk period, with its figures kept."""
    with open(arguments.source) as file:
        report = json.load(file)
    if arguments.name:
        report["name"] = arguments.name
    if arguments.period_ns:
        report["figures"]["period_clk_ns"] = arguments.period_ns
    with open(arguments.target, "w") as file:
        json.dump(report, file, indent=1)


def pair_bumps(arguments):
    """The bump pattern of the first routed layout: VDD at (25 + 50i, 25 + 50j) um and VSS 25 um east."""
    with open(arguments.source) as file:
        header = file.readline()
        rows = [line.rstrip("\n").split(",") for line in file]
    width = max(float(row[1]) for row in rows) + float(rows[0][3])
    height = max(float(row[2]) for row in rows) + float(rows[0][3])
    with open(arguments.target, "w") as file:
        file.write(header)
        x = 25.0
        while x + 25.0 < width - 8.0:
            y = 25.0
            while y < height - 8.0:
                file.write(f"VDD,{x:.3f},{y:.3f},16.0,5\n")
                file.write(f"VSS,{x + 25.0:.3f},{y:.3f},16.0,5\n")
                y += 50.0
            x += 50.0


def more_slvt(arguments):
    """Move logic cells to their SLVT twins, in file order, until they are the given share of the cells."""
    with open(arguments.source) as file:
        lines = file.readlines()
    component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L|SL)( .*)$", re.DOTALL)
    cells = [index for index, line in enumerate(lines)
             if (match := component.match(line)) and not re.match(r"(TAPCELL|FILLER)", match.group(2))]
    slvt = sum(1 for index in cells if component.match(lines[index]).group(3) == "SL")
    wanted = int(arguments.share * len(cells))
    for index in cells:
        if slvt >= wanted:
            break
        match = component.match(lines[index])
        if match.group(3) != "SL":
            lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
            slvt += 1
    with open(arguments.target, "w") as file:
        file.writelines(lines)
    print(f"{slvt} of {len(cells)} cells SLVT in {arguments.target}")


def cut_chain(arguments):
    with open(arguments.source) as file:
        definition = json.load(file)
    chain = definition["chains"][0]
    keep = int(len(chain["elements"]) * (1 - arguments.fraction))
    chain["elements"] = chain["elements"][:keep]
    chain["length"] = keep
    with open(arguments.target, "w") as file:
        json.dump(definition, file, indent=1)
    print(f"chain {chain['scan_in']} cut to {keep} flops in {arguments.target}")


def move_flop(arguments):
    """Move one flop in the middle of the first chain by the given distance towards the middle of the die."""
    with open(arguments.chains) as file:
        chain = json.load(file)["chains"][0]
    name = chain["elements"][len(chain["elements"]) // 2]["instance"]
    written = name.replace("[", "\\[").replace("]", "\\]")
    placed = re.compile(rf"^(\s*- {re.escape(written)} \S+ .*PLACED \( -?\d+ )(-?\d+)( \).*)$", re.DOTALL)
    with open(arguments.source) as file:
        lines = file.readlines()
    dbu = 1000
    height = 0
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("DIEAREA"):
            height = int(line.split()[7])
        match = placed.match(line)
        if match and height:
            y = int(match.group(2))
            step = int(arguments.microns * dbu)
            y = y - step if y > height // 2 else y + step
            lines[index] = f"{match.group(1)}{y}{match.group(3)}"
            moved += 1
    if moved != 1:
        raise SystemExit(f"{name}: found {moved} times in {arguments.source}")
    with open(arguments.target, "w") as file:
        file.writelines(lines)
    print(f"{name} moved {arguments.microns} um in {arguments.target}")


def drop_spares(arguments):
    """Take spare groups out of a DEF, with their tie nets, keeping the first few groups."""
    spare = re.compile(r"^\s*- spare_(\d+)_\S+ ")
    with open(arguments.source) as file:
        lines = file.readlines()
    kept = []
    section = None
    skipping = False
    removed = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
        if section and not skipping and (match := spare.match(line)) and int(match.group(1)) >= arguments.keep:
            removed[section] += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    for index, line in enumerate(kept):
        words = line.split()
        if len(words) == 3 and words[0] in removed and words[2] == ";":
            kept[index] = f"{words[0]} {int(words[1]) - removed[words[0]]} ;\n"
    if not removed["COMPONENTS"]:
        raise SystemExit(f"no spare cells beyond group {arguments.keep} in {arguments.source}")
    with open(arguments.target, "w") as file:
        file.writelines(kept)
    print(f"{removed['COMPONENTS']} spare cells and {removed['NETS']} nets taken out of {arguments.target}")


def def_units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise SystemExit("no UNITS DISTANCE MICRONS line")


def move_pin(arguments):
    """Move one pin of a DEF east along its edge."""
    with open(arguments.source) as file:
        lines = file.readlines()
    step = int(arguments.microns * def_units(lines))
    placed = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$", re.DOTALL)
    section = False
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            section = True
        elif words[:2] == ["END", "PINS"]:
            section = False
        if not section:
            continue
        if words[:1] == ["-"]:
            inside = words[1] == arguments.pin
        match = placed.match(line)
        if inside and match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
            moved += 1
    if moved != 1:
        raise SystemExit(f"pin {arguments.pin}: placed {moved} times in {arguments.source}")
    with open(arguments.target, "w") as file:
        file.writelines(lines)
    print(f"pin {arguments.pin} moved {arguments.microns} um in {arguments.target}")


def move_macro(arguments):
    """Move one macro of a DEF east."""
    with open(arguments.source) as file:
        lines = file.readlines()
    step = int(arguments.microns * def_units(lines))
    placed = re.compile(rf"^(\s*- {re.escape(arguments.instance)} \S+ .*(?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$",
                        re.DOTALL)
    matches = [index for index, line in enumerate(lines) if placed.match(line)]
    if len(matches) != 1:
        raise SystemExit(f"{arguments.instance}: found {len(matches)} times in {arguments.source}")
    match = placed.match(lines[matches[0]])
    lines[matches[0]] = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
    with open(arguments.target, "w") as file:
        file.writelines(lines)
    print(f"{arguments.instance} moved {arguments.microns} um in {arguments.target}")


def move_feed_point(arguments):
    """Move the first VDD feed point of a bump file north."""
    with open(arguments.source) as file:
        text = file.read()
    point = re.compile(r"(sources\.VDD = \[\s*\[\"M9\", [0-9.]+, )([0-9.]+)(\])")
    match = point.search(text)
    if not match:
        raise SystemExit(f"no VDD feed point in {arguments.source}")
    moved = f"{float(match.group(2)) + arguments.microns:.3f}"
    with open(arguments.target, "w") as file:
        file.write(text[:match.start(2)] + moved + text[match.end(2):])
    print(f"first VDD feed point moved from y = {match.group(2)} to {moved} um in {arguments.target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("raise-drop", help="set one rail's drop in a sign-off report")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--rail", default="VDD")
    command.add_argument("--percent", type=float, required=True)
    command.set_defaults(run=raise_drop)

    command = commands.add_parser("remove-rail", help="take one rail's drop out of a sign-off report")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--rail", default="VSS")
    command.set_defaults(run=remove_rail)

    command = commands.add_parser("other-grade", help="set the design name or the clk period of a sign-off report")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--name")
    command.add_argument("--period-ns", type=float)
    command.set_defaults(run=other_grade)

    command = commands.add_parser("pair-bumps", help="write the paired bump pattern over a bump table's outline")
    command.add_argument("source")
    command.add_argument("target")
    command.set_defaults(run=pair_bumps)

    command = commands.add_parser("more-slvt", help="move cells of a DEF to SLVT")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--share", type=float, required=True)
    command.set_defaults(run=more_slvt)

    command = commands.add_parser("cut-chain", help="cut the first chain of a chain file short")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--fraction", type=float, required=True)
    command.set_defaults(run=cut_chain)

    command = commands.add_parser("move-flop", help="move one chain flop of a DEF north or south")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--chains", required=True)
    command.add_argument("--microns", type=float, required=True)
    command.set_defaults(run=move_flop)

    command = commands.add_parser("drop-spares", help="take spare groups out of a DEF")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--keep", type=int, default=0, help="groups kept, counted from the first")
    command.set_defaults(run=drop_spares)

    command = commands.add_parser("move-pin", help="move one pin of a DEF east")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--pin", required=True)
    command.add_argument("--microns", type=float, required=True)
    command.set_defaults(run=move_pin)

    command = commands.add_parser("move-macro", help="move one macro of a DEF east")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--instance", required=True)
    command.add_argument("--microns", type=float, required=True)
    command.set_defaults(run=move_macro)

    command = commands.add_parser("move-feed-point", help="move the first VDD feed point of a bump file north")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--microns", type=float, required=True)
    command.set_defaults(run=move_feed_point)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
