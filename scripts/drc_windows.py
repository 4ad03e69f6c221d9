#!/usr/bin/env python3
# Which DRC windows each sign-off drc run drew, and how many the runs cover together
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# Routing metals and vias of the kit (M2 to M9, V1 to V8). The shapes of the
# cells reach further past a window's edge, so they are left out.
ROUTING_LAYERS = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)
BOUNDARY_LAYER = 235


def fail(message):
    sys.exit(f"drc_windows: {message}")


def sampled(run):
    # "the deck ran on 203 of the die's 1014 windows" in the run's drc notes
    path = os.path.join(run, "report.json")
    try:
        notes = json.load(open(path))["checks"]["drc"]["notes"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: no drc notes ({error})")
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{path}: no note of the windows drawn")


def extents(path, layers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{path}: {len(top)} top cells")
    top = top[0]
    die = top.dbbox_per_layer(layout.layer(BOUNDARY_LAYER, 0))
    if die.empty():
        fail(f"{path}: no die outline on layer {BOUNDARY_LAYER}")
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    for number in layers:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            lowest_right = min(lowest_right, box.right)
            lowest_top = min(lowest_top, box.top)
            highest_left = max(highest_left, box.left)
            highest_bottom = max(highest_bottom, box.bottom)
    if lowest_right == math.inf:
        fail(f"{path}: no routing shapes")
    return die, (lowest_right, lowest_top, highest_left, highest_bottom)


def macros(def_path, lef_paths):
    # outlines of the placed macros, by cell name, from the DEF and the LEF sizes
    sizes = {}
    for path in lef_paths:
        pattern = r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)"
        for name, width, height in re.findall(pattern, open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = []
    for cell, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((cell, float(x) / units, float(y) / units, width, height))
    if not placed:
        fail(f"{def_path}: no instance of {', '.join(sorted(sizes)) or 'the LEF macros'}")
    return placed


def lies_on(box, placed):
    left, bottom, right, top = box
    for cell, x, y, width, height in placed:
        if x <= left and right <= x + width and y <= bottom and top <= y + height:
            return cell
    return "top level"


def place(low_edge, high_edge, pitch, count, halo):
    # every shape must touch the window grown by the halo
    first = max(0, math.ceil((high_edge - halo) / pitch - 1))
    last = min(count - 1, math.floor((low_edge + halo) / pitch))
    return list(range(first, last + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc folder")
    parser.add_argument("--grid", default="39x26", help="columns x rows of the die's windows")
    parser.add_argument("--halo", type=float, default=1.0, help="um a selected shape may lie outside its window")
    parser.add_argument("--list", action="store_true", help="print each window's column and row")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, to sort the windows no run drew")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros in the DEF")
    args = parser.parse_args()

    columns, rows = (int(value) for value in args.grid.split("x"))
    covered = {}
    every = None
    die = None
    for run in args.runs:
        drawn, total = sampled(run)
        if total != columns * rows:
            fail(f"{run}: the die has {total} windows, the grid {columns} x {rows} gives {columns * rows}")
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(windows) != drawn:
            fail(f"{run}: {len(windows)} window files, the run's note says {drawn}")

        cells = {}
        for path in windows:
            die, (lowest_right, lowest_top, highest_left, highest_bottom) = extents(path, ROUTING_LAYERS)
            column = place(lowest_right, highest_left, die.width() / columns, columns, args.halo)
            row = place(lowest_top, highest_bottom, die.height() / rows, rows, args.halo)
            if len(column) != 1 or len(row) != 1:
                fail(f"{path}: fits columns {column} and rows {row}")
            cell = (column[0], row[0])
            if cell in cells:
                fail(f"{path} and {cells[cell]} fall in one window {cell}")
            cells[cell] = path
            if args.list:
                print(f"{os.path.basename(path)} column {cell[0]} row {cell[1]}")
        every = set(cells) if every is None else every & set(cells)
        new = len(set(cells) - set(covered))
        for cell in cells:
            covered.setdefault(cell, run)
        print(f"{run}: {len(cells)} windows, {new} not drawn by the runs before it, {len(covered)} together")

    print(f"together: {len(covered)} of {columns * rows} windows, {columns * rows - len(covered)} drawn by none, "
          f"{len(every)} drawn by every run")

    # what the windows that no run drew lie on
    if args.def_path:
        placed = macros(args.def_path, args.lef)
        width, height = die.width() / columns, die.height() / rows
        for label, cells in (("drawn", set(covered)),
                             ("drawn by none", {(i, j) for i in range(columns) for j in range(rows)} - set(covered))):
            kinds = {}
            for i, j in cells:
                kind = lies_on((i * width, j * height, (i + 1) * width, (j + 1) * height), placed)
                kinds[kind] = kinds.get(kind, 0) + 1
            print(f"{label}: " + ", ".join(f"{count} wholly on {kind}" if kind != "top level" else f"{count} on the top level"
                                          for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
