#!/usr/bin/env python3
"""Outline, pins, macro placement and bumps of a layout against the released layout of its level"""
import argparse
import re
import sys


def sections(path):
    """Die line, pin entries in order and macro placements of a DEF."""
    die = None
    pins = []
    macros = {}
    components = 0
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                die = stripped
            elif re.match(r"^(PINS|COMPONENTS)\s+\d+\s*;", stripped):
                section = stripped.split()[0]
            elif stripped in ("END PINS", "END COMPONENTS"):
                section = None
            elif section == "PINS":
                if stripped.startswith("- ") and entry:
                    pins.append(" ".join(entry))
                    entry = []
                entry.append(stripped)
                if stripped.endswith(";"):
                    pins.append(" ".join(entry))
                    entry = []
            elif section == "COMPONENTS" and stripped.startswith("- "):
                components += 1
                words = stripped.split()
                if len(words) > 2 and (words[2].startswith("fakeram") or words[2].startswith("dtf_tile")):
                    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                    macros[words[1]] = (words[2],) + (place.groups()[1:] if place else ("?", "?", "?"))
    if entry:
        pins.append(" ".join(entry))
    return die, pins, macros, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the grade's final DEF")
    parser.add_argument("--reference", required=True, help="the released grade's final DEF")
    parser.add_argument("--bumps", nargs=2, metavar=("GRADE", "REFERENCE"), help="bump feed point files")
    args = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        print(f"{name:<14} {'pass' if passed else 'FAIL'}  {text}")
        failures += not passed

    try:
        die, pins, macros, components = sections(args.layout)
        reference_die, reference_pins, reference_macros, reference_components = sections(args.reference)
    except OSError as error:
        result("inputs", False, str(error))
        print(f"compare_floorplan: {failures} checks failed")
        return 1

    if die is None or reference_die is None:
        result("outline", False, "no DIEAREA in " + (args.layout if die is None else args.reference))
    else:
        result("outline", die == reference_die, f"{die} against {reference_die}")

    names = [pin.split()[1] for pin in pins]
    reference_names = [pin.split()[1] for pin in reference_pins]
    if not reference_pins:
        result("pins", False, f"no pins read from {args.reference}")
    elif names != reference_names:
        first = next((index for index, (a, b) in enumerate(zip(names, reference_names)) if a != b),
                     min(len(names), len(reference_names)))
        result("pins", False, f"{len(names)} pins against {len(reference_names)}, order differs from pin {first} "
               f"({names[first] if first < len(names) else 'none'} for "
               f"{reference_names[first] if first < len(reference_names) else 'none'})")
    else:
        moved = [name for name, pin, reference in zip(names, pins, reference_pins) if pin != reference]
        result("pins", not moved, f"{len(names)} pins in the same order, {len(moved)} with other shapes or places "
               f"{' '.join(moved[:4])}")

    if not components or not reference_components:
        result("macros", False, f"no components read from {args.layout if not components else args.reference}")
    else:
        missing = sorted(set(reference_macros) - set(macros))
        extra = sorted(set(macros) - set(reference_macros))
        moved = sorted(name for name in set(macros) & set(reference_macros) if macros[name] != reference_macros[name])
        result("macros", not (missing or extra or moved),
               f"{len(macros)} macros against {len(reference_macros)}, {len(missing)} missing, {len(extra)} extra, "
               f"{len(moved)} moved or turned {' '.join((missing + extra + moved)[:4])}")

    if args.bumps:
        try:
            with open(args.bumps[0]) as grade, open(args.bumps[1]) as reference:
                same = grade.read() == reference.read()
            result("bumps", same, f"{args.bumps[0]} {'equals' if same else 'differs from'} {args.bumps[1]}")
        except OSError as error:
            result("bumps", False, str(error))

    if failures:
        print(f"compare_floorplan: {failures} checks failed")
        return 1
    print("compare_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
