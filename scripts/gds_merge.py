#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts as instances (KLayout)."""
import argparse
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells are left empty here and filled from the kit's GDS below.
    config.macro_resolution_mode = 2
    if args.map:
        config.map_file = args.map
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_cells(layout, gds_files, top_name):
    for path in gds_files:
        layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: no top cell {top_name}")
    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()
    missing = [layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout, first {sorted(missing)[:10]}")
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--map", help="layer map of the kit's LEF and DEF layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = merge_cells(layout, args.gds, args.top)
    layout.write(args.output)
    print(f"gds_merge: {args.output}, {sum(1 for _ in top.each_inst())} instances, "
          f"{len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
