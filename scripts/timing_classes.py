#!/usr/bin/env python3
"""Worst setup at SS and hold at FF of the top by endpoint class, from the
per-endpoint slack lines of sign-off runs (timing/MODE/CORNER/sta.tsv)."""

import argparse
import fnmatch
import sys
from pathlib import Path

# first match wins: (class, endpoint patterns, startpoint patterns)
CLASSES = [
    ("resets", ["*RESETN", "*SETN"], ["*"]),
    ("crossings", ["u_control.u_config_receiver.*", "u_control.u_row_receiver.*",
                   "u_control.u_status_receiver.*", "*.sync_first*"], ["u_control.*sender*", "u_control.*"]),
    ("link inputs", ["*"], ["up_*", "dn_credit", "dn_rx_online"]),
    ("link outputs", ["up_*", "dn_*"], ["*"]),
    ("antenna input", ["*"], ["ant_*"]),
    ("AHB", ["*"], ["ahb_*"]),
    ("AHB", ["ahb_*"], ["*"]),
    ("scan", ["scan_out*"], ["*"]),
    ("scan", ["*"], ["scan_*"]),
    ("SRAM inputs", ["*u_sram.u_macro/*"], ["*"]),
    ("SRAM reads", ["*"], ["*u_sram.u_macro/*"]),
    ("spine into the tiles", ["g_tile*u_tile/*"], ["*"]),
    ("tiles into the gather registers", ["*"], ["g_tile*u_tile/*"]),
    ("other register paths", ["*"], ["*"]),
]


def classify(end, start, cone):
    if end.rsplit("/", 1)[0] in cone or end in cone:
        return "restart ECO endpoints"
    for name, ends, starts in CLASSES:
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in ends) and \
                any(fnmatch.fnmatchcase(start, pattern) for pattern in starts):
            return name
    return "other register paths"


def read(path, delay):
    lines = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 7:
            sys.exit("timing_classes: cannot read '%s' in %s" % (line, path))
        value = float(fields[4]) * 1000
        end, start = fields[5], fields[6]
        if end not in lines or value < lines[end][0]:
            lines[end] = (value, start)
    if not lines:
        sys.exit("timing_classes: no %s slack in %s" % (delay, path))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    parser.add_argument("--cone", help="cone report whose changed endpoints form a class of their own")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    cone = set()
    if args.cone:
        text = Path(args.cone).read_text().split("\nchanged endpoints:\n")[1].split("\n\n")[0]
        cone = {line.strip().rsplit("/", 1)[0] for line in text.splitlines() if line.strip()}
        if not cone:
            sys.exit("timing_classes: no changed endpoints in %s" % args.cone)

    tables = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        setup = read(Path(folder) / "timing" / args.mode / "SS" / "sta.tsv", "max")
        hold = read(Path(folder) / "timing" / args.mode / "FF" / "sta.tsv", "min")
        worst = {}
        for lines, index in ((setup, 0), (hold, 1)):
            for end, (value, start) in lines.items():
                name = classify(end, start, cone)
                entry = worst.setdefault(name, [None, None, 0])
                if entry[index] is None or value < entry[index][0]:
                    entry[index] = (value, end)
                if index == 0:
                    entry[2] += 1
        tables.append((label, worst))

    names = sorted({name for _, worst in tables for name in worst})
    header = ["class"] + ["%s %s" % (label, what) for label, _ in tables for what in ("setup SS", "hold FF")]
    print("\t".join(header))
    for name in names:
        row = [name]
        for _, worst in tables:
            entry = worst.get(name, [None, None, 0])
            for index in (0, 1):
                row.append("%.1f" % entry[index][0] if entry[index] else "-")
        print("\t".join(row))


if __name__ == "__main__":
    main()
