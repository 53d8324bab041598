#!/usr/bin/env python3
# =============================================================================
# gds_merge.py    Final GDS from the DEF and the cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def read_design(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The .lyt names its LEF relative to the DEF's folder, which would lose
    # every via when the DEF lies elsewhere; the full paths replace it.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        raise SystemExit(f"gds_merge: {arguments.def_file} has no cell {arguments.top}")
    return layout


def merge_cells(layout, files):
    # Cells that the DEF places are empty shells until a layout of the same
    # name is read into the same database.
    for path in files:
        layout.read(path)


def top_only(layout, top_name):
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    return result, top


def empty_cells(layout, top):
    found = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            found.append(cell.name)
    return sorted(found)


def main():
    arguments = parse_arguments()
    layout = read_design(arguments)
    merge_cells(layout, arguments.gds)
    result, top = top_only(layout, arguments.top)

    empty = empty_cells(result, top)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        state = "allowed" if name not in missing else "MISSING"
        print(f"gds_merge: empty cell {name} ({state})")
    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout: {', '.join(missing)}", file=sys.stderr)
        return 1

    result.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out} ({len(list(top.called_cells()))} cells under {arguments.top})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
