"""Merges hardened blocks' GDS into a top GDS whose block cells are empty."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--block", action="append", required=True, help="NAME=GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    for entry in args.block:
        name, path = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"merge_gds: {args.top} has no cell {name}")
        if not cell.is_empty():
            sys.exit(f"merge_gds: {name} in {args.top} is not empty")
        # A cell of the same name is replaced on read, so the empty block cell takes the block's
        # layout and the standard cells that both hold are not doubled.
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, options)
        if layout.cell(name).is_empty():
            sys.exit(f"merge_gds: {path} brings no layout for {name}")
    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
