#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="merged layouts of hardened blocks, each named by its top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, so the
    # full paths replace it; without the technology LEF the vias are lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    blocks = {}
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        blocks[block.top_cell().name] = path

    # CELL LAYOUTS
    # Each cell of a LEF macro drops the abstract that the DEF reader drew
    # and takes the cell's own layout; vias and the top stay as read.
    macros = lef_macros(args.lef)
    allowed = re.compile(args.allow_empty)
    merged = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if cell.name in blocks:
            continue
        if source is None:
            (empty if allowed.search(cell.name) else missing).append(cell.name)
            continue
        cell.copy_tree(source)
        merged += 1

    # BLOCK LAYOUTS
    # Each block's layout is read into the merged one as a whole. Its cells
    # that the merged layout already holds (kit cells, and vias, whose names
    # give their shapes) are kept as they are; the block's own cell, emptied
    # above, is taken from its layout.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            print(f"error: the layout has no instance of the block {name}", file=sys.stderr)
            return 1
        cell.ghost_cell = True
        layout.read(path, options)
        if layout.cell(name).is_empty():
            print(f"error: {path} left the block {name} empty", file=sys.stderr)
            return 1
        merged += 1

    if missing:
        print(f"error: no layout for {len(missing)} cells: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {merged} cells merged, left empty: {' '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
