"""Put the routed tile's layout into the top's GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS, with the tile as an empty cell")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.top_cell()
    empty = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()}

    # A block's GDS carries the kit cells again. They are the same layouts as the top's, so the
    # block's copies replace them, and the block's own empty cell is filled in the same way.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.block:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if name not in empty:
            print(f"merge: {name} from {path} is not an empty cell of {top.name}", file=sys.stderr)
            return 1
        layout.read(path, options)
        print(f"merge: {name} from {path}")

    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        print(f"merge: more than one top cell: {names}", file=sys.stderr)
        return 1
    left = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    print(f"merge: cells still without a layout: {' '.join(left) or 'none'}")

    # The output may carry a temporary suffix, so the format is named
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"merge: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
