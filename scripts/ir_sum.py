#!/usr/bin/env python3
"""Static IR drop of the tile and the top added per rail, at 1.25 times the workload's power."""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")

# The grid is a linear resistive network between fixed supply points and the cells are fixed current
# sinks, so every drop grows in proportion to the power and 1.25 times the power gives 1.25 times the drop.
POWER_SCALE = 1.25
LIMIT_PCT = 3.0


def read_report(path):
    with open(path) as file:
        return json.load(file)


def grade(path, report):
    """Speed grade and clk period of a sign-off report, from its design name and its timing figures."""
    name, top = report.get("name"), report.get("top")
    match = re.fullmatch(rf"{re.escape(top)}(?:_(\d+|lp))?(?:_[a-z]\w*)?", name or "") if top else None
    if not match:
        raise ValueError(f"{path}: design name {name} is not {top}, {top}_GRADE, {top}_lp or one with a revision")
    period = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(period, (int, float)):
        raise ValueError(f"{path}: no clk period among the figures")
    return name, match.group(1) or "released", float(period)


def rail_drops(path, report):
    """Drop of each rail in percent, from the ir check of a sign-off report."""
    check = report["checks"].get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run ({None if check is None else check.get('status')})")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: {item['name']} not understood: {item['text']}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return report.get("verdict", "unknown"), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    arguments = parser.parse_args()

    try:
        reports = {"tile": read_report(arguments.tile), "top": read_report(arguments.top)}
        grades = {"tile": grade(arguments.tile, reports["tile"]), "top": grade(arguments.top, reports["top"])}
        levels = {"tile": rail_drops(arguments.tile, reports["tile"]), "top": rail_drops(arguments.top, reports["top"])}
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"ir_sum         FAIL  {error}")
        print("ir_sum: 1 checks failed")
        return 1

    for name, path in (("tile", arguments.tile), ("top", arguments.top)):
        print(f"{'source':<14} info  {name}: {path}, verdict {levels[name][0]}")

    # The drops of two grades don't add, because each grade's power and grid are its own
    failures = 0
    tile_name, tile_grade, tile_period = grades["tile"]
    top_name, top_grade, top_period = grades["top"]
    same = tile_grade == top_grade and tile_period == top_period
    failures += not same
    print(f"{'grade':<14} {'pass' if same else 'FAIL'}  tile {tile_name} ({tile_grade} grade, clk {tile_period:g} ns), "
          f"top {top_name} ({top_grade} grade, clk {top_period:g} ns)"
          f"{'' if same else ': the reports are of different grades'}")

    # Both maxima are added although they need not lie under the same cell, which errs on the safe side
    for rail in RAILS:
        tile = levels["tile"][1][rail]
        top = levels["top"][1][rail]
        scaled = POWER_SCALE * (tile + top)
        passed = scaled <= LIMIT_PCT
        failures += not passed
        print(f"{'drop_' + rail:<14} {'pass' if passed else 'FAIL'}  tile {tile:.3f}% + top {top:.3f}% = "
              f"{tile + top:.3f}% at the workload's power, {scaled:.3f}% at {POWER_SCALE} times (at most {LIMIT_PCT}%)")

    if failures:
        print(f"ir_sum: {failures} checks failed")
        return 1
    print("ir_sum: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
