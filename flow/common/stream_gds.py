"""Stream a routed DEF to GDS with the cells' own layouts as instances."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so every LEF is given here in full
    # and the technology's own list is replaced. Without that, vias drop out with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: read {args.def_file}, top cell {top.name}, {top.child_instances()} instances")

    # Cells from their own layouts
    # The DEF reader leaves every macro as an empty cell of its name. Reading the layouts into the
    # same layout fills those cells by name, and cells of the libraries that the design does not use
    # are then deleted.
    used = {layout.cell(index).name for index in top.called_cells()}
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.name not in used and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    # Every used cell must have a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1
    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        print(f"stream: more than one top cell: {names}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"stream: wrote {args.out}, {len(list(top.called_cells()))} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
