#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, by KLayout.

usage: stream_gds.py --tech LYT --lef FILE... --cells GDS... --def DEF --out GDS
                     [--blocks GDS...] [--empty PATTERN...]
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="GDS files of hardened blocks, whose top cells replace the blocks' cells")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="patterns of macros that have no layout and stay empty cells")
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read without it loses its vias with a warning only, so every LEF is
    # given by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells come from the kit's GDS through their FOREIGN names, so the
    # stream holds them as instances of the kit's own layouts.
    cell_layouts = []
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A hardened block's cell holds only its LEF abstract so far. Its own
    # GDS is read on top, and its cells replace those of the same name,
    # which for the kit's cells are the same layouts.
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if layout.cell(name) is None:
            sys.exit(f"stream_gds: {path}: the layout has no cell {name}")
        layout.cell(name).clear()
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, merge)
        top = layout.cell(top.name)

    # Macros that the kit gives no layout stay empty, as black boxes, and
    # keep none of their LEF's shapes.
    for index in top.called_cells():
        cell = layout.cell(index)
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.empty):
            cell.clear()

    # No other cell may stand without a layout, and the routing must have
    # its vias.
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
                    and not any(fnmatch.fnmatchcase(layout.cell(index).name, pattern) for pattern in args.empty)})
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    vias = 0
    for name in ("V1", "V2", "V3", "V4"):
        index = layout.find_layer(technology_layer(technology, name))
        if index is not None:
            vias += top.begin_shapes_rec(index).at_end() is False
    if vias == 0:
        sys.exit("stream_gds: the layout has no vias")

    # No timestamps, so that a rebuild of the same layout gives the same
    # bytes and the release manifests can compare GDS by checksum.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}: top cell {top.name}, {len(list(top.each_inst()))} instances")


def technology_layer(technology, name):
    numbers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}
    return db.LayerInfo(*numbers[name])


if __name__ == "__main__":
    main()
