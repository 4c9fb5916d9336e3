#!/usr/bin/env python3
"""Scan chain definitions for hand-off, traced through a level's final netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^SDFH(x\d+)?_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLL(x\d+)?_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
TILE_CHAINS = 4

# Cells that pass one input on: (input pin, inverts)
PASS_CELLS = [
    (re.compile(r"^(BUF|HB\d)"), "A", False),
    (re.compile(r"^(INV|CKINV)"), "A", True),
    (re.compile(r"^assign$"), "A", False),
]
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


def plain(name):
    """Instance name without Verilog or DEF escapes, as the chain definitions give it."""
    return name.replace("\\", "")


# Cell pins
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return directions


# Structural netlist
class Netlist:
    def __init__(self, path, design):
        self.path = path
        self.design = design
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.instances = {}
        self.pins_of = {}
        self.assign_count = 0
        self.read(Path(path).read_text())

    def bits(self, name):
        """Bits of a declared vector, lowest first, or the name itself."""
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = 1 if msb >= lsb else -1
            return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]
        return [name]

    def expression(self, tokens, index):
        """Nets of one connection, lowest bit first, and the index after it."""
        if tokens[index] == "{":
            nets = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                nets = part + nets
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "}":
                    raise ChainError(f"{self.path}: unexpected {tokens[index]!r} in a concatenation")
                return nets, index + 1
        token = tokens[index]
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base) if re.fullmatch(r"[0-9a-fA-F_]+", value[1:]) else None
            count = int(width)
            if number is None:
                return [f"1'b{value[1:]}"] * count, index + 1
            return [f"1'b{(number >> bit) & 1}" for bit in range(count)], index + 1
        name = token
        index += 1
        if tokens[index] == "[":
            if tokens[index + 2] == "]":
                return [f"{name}[{tokens[index + 1]}]"], index + 3
            if tokens[index + 2] == ":" and tokens[index + 4] == "]":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                step = 1 if msb >= lsb else -1
                return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)], index + 5
            raise ChainError(f"{self.path}: cannot read the select after {name}")
        return self.bits(name), index

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        index = 0
        inside = False
        found = False
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                inside = tokens[index + 1] == self.design
                found = found or inside
                index = tokens.index(";", index) + 1
                continue
            if token == "endmodule":
                inside = False
                index += 1
                continue
            end = tokens.index(";", index)
            if not inside:
                index = end + 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position = index + 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                for name in tokens[position:end]:
                    if name == ",":
                        continue
                    if span:
                        self.vectors[name] = span
                    if token == "input":
                        self.inputs.update(self.bits(name))
                    elif token == "output":
                        self.outputs.update(self.bits(name))
            elif token == "assign":
                left, position = self.expression(tokens, index + 1)
                if tokens[position] != "=":
                    raise ChainError(f"{self.path}: cannot read an assign near {left[:1]}")
                right, position = self.expression(tokens, position + 1)
                if len(left) != len(right):
                    raise ChainError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.assign_count += 1
                    self.add_instance(f"assign {self.assign_count}", "assign", {"A": source, "Y": target})
            else:
                cell, name = token, plain(tokens[index + 1])
                if tokens[index + 2] != "(":
                    raise ChainError(f"{self.path}: cannot read the statement at {cell} {name}")
                position = index + 3
                pins = {}
                while tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 2] != "(":
                        raise ChainError(f"{self.path}: cannot read pin {pin} of {name}")
                    if tokens[position + 3] == ")":
                        position += 4
                    else:
                        nets, position = self.expression(tokens, position + 3)
                        if tokens[position] != ")":
                            raise ChainError(f"{self.path}: cannot read pin {pin} of {name}")
                        position += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for bit, net in enumerate(nets):
                                pins[f"{pin}[{bit}]"] = net
                    if tokens[position] == ",":
                        position += 1
                if tokens[position] != ")" or position + 1 != end:
                    raise ChainError(f"{self.path}: cannot read the connections of {name}")
                if name in self.instances:
                    raise ChainError(f"{self.path}: instance {name} is declared twice")
                self.add_instance(name, cell, pins)
            index = end + 1
        if not found:
            raise ChainError(f"{self.path}: no module {self.design}")

    def add_instance(self, name, cell, pins):
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            self.pins_of.setdefault(net, []).append((name, pin))

    def connect_directions(self, directions):
        """Driver of every net, from the cells' pin directions."""
        directions = dict(directions, assign={"A": "INPUT", "Y": "OUTPUT"})
        unknown = sorted({cell for cell, _ in self.instances.values() if cell not in directions})
        if unknown:
            raise ChainError(f"{self.path}: no LEF gives the pins of {', '.join(unknown[:5])}")
        self.directions = directions
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ChainError(f"{self.path}: {name} ({cell}) has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver or net in self.inputs:
                        raise ChainError(f"{self.path}: net {net} has more than one driver")
                    self.driver[net] = (name, pin)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            raise ChainError(f"{self.path}: {name} has nothing on its {pin} pin")
        return net

    def trace(self, net, clock=False):
        """Source behind a net through buffers and inverters (and clock gates for a clock).

        Returns the source, ('port', name), ('pin', instance, pin) or ('constant', value), and the
        number of inversions on the way."""
        inversions = 0
        while True:
            if net in self.inputs:
                return ("port", net), inversions
            if net.startswith("1'b"):
                return ("constant", net), inversions
            if net not in self.driver:
                raise ChainError(f"{self.path}: net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cell(name)
            for pattern, input_pin, inverts in PASS_CELLS:
                if pattern.match(cell):
                    break
            else:
                if clock and CLOCK_GATE.match(cell):
                    input_pin, inverts = "CLK", False
                else:
                    return ("pin", name, pin), inversions
            inversions += inverts
            net = self.net(name, input_pin)


def describe(source):
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return source[1]


# Placement of the chain elements
def read_def_components(path):
    units = None
    components = {}
    with open(path) as lines:
        statement = ""
        inside = False
        for line in lines:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
            statement = ""
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            components[plain(match.group(1))] = (match.group(2), place.groups()[1:3] if place else None)
    if units is None or not components:
        raise ChainError(f"{path}: no units or no components")
    return units, components


# Chains
def read_flow_chains(path):
    try:
        definition = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ChainError(f"{path}: {error}")
    design = definition.get("design") if isinstance(definition, dict) else None
    if design not in ("dtf_tile", "dtf_top"):
        raise ChainError(f"{path}: not a chain definition of dtf_tile or dtf_top")
    chains = definition.get("chains")
    if not isinstance(chains, list) or not chains:
        raise ChainError(f"{path}: no chains")
    for number, chain in enumerate(chains):
        for key, kind in (("scan_in", str), ("scan_out", str), ("length", int), ("inverting", bool),
                          ("elements", list)):
            if not isinstance(chain.get(key), kind):
                raise ChainError(f"{path}: chain entry {number} has no {kind.__name__} {key}")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            raise ChainError(f"{path}: chain entry {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        for position, element in enumerate(chain["elements"], start=1):
            if not isinstance(element, dict) or not {"instance", "cell"} <= element.keys():
                raise ChainError(f"{path}: chain {number} element {position} has no instance or cell")
    return design, chains


def element_kind(cell):
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    return None


def clock_of(netlist, name):
    source, inversions = netlist.trace(netlist.net(name, "CLK"), clock=True)
    if source[0] != "port":
        raise ChainError(f"{name}: its clock comes from {describe(source)}, not a clock port")
    return source[1] + (" inverted" if inversions % 2 else "")


def scan_enable_of(netlist, source):
    """Scan enable source, with the inputs of a gate that qualifies it."""
    if source[0] != "pin":
        return describe(source)
    name = source[1]
    cell = netlist.cell(name)
    inputs = []
    for pin, net in sorted(netlist.instances[name][1].items()):
        if netlist.directions[cell].get(pin) == "INPUT":
            behind, inversions = netlist.trace(net)
            inputs.append(("not " if inversions % 2 else "") + describe(behind))
    return f"{cell.split('_')[0]}({', '.join(inputs)}) at {name}"


def follow_to(netlist, net, expected, what):
    """Traces a scan path back to the pin or port that must drive it."""
    source, inversions = netlist.trace(net)
    gate = None
    if source[0] == "pin" and AND_GATE.match(netlist.cell(source[1])):
        gate = source[1]
        behind = {pin: netlist.trace(netlist.net(gate, pin)) for pin in ("A", "B")}
        data = [pin for pin, (found, _) in behind.items() if found == expected]
        if len(data) != 1:
            raise ChainError(f"{what}: gate {gate} takes neither input from {describe(expected)}")
        other = "B" if data[0] == "A" else "A"
        source, more = behind[data[0]]
        inversions += more
        gate = (gate, behind[other][0])
    if source != expected:
        raise ChainError(f"{what} is driven from {describe(source)}, expected {describe(expected)}")
    return inversions, gate


def trace_chain(netlist, units, components, chain, number):
    """One chain of the flow's definition, followed through the final netlist."""
    ordered = [dict(element) for element in chain["elements"]]
    if chain.get("lockup"):
        ordered.append({"instance": chain["lockup"], "cell": "DLLx1_ASAP7_75t_R", "lockup": True})

    source = ("port", chain["scan_in"])
    inversions = 0
    path_inverters = 0
    flops = 0
    elements = []
    latches = []
    enables = {}
    segments = []
    for position, element in enumerate(ordered, start=1):
        name = plain(element["instance"])
        if name not in netlist.instances:
            raise ChainError(f"chain {number} element {position}: {name} is not in {netlist.path}")
        cell = netlist.cell(name)
        kind = element_kind(cell)
        if kind is None or kind != element_kind(element["cell"]):
            raise ChainError(f"chain {number} element {position}: {name} is a {cell}, listed as {element['cell']}")
        placed = components.get(name)
        if placed is None or placed[0] != cell or placed[1] is None:
            raise ChainError(f"chain {number} element {position}: {name} is not placed as {cell} in the DEF")

        data_pin = "SI" if kind == "flop" else "D"
        what = f"chain {number} element {position} ({name}) {data_pin}"
        path_inversions, gate = follow_to(netlist, netlist.net(name, data_pin), source, what)
        if gate:
            raise ChainError(f"{what}: passes gate {gate[0]} inside the chain")
        # Repair puts inverter pairs on some scan paths. An odd count would flip every later flop's
        # state against the flow's definition.
        if path_inversions % 2:
            raise ChainError(f"{what}: {path_inversions} inverters on the path from {describe(source)}")
        inversions += path_inversions
        path_inverters += path_inversions

        clock = clock_of(netlist, name)
        if not segments or segments[-1]["clock"] != clock:
            segments.append({"clock": clock, "first": position, "last": position})
        segments[-1]["last"] = position

        if kind == "flop":
            flops += 1
            inversions += 1
            enable, _ = netlist.trace(netlist.net(name, "SE"))
            enables.setdefault(enable, []).append(name)
            source = ("pin", name, "QN")
        else:
            source = ("pin", name, "Q")
            x, y = (int(value) / units for value in placed[1])
            latches.append({"instance": name, "cell": cell, "position": position, "clock": clock,
                            "transparent": "while the clock is low", "location_um": [x, y]})
        if not element.get("lockup"):
            elements.append({"instance": name, "cell": cell, "inversions_from_scan_in": inversions})

    what = f"chain {number} {chain['scan_out']}"
    path_inversions, gate = follow_to(netlist, chain["scan_out"], source, what)
    inversions += path_inversions
    path_inverters += path_inversions

    if len(enables) != 1:
        raise ChainError(f"chain {number}: its flops take scan enable from {len(enables)} sources")
    enable_source = next(iter(enables))
    enable = scan_enable_of(netlist, enable_source)
    if gate and gate[1] != enable_source:
        raise ChainError(f"chain {number}: gate {gate[0]} on {chain['scan_out']} is not on the scan enable")

    # Lockup latches: what each one sits between
    for latch in latches:
        before = [element for element in ordered[:latch["position"] - 1] if element_kind(element["cell"]) == "flop"]
        after = [element for element in ordered[latch["position"]:] if element_kind(element["cell"]) == "flop"]
        latch["after"] = plain(before[-1]["instance"]) if before else chain["scan_in"]
        if after:
            latch["before"] = plain(after[0]["instance"])
            latch["reason"] = f"from {clock_of(netlist, plain(before[-1]['instance']))} " \
                              f"to {clock_of(netlist, plain(after[0]['instance']))}"
        else:
            latch["before"] = chain["scan_out"]
            latch["reason"] = "end of the chain"

    if flops != chain["length"]:
        raise ChainError(f"chain {number}: {flops} flops in the netlist, the flow listed {chain['length']}")
    inverting = bool(inversions % 2)
    if inverting != chain["inverting"]:
        raise ChainError(f"chain {number}: the netlist gives inverting={inverting}, the flow listed "
                         f"{chain['inverting']}")
    # The shift vectors take every flop as one inversion and nothing else on the path.
    if inverting != bool(flops % 2):
        raise ChainError(f"chain {number}: {inversions} inversions over {flops} flops, the shift vectors assume "
                         f"inverting={bool(flops % 2)}")

    result = {
        "scan_in": chain["scan_in"],
        "scan_out": chain["scan_out"],
        "scan_enable": enable,
        "clocks": segments,
        "length": flops,
        "lockup_latch_count": len(latches),
        "path_inverters": path_inverters,
        "inverting": inverting,
        "polarity": f"{chain['scan_out']} gives {'the complement of ' if inverting else ''}the bit shifted into "
                    f"{chain['scan_in']} {flops} cycles before",
    }
    if gate:
        result["scan_out_gate"] = f"{netlist.cell(gate[0])} {gate[0]}, on the scan enable"
    if chain.get("lockup"):
        result["lockup"] = plain(chain["lockup"])
    result["lockup_latches"] = latches
    result["elements"] = elements
    return result, enable_source


def tile_connections(netlist, tile_definition, enable_source):
    """How the tiles' chains reach the top's ports."""
    tiles = sorted((name for name, (cell, _) in netlist.instances.items() if cell == "dtf_tile"),
                   key=lambda name: int(re.fullmatch(r"u_tile(\d+)", name).group(1))
                   if re.fullmatch(r"u_tile(\d+)", name) else -1)
    if not tiles or any(not re.fullmatch(r"u_tile\d+", name) for name in tiles):
        raise ChainError(f"{netlist.path}: tile instances {tiles[:3]} are not named u_tile<k>")
    connections = []
    for name in tiles:
        tile = int(name[len("u_tile"):])
        clock_source, clock_inversions = netlist.trace(netlist.net(name, "clk"), clock=True)
        enable, _ = netlist.trace(netlist.net(name, "scan_en"))
        if enable != enable_source:
            raise ChainError(f"{name}: scan_en comes from {describe(enable)}, the top's chains from "
                             f"{describe(enable_source)}")
        for local in tile_definition["chains"]:
            bit = int(re.fullmatch(r"scan_in\[(\d+)\]", local["scan_in"]).group(1))
            port = 4 * tile + TILE_CHAINS + bit
            what = f"{name} scan_in[{bit}]"
            in_inversions, gate = follow_to(netlist, netlist.net(name, f"scan_in[{bit}]"),
                                               ("port", f"scan_in[{port}]"), what)
            if gate and gate[1] != enable_source:
                raise ChainError(f"{what}: gate {gate[0]} is not on the scan enable")
            in_gate = gate
            what = f"scan_out[{port}]"
            out_inversions, gate = follow_to(netlist, f"scan_out[{port}]", ("pin", name, f"scan_out[{bit}]"), what)
            if gate and gate[1] != enable_source:
                raise ChainError(f"{what}: gate {gate[0]} is not on the scan enable")
            inverting = local["inverting"] ^ bool((in_inversions + out_inversions) % 2)
            if inverting != local["inverting"]:
                raise ChainError(f"{name} chain {bit}: the top inverts it, the shift vectors assume it does not")
            connections.append({
                "scan_in": f"scan_in[{port}]",
                "scan_out": f"scan_out[{port}]",
                "tile": name,
                "tile_scan_in": local["scan_in"],
                "tile_scan_out": local["scan_out"],
                "tile_clock": describe(clock_source) + (" inverted" if clock_inversions % 2 else ""),
                "length": local["length"],
                "lockup_latch_count": local["lockup_latch_count"],
                "inverting": inverting,
                "scan_in_gate": f"{netlist.cell(in_gate[0])} {in_gate[0]}, on the scan enable" if in_gate else None,
                "scan_out_gate": f"{netlist.cell(gate[0])} {gate[0]}, on the scan enable" if gate else None,
            })
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain definition that the flow wrote at placement")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the pins of the cells and blocks")
    parser.add_argument("--tile", help="hand-off chain definition of dtf_tile, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design, flow_chains = read_flow_chains(args.chains)
        netlist = Netlist(args.netlist, design)
        netlist.connect_directions(read_lef_directions(args.lef))
        units, components = read_def_components(args.def_file)

        chains = []
        enable_sources = set()
        for number, chain in enumerate(flow_chains):
            result, enable_source = trace_chain(netlist, units, components, chain, number)
            chains.append(result)
            enable_sources.add(enable_source)
        if len(enable_sources) != 1:
            raise ChainError(f"{design}: the chains take scan enable from {len(enable_sources)} sources")

        # Full scan: every scan flop of the netlist sits in exactly one chain
        chained = [element["instance"] for chain in chains for element in chain["elements"]
                   if FLOP.match(element["cell"])]
        scan_flops = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
        if len(set(chained)) != len(chained):
            raise ChainError(f"{design}: a flop sits in more than one chain")
        left_out = sorted(set(scan_flops) - set(chained))
        if left_out:
            raise ChainError(f"{design}: {len(left_out)} scan flops are in no chain, such as {left_out[0]}")

        inputs = [args.chains, args.netlist, args.def_file]
        definition = {"generated": None, "design": design, "scan_enable": chains[0]["scan_enable"], "chains": chains}
        if design == "dtf_top":
            if not args.tile:
                raise ChainError("the top needs the tile's chain definition (--tile)")
            try:
                tile_definition = json.loads(Path(args.tile).read_text())
            except (OSError, json.JSONDecodeError) as error:
                raise ChainError(f"{args.tile}: {error}")
            if tile_definition.get("design") != "dtf_tile" or len(tile_definition.get("chains", [])) != TILE_CHAINS:
                raise ChainError(f"{args.tile}: not the four chains of dtf_tile")
            definition["tile_chains"] = tile_connections(netlist, tile_definition, next(iter(enable_sources)))
            inputs.append(args.tile)
        definition["generated"] = f"by scripts/chain_defs.py from {', '.join(inputs)}; do not edit"
    except (ChainError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"chain_defs: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(definition, indent=1) + "\n")
    for chain in chains:
        print(f"chain_defs: {design} {chain['scan_in']} to {chain['scan_out']}: {chain['length']} flops, "
              f"{chain['lockup_latch_count']} lockup latches, inverting={chain['inverting']}, "
              f"clocks {' '.join(segment['clock'] for segment in chain['clocks'])}, scan enable {chain['scan_enable']}")
    for connection in definition.get("tile_chains", []):
        print(f"chain_defs: {design} {connection['scan_in']} to {connection['scan_out']}: {connection['tile']} "
              f"{connection['tile_scan_in']}, {connection['length']} flops, inverting={connection['inverting']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
