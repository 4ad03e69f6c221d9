#!/usr/bin/env python3
"""Worst setup at SS and hold at SS and FF by endpoint class, from the
per-endpoint slack lines of sign-off runs (timing/MODE/CORNER/sta.tsv)."""

import argparse
import fnmatch
import sys
from pathlib import Path

# first match wins: (class, endpoint patterns, startpoint patterns)
TILE_CLASSES = [
    ("clock-gate enables", ["*u_cell/ENA"], ["*"]),
    ("res_* outputs", ["res_valid", "res_data[[]*[]]"], ["*"]),
    ("scan ports", ["scan_out"], ["*"]),
    ("scan ports", ["*"], ["scan_*"]),
    ("multiplier stage 1", ["g_antenna*", "stage1_*"], ["*"]),
    ("multiplier stage 2", ["stage2_*"], ["*"]),
    ("accumulator loop", ["sum_i[[]*", "sum_q[[]*"], ["*"]),
    ("operand registers", ["sample*", "weight*", "input_first*", "input_last*"], ["*"]),
    ("shadow and active weights", ["g_weights*", "load_*"], ["*"]),
    ("other", ["*"], ["*"]),
]

TOP_CLASSES = [
    ("resets", ["*RESETN", "*SETN"], ["*"]),
    ("resets", ["*"], ["core_rst_n", "fabric_rst_n"]),
    ("crossings", ["u_control.u_config_receiver.*", "u_control.u_row_receiver.*",
                   "u_control.u_status_receiver.*", "*.sync_first*"], ["u_control.*sender*", "u_control.*"]),
    ("link inputs into the alignment SRAM", ["*"], ["up_*", "dn_credit", "dn_rx_online"]),
    ("saturating add to dn_*", ["u_chain.u_collect.dn_*", "dn_*", "up_credit", "up_rx_online"], ["*"]),
    ("antenna input", ["*"], ["ant_*"]),
    ("antenna input", ["ant_ready"], ["*"]),
    ("AHB", ["*"], ["ahb_*"]),
    ("AHB", ["ahb_*"], ["*"]),
    ("scan", ["scan_out*"], ["*"]),
    ("scan", ["*"], ["scan_*"]),
    ("SRAM inputs", ["*u_sram.u_macro/*"], ["*"]),
    ("SRAM reads", ["*"], ["*u_sram.u_macro/*"]),
    ("beam-mask enables into the tiles", ["g_tile*u_tile/bc_enable_next"], ["*"]),
    ("tile resets into the tile clock gates", ["g_tile*u_tile/rst_n"], ["*"]),
    ("spine fan-out to the tiles", ["g_tile*u_tile/*"], ["*"]),
    ("tiles into the gather registers", ["*"], ["g_tile*u_tile/*"]),
    ("sequencer and link counters", ["u_seq.*", "u_chain.u_link_rx.*", "u_chain.u_link_tx.*"], ["*"]),
    ("other", ["*"], ["*"]),
]

LEVELS = {"tile": TILE_CLASSES, "top": TOP_CLASSES}

# (column, corner, delay, path report)
CHECKS = [("setup SS", "SS", "max", "setup.rpt"),
          ("hold SS", "SS", "min", "hold.rpt"),
          ("hold FF", "FF", "min", "hold.rpt")]


def fail(message):
    print("CHECK timing_classes FAIL: %s" % message)
    sys.exit(1)


def classify(table, end, start, cone):
    if end.rsplit("/", 1)[0] in cone or end in cone:
        return "restart ECO endpoints"
    for name, ends, starts in table:
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in ends) and \
                any(fnmatch.fnmatchcase(start, pattern) for pattern in starts):
            return name
    return "other"


def read(path, delay):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    lines = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != delay:
            continue
        try:
            if len(fields) < 7:
                raise ValueError
            value = float(fields[4]) * 1000
        except ValueError:
            fail("cannot read '%s' in %s" % (line, path))
        end, start = fields[5], fields[6]
        if end not in lines or value < lines[end][0]:
            lines[end] = (value, start)
    if not lines:
        fail("no %s slack in %s" % (delay, path))
    return lines


def path_lines(report, end):
    """Startpoint, endpoint and slack lines of the path to END in a report."""
    if not report.is_file():
        return None
    for block in report.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        endpoint = next((line for line in lines if line.startswith("Endpoint: ")), "")
        if endpoint.split()[1:2] != [end.rsplit("/", 1)[0]]:
            continue
        keep = ["Startpoint: " + lines[0], endpoint]
        keep += [line for line in lines if line.strip().endswith(("data arrival time", "data required time"))][:2]
        keep += [line for line in lines if "library setup time" in line or "library hold time" in line][:1]
        keep += [line for line in lines if line.strip().endswith(("(VIOLATED)", "(MET)"))][:1]
        return keep
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--cone", help="cone report whose changed endpoints form a class of their own")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--paths", action="store_true",
                        help="print the sign-off report's lines of the worst path of each failing class")
    args = parser.parse_args()
    table = LEVELS[args.level]

    cone = set()
    if args.cone:
        try:
            text = Path(args.cone).read_text().split("\nchanged endpoints:\n")[1].split("\n\n")[0]
        except (OSError, IndexError):
            fail("no changed endpoints in %s" % args.cone)
        cone = {line.strip().rsplit("/", 1)[0] for line in text.splitlines() if line.strip()}
        if not cone:
            fail("no changed endpoints in %s" % args.cone)

    runs = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        if not folder:
            fail("'%s' is not LABEL=FOLDER" % run)
        runs.append((label, Path(folder)))

    for mode in args.modes.split(","):
        tables = []
        for label, folder in runs:
            worst = {}
            for column, (_, corner, delay, _) in enumerate(CHECKS):
                lines = read(folder / "timing" / mode / corner / "sta.tsv", delay)
                for end, (value, start) in lines.items():
                    name = classify(table, end, start, cone)
                    entry = worst.setdefault(name, {"worst": [None] * len(CHECKS), "fails": [0] * len(CHECKS)})
                    if entry["worst"][column] is None or value < entry["worst"][column][0]:
                        entry["worst"][column] = (value, end, start)
                    if value < 0:
                        entry["fails"][column] += 1
            tables.append((label, folder, worst))

        print("%s, mode %s, worst slack (ps) and failing endpoints by class" % (args.level, mode))
        header = ["class"]
        for label, _, _ in tables:
            header += ["%s %s" % (label, check[0]) for check in CHECKS] + ["%s fails" % label]
        print("\t".join(header))
        names = [name for name in dict.fromkeys(entry[0] for entry in table) if any(name in worst for _, _, worst in tables)]
        names += sorted({name for _, _, worst in tables for name in worst} - set(names))
        for name in names:
            row = [name]
            for _, _, worst in tables:
                entry = worst.get(name)
                if entry is None:
                    row += ["-"] * (len(CHECKS) + 1)
                    continue
                row += ["%.1f" % value[0] if value else "-" for value in entry["worst"]]
                row.append("/".join(str(count) for count in entry["fails"]))
            print("\t".join(row))
        print()

        if not args.paths:
            continue
        for label, folder, worst in tables:
            for name in names:
                entry = worst.get(name)
                if entry is None:
                    continue
                for column, (check, corner, _, report) in enumerate(CHECKS):
                    value = entry["worst"][column]
                    if value is None or value[0] >= 0:
                        continue
                    print("%s %s %s %s: %.1f ps at %s from %s" % (label, mode, name, check, value[0], value[1], value[2]))
                    lines = path_lines(folder / "timing" / mode / corner / report, value[1])
                    if lines is None:
                        fail("no path report %s" % (folder / "timing" / mode / corner / report))
                    if not lines:
                        print("    not among the paths of %s" % report)
                    for line in lines:
                        print("    " + line.rstrip())
        print()


if __name__ == "__main__":
    main()
