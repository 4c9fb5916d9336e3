#!/usr/bin/env python3
"""Shift vectors for the gate-level scan shift simulation, from the flow's chain definitions."""

import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^SDFH(x\d+)?_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLL(x\d+)?_ASAP7_75t_(R|L|SL)$")
WALK = 64
TAIL = 64
TILE_CHAINS = 4


def port_index(name, port):
    match = re.fullmatch(port + r"\[(\d+)\]", name)
    if not match:
        raise ValueError(f"{name!r} is not a bit of {port}")
    return int(match.group(1))


def read_chains(path):
    """Chains of one definition file, each checked against itself."""
    design = json.loads(Path(path).read_text())
    chains = []
    for entry in design["chains"]:
        scan_in = port_index(entry["scan_in"], "scan_in")
        scan_out = port_index(entry["scan_out"], "scan_out")
        flops = 0
        latches = 1 if entry.get("lockup") else 0
        for position, element in enumerate(entry["elements"], start=1):
            cell = element["cell"]
            if FLOP.match(cell):
                flops += 1
            elif LATCH.match(cell):
                latches += 1
            else:
                raise ValueError(f"{path}: chain {scan_in} element {position} is a {cell}, "
                                 "neither a rising-edge scan flop nor a negative-level latch")
            if element["inversions_from_scan_in"] != flops:
                raise ValueError(f"{path}: chain {scan_in} element {position} ({element['instance']}) "
                                 f"lists {element['inversions_from_scan_in']} inversions, counted {flops}")
        if flops != entry["length"]:
            raise ValueError(f"{path}: chain {scan_in} has {flops} flops, listed length {entry['length']}")
        if bool(flops % 2) != entry["inverting"]:
            raise ValueError(f"{path}: chain {scan_in} with {flops} flops is listed inverting={entry['inverting']}")
        chains.append({"source": Path(path).name, "local": scan_in, "scan_in": scan_in, "scan_out": scan_out,
                       "flops": flops, "inverting": flops % 2, "latches": latches})
    if sorted(chain["scan_in"] for chain in chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chains do not use scan_in[0] to scan_in[{len(chains) - 1}]")
    return design["design"], chains


def prbs31(seed):
    state = seed & 0x7FFFFFFF or 1
    while True:
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        yield bit


def chain_data(chain, number, cycles):
    """Bits shifted into a chain: a 0011 flush over its length, one walking one, then PRBS-31."""
    length = chain["flops"]
    random_bits = prbs31(0x2545F491 ^ (number * 0x9E3779B1))
    data = []
    for step in range(cycles):
        if step < length:
            data.append((step >> 1) & 1)
        elif step < length + WALK:
            data.append(1 if step - length == number % WALK else 0)
        else:
            data.append(next(random_bits))
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="chain definitions of dtf_tile")
    parser.add_argument("--top", help="chain definitions of dtf_top; the tiles' chains are added to its own")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances at the top")
    parser.add_argument("--out", required=True, help="folder for chains.txt, in.mem and expect.mem")
    args = parser.parse_args()

    try:
        tile_design, tile_chains = read_chains(args.tile)
        if tile_design != "dtf_tile" or len(tile_chains) != TILE_CHAINS:
            raise ValueError(f"{args.tile}: expected four chains of dtf_tile, found {len(tile_chains)} of {tile_design}")
        if args.top:
            top_design, chains = read_chains(args.top)
            if top_design != "dtf_top":
                raise ValueError(f"{args.top}: chains of {top_design}, expected dtf_top")
            # Tile k takes scan_in[4k+4] to scan_in[4k+7] and drives the same bits of scan_out.
            own = len(chains)
            for tile in range(args.tiles):
                for chain in tile_chains:
                    base = own + TILE_CHAINS * tile
                    chains.append(dict(chain, source=f"u_tile{tile}", scan_in=base + chain["scan_in"],
                                       scan_out=base + chain["scan_out"]))
        else:
            chains = tile_chains
    except (KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"scan_patterns: {error}", file=sys.stderr)
        return 1

    # Every chain sees its whole length of flush, the walking one and at least TAIL random bits
    width = len(chains)
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + WALK + TAIL
    inputs = [[0] * width for _ in range(cycles)]
    expected = [["x"] * width for _ in range(cycles)]
    for chain in chains:
        data = chain_data(chain, chain["scan_in"], cycles)
        for cycle in range(cycles):
            inputs[cycle][chain["scan_in"]] = data[cycle]
            if cycle >= chain["flops"]:
                expected[cycle][chain["scan_out"]] = str(data[cycle - chain["flops"]] ^ chain["inverting"])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write(f"width {width} cycles {cycles}\n")
        for chain in sorted(chains, key=lambda chain: chain["scan_in"]):
            table.write(f"chain {chain['scan_in']} in {chain['scan_in']} out {chain['scan_out']} "
                        f"flops {chain['flops']} inverting {chain['inverting']} latches {chain['latches']} "
                        f"from {chain['source']}:{chain['local']}\n")
    with open(out / "in.mem", "w") as memory:
        memory.write("// written by scripts/scan_patterns.py\n")
        for row in inputs:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(out / "expect.mem", "w") as memory:
        memory.write("// written by scripts/scan_patterns.py\n")
        for row in expected:
            memory.write("".join(reversed(row)) + "\n")
    print(f"scan_patterns: {width} chains, {longest} flops in the longest, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
