#!/usr/bin/env python3
"""TAP instruction table for hand-off, from the TAP's RTL and checked against Engine interface (TAP)."""

import argparse
import re
import sys
from pathlib import Path


class TableError(Exception):
    pass


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise TableError(f"cannot find {what}")
    return match


def width(text, signal, where):
    match = find(r"logic\s*\[(\d+):0\]\s*" + signal + r"\s*;", text, f"the width of {signal} in {where}")
    return int(match.group(1)) + 1


def number(literal):
    size, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    return int(size), int(value[1:].replace("_", ""), base)


# RTL
def read_rtl(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    ir_length = width(text, "instruction", path)
    if width(text, "ir_shift", path) != ir_length:
        raise TableError(f"{path}: ir_shift and instruction differ in width")

    codes = {}
    constants = {}
    for name, literal in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*(\d+'[bhdBHD][0-9a-fA-F_]+)\s*;",
                                    text):
        bits, value = number(literal)
        constants[name] = (bits, value)
        if bits == ir_length:
            if value in codes.values():
                raise TableError(f"{path}: code {value:0{ir_length}b} is given twice")
            codes[name] = value
    if not codes:
        raise TableError(f"{path}: no instruction codes of {ir_length} bits")

    # Data registers: the long one for the instructions in long_dr, the 1-bit one for every other
    long_names = find(r"assign\s+long_dr\s*=([^;]*);", text, f"long_dr in {path}").group(1)
    long_dr = set(re.findall(r"instruction\s*==\s*(\w+)", long_names))
    long_length = width(text, "dr_shift", path)
    capture = find(r"dr_shift\s*<=\s*\(\s*instruction\s*==\s*(\w+)\s*\)\s*\?\s*(\w+)\s*:\s*(\w+)\s*;", text,
                   f"the Capture-DR of dr_shift in {path}")
    long_capture = {name: capture.group(3) for name in long_dr}
    long_capture[capture.group(1)] = capture.group(2)
    bit_block = find(r"case\s*\(instruction\)(.*?)endcase", text, f"the Capture-DR of dr_bit in {path}", re.S).group(1)
    bit_capture = dict(re.findall(r"(\w+)\s*:\s*dr_bit\s*<=\s*([^;]+);", bit_block))
    if "default" not in bit_capture:
        raise TableError(f"{path}: the Capture-DR of dr_bit has no default")

    # Update-DR actions
    updates = {}
    for match in re.finditer(r"UPDATE_DR\s*\)?\s*(?:&&|&)\s*\(?\s*instruction\s*==\s*(\w+)", text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        line = text[line_start:text.find("\n", match.end())]
        assigned = re.match(r"\s*assign\s+(\w+)", line)
        if assigned:
            updates[match.group(1)] = f"raises {assigned.group(1)} when 1"
        else:
            after = find(r"(\w+)\s*<=\s*dr_bit", text[match.end():match.end() + 200], f"the update of {match.group(1)}")
            updates[match.group(1)] = f"writes {after.group(1)}"

    reset = find(r"TEST_LOGIC_RESET\s*:\s*instruction\s*<=\s*(\w+)\s*;", text, f"the reset instruction in {path}")
    capture_ir = find(r"CAPTURE_IR\s*:\s*ir_shift\s*<=\s*(\d+'[bB][01]+)\s*;", text, f"Capture-IR in {path}")

    bit_capture = {name: "0" if value.strip() == "1'b0" else value.strip() for name, value in bit_capture.items()}
    instructions = []
    for name, code in codes.items():
        if name in long_dr:
            source = long_capture[name]
            captured = f"0x{constants[source][1]:08X}" if source in constants else source
            register, length = name, long_length
        else:
            captured = bit_capture.get(name, bit_capture["default"])
            register, length = (name, 1) if name in bit_capture else ("BYPASS", 1)
        instructions.append({"code": code, "name": name, "register": register, "length": length,
                             "captures": captured, "update": updates.get(name, "--")})
    return {
        "ir_length": ir_length,
        "capture_ir": number(capture_ir.group(1))[1],
        "reset": reset.group(1),
        "instructions": instructions,
        "bypass_captures": bit_capture["default"],
    }


# Engine interface, TAP section
def read_doc(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index in range(len(lines) - 1)
                     if lines[index].strip() == "TAP" and re.fullmatch(r"-{3,}", lines[index + 1].strip()))
    except StopIteration:
        raise TableError(f"{path}: no TAP section")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"-{3,}", lines[index + 1].strip())), len(lines))
    section = lines[start + 2:end]
    text = " ".join(section)

    rules = [index for index, line in enumerate(section) if re.fullmatch(r"=+(\s+=+)+", line.strip())]
    if len(rules) < 3:
        raise TableError(f"{path}: the TAP section has no instruction table")
    spans = [match.span() for match in re.finditer(r"=+", section[rules[0]])]
    header = [section[rules[0] + 1][begin:end].strip().lower() for begin, end in spans[:-1]] + \
             [section[rules[0] + 1][spans[-1][0]:].strip().lower()]
    if header != ["code", "instruction", "dr", "action"]:
        raise TableError(f"{path}: the TAP table has columns {header}")

    rows = []
    for line in section[rules[1] + 1:rules[2]]:
        cells = [line[begin:end].strip() for begin, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
        if not line.strip():
            continue
        if not cells[0] and rows:
            rows[-1]["action"] += " " + cells[3]
            continue
        if not re.fullmatch(r"[01]+|others", cells[0]) or not re.fullmatch(r"\d+", cells[2]):
            raise TableError(f"{path}: cannot read the TAP table row {line.strip()!r}")
        rows.append({"code": cells[0], "name": cells[1], "length": int(cells[2]), "action": cells[3]})
    for row in rows:
        row["action"] = row["action"].replace("``", "")

    ir_length = find(r"(\d+)-bit instruction register", text, f"the instruction register length in {path}")
    capture_ir = find(r"Capture-IR loads\s+``([01]+)``", text, f"the Capture-IR value in {path}")
    return {"ir_length": int(ir_length.group(1)), "capture_ir": capture_ir.group(1), "rows": rows,
            "no_boundary": "no boundary register" in text}


def documented_value(action, revision):
    """The value that an action reads in the given revision; one of 1.0 is marked '1.0 reads'."""
    earlier = re.search(r"1\.0 reads (0x[0-9A-Fa-f]{8})", action)
    if revision == "1.0" and earlier:
        return earlier.group(1).lower()
    current = re.search(r"0x[0-9A-Fa-f]{8}", action.replace(earlier.group(0), "") if earlier else action)
    return current.group(0).lower() if current else None


def compare(rtl, doc, doc_path, revision):
    problems = []
    ir_length = rtl["ir_length"]
    if doc["ir_length"] != ir_length:
        problems.append(f"the document gives a {doc['ir_length']}-bit instruction register, the RTL {ir_length}")
    if len(doc["capture_ir"]) != ir_length or int(doc["capture_ir"], 2) != rtl["capture_ir"]:
        problems.append(f"Capture-IR loads {doc['capture_ir']} in the document, "
                        f"{rtl['capture_ir']:0{ir_length}b} in the RTL")

    named = {instruction["code"]: instruction for instruction in rtl["instructions"]}
    documented = {}
    others = None
    for row in doc["rows"]:
        if row["code"] == "others":
            others = row
            continue
        if len(row["code"]) != ir_length:
            problems.append(f"code {row['code']} ({row['name']}) in the document is not {ir_length} bits")
            continue
        code = int(row["code"], 2)
        if code in documented:
            problems.append(f"code {row['code']} is listed twice in the document")
        documented[code] = row

    # Codes that the RTL decodes by name
    for code, instruction in named.items():
        row = documented.get(code)
        text = f"{code:0{ir_length}b} ({instruction['name']})"
        if row is None:
            problems.append(f"code {text} of the RTL is not in the document")
            continue
        if row["name"] != instruction["name"]:
            problems.append(f"code {code:0{ir_length}b} is {instruction['name']} in the RTL, {row['name']} in the document")
        if row["length"] != instruction["length"]:
            problems.append(f"code {text} has a {instruction['length']}-bit data register in the RTL, "
                            f"{row['length']} in the document")
        if instruction["name"] == rtl["reset"] and "Test-Logic-Reset" not in row["action"]:
            problems.append(f"the RTL selects {rtl['reset']} in Test-Logic-Reset, the document does not say so")
        value = instruction["captures"]
        if value.startswith("0x") and f"0x{int(value, 16):08x}" != documented_value(row["action"], revision):
            problems.append(f"{instruction['name']} reads {value} in the RTL, the document says {row['action']!r} "
                            f"for revision {revision}")

    # Every other code gets the 1-bit bypass register, so the document may list it only as BYPASS.
    for code, row in documented.items():
        if code in named:
            continue
        if row["length"] != 1 or not (row["name"] == "BYPASS" or "selects BYPASS" in row["action"]):
            problems.append(f"code {code:0{ir_length}b} ({row['name']}) of the document is not decoded by the RTL, "
                            f"which gives it BYPASS")
    if others is None or others["name"] != "BYPASS" or others["length"] != 1:
        problems.append("the document does not give every other code BYPASS")

    if problems:
        raise TableError(f"{doc_path} and the RTL disagree: " + "; ".join(problems))
    return documented, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the TAP's RTL")
    parser.add_argument("--doc", required=True, help="Engine interface")
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", choices=["1.0", "1.1"], default="1.1", help="revision of the RTL")
    args = parser.parse_args()

    try:
        rtl = read_rtl(args.rtl)
        doc = read_doc(args.doc)
        documented, others = compare(rtl, doc, args.doc, args.revision)
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"tap_table: {error}", file=sys.stderr)
        return 1

    ir_length = rtl["ir_length"]
    named = {instruction["code"]: instruction for instruction in rtl["instructions"]}
    rows = []
    for code in sorted(set(named) | set(documented)):
        instruction = named.get(code)
        row = documented.get(code)
        if instruction:
            rows.append([f"{code:0{ir_length}b}", instruction["name"], instruction["register"],
                         str(instruction["length"]), instruction["captures"], instruction["update"], row["action"]])
        else:
            rows.append([f"{code:0{ir_length}b}", row["name"], "BYPASS", "1", rtl["bypass_captures"], "--",
                         row["action"]])
    rows.append(["others", "BYPASS", "BYPASS", "1", rtl["bypass_captures"], "--", others["action"]])

    header = ["opcode", "instruction", "data register", "length", "Capture-DR", "Update-DR", "action"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = [f"# Generated by scripts/tap_table.py from {args.rtl} and {args.doc} (TAP); do not edit",
             f"# dtf_top TAP: IEEE 1149.1, {ir_length}-bit instruction register, Capture-IR loads "
             f"{rtl['capture_ir']:0{ir_length}b}, {rtl['reset']} selected in Test-Logic-Reset"
             + (", no boundary register" if doc["no_boundary"] else ""),
             ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, widths)) + "  " + row[-1])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"tap_table: {len(named)} instructions decoded by the RTL and {len(rows) - len(named) - 1} more that select "
          f"BYPASS agree with the document")
    return 0


if __name__ == "__main__":
    sys.exit(main())
