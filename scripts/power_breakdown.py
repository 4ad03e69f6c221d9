#!/usr/bin/env python3
"""Power of a level by unit and by cell class, from scripts/power_breakdown.tcl's table."""

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPAIR = re.compile(r"^(rebuffer|split|wire|input|output|max_|load_slew|place|eco_)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_)")

# tile register groups, as the RTL names them, and the unit each belongs to
TILE_UNITS = [
    (r"^g_antenna", "multipliers (stage-1 products)"),
    (r"^stage2_[iq]", "adder tree (stage 2)"),
    (r"^sum_[iq]", "accumulators"),
    (r"^res_data", "rounding and result register"),
    (r"^(sample|weight)$", "operand registers and weight select"),
    (r"^g_weights\[\d+\]\.shadow", "weight shadow registers"),
    (r"^g_weights\[\d+\]\.active", "weight active registers"),
    (r"^load_(data|index)", "weight load register"),
]

# top units by hierarchy
TOP_UNITS = [
    (r"^u_bcast\.", "broadcast"),
    (r"^u_chain\.u_collect\.", "collection"),
    (r"^u_chain\.u_align_buffer\.", "alignment buffer logic"),
    (r"^u_chain\.u_pairing\.", "alignment pairing"),
    (r"^u_chain\.u_link_(rx|tx)\.", "link receive and send"),
    (r"^u_chain\.", "chain, other"),
    (r"^u_control\.", "control"),
    (r"^u_seq\.", "sequencer"),
    (r"^(u_wstore|u_loader)\.", "weight store and loader"),
    (r"^u_(east|west)_reset_sync\.", "control"),
    (r"^g_tile\[\d+\]\.u_tile$", "collection"),
]


def fail(message):
    print(f"power_breakdown: {message}")
    print(f"CHECK power_breakdown FAIL {message}")
    sys.exit(1)


def unit_of(name, level):
    if not name:
        return None
    if name.startswith("port:"):
        return "ports"
    for pattern, unit in TILE_UNITS if level == "tile" else TOP_UNITS:
        if re.search(pattern, name):
            return unit
    return None


def cell_class(row):
    cell, name = row["cell"], row["instance"]
    if FLOP.match(cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAME.match(name):
        return "clock buffers"
    if cell.startswith("HB") or name.startswith("hold"):
        return "hold cells"
    if cell.startswith(("BUF", "INV")) and REPAIR.match(name):
        return "buffers from repair"
    return "logic"


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "cone", "root"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} has no table of instances")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="divide by this, e.g. the number of tile instances")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    cone_of = {row["instance"]: row["cone"] for row in rows}
    clock_roots = set()
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_pair = collections.defaultdict(float)
    total = [0.0, 0.0, 0.0]
    for row in rows:
        # macros count at their own level or as SRAMs
        if row["cell"] == "beam_tile" or row["cell"].startswith("fakeram"):
            continue
        try:
            power = [float(row[key]) * 1e3 / arguments.scale for key in ("internal_w", "switching_w", "leakage_w")]
        except ValueError:
            fail(f"unreadable figures for {row['instance']}")
        kind = cell_class(row)
        if kind in ("clock gates", "clock buffers"):
            unit = "clock tree and gates"
        elif kind == "flops":
            unit = unit_of(row["instance"], arguments.level) or "control"
        elif kind in ("buffers from repair", "hold cells") or (kind == "logic" and row["root"]):
            # a buffer belongs where its driving cell belongs, by name or by cone
            root = row["root"] or row["instance"]
            unit = unit_of(root, arguments.level) or unit_of(cone_of.get(root, ""), arguments.level)
            if unit is None:
                unit = unit_of(row["cone"], arguments.level)
        else:
            unit = unit_of(row["instance"], arguments.level) or unit_of(row["cone"], arguments.level)
        if unit is None:
            unit = unit_of(row["cone"], arguments.level)
        if unit is None:
            unit = "control" if row["cone"] and arguments.level == "tile" else "unattributed"
        for table, key in ((by_class, kind), (by_unit, unit)):
            table[key][0] += 1
            for index in range(3):
                table[key][index + 1] += power[index]
        by_pair[(unit, kind)] += sum(power)
        for index in range(3):
            total[index] += power[index]

    whole = sum(total)
    print(arguments.title)
    print()
    for heading, table in (("unit", by_unit), ("cell class", by_class)):
        print(f"{heading:40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
        for key, (count, internal, switching, leakage) in sorted(table.items(), key=lambda item: -sum(item[1][1:])):
            value = internal + switching + leakage
            print(f"{key:40s} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:8.4f} {value:8.4f} {100 * value / whole:5.1f}%")
        print(f"{'total':40s} {len(rows):7d} {total[0]:9.4f} {total[1]:9.4f} {total[2]:8.4f} {whole:8.4f}")
        print()
    print("ten largest contributors (unit, cell class)")
    for (unit, kind), value in sorted(by_pair.items(), key=lambda item: -item[1])[:10]:
        print(f"  {unit + ', ' + kind:60s} {value:8.4f} mW {100 * value / whole:5.1f}%")
    unattributed = by_unit.get("unattributed")
    if unattributed and sum(unattributed[1:]) > 0.02 * whole:
        fail(f"{sum(unattributed[1:]):.4f} mW is not attributed to a unit")


if __name__ == "__main__":
    main()
