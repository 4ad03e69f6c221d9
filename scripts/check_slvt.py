#!/usr/bin/env python3
"""Share of SLVT cells in each level of a netlist and in the whole design."""

import argparse
import sys

from check_netlist import NetlistError, find_top, is_physical, kit_flavour, read_netlists


def count_level(module, modules):
    """Kit cells by flavour in one module, and its instances of other modules."""
    counts = {"R": 0, "L": 0, "SL": 0}
    children = []
    others = set()
    for instance in module.instances:
        if is_physical(instance.master):
            continue
        flavour = kit_flavour(instance.master)
        if flavour is not None:
            counts[flavour] += 1
        elif instance.master in modules:
            children.append(instance.master)
        else:
            others.add(instance.master)
    return counts, children, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--macros", default="",
                        help="masters that are neither kit cells nor modules given, comma separated")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlists)
        top = find_top(modules, options.top)
    except NetlistError as error:
        print(f"check_slvt: {error}")
        print("CHECK slvt_share FAIL cannot run")
        return 1

    # Every master must be a kit cell, a module given, or a named macro, so
    # that a missing level cannot shrink the count.
    allowed = set(filter(None, options.macros.split(",")))
    levels = {}
    totals = {"R": 0, "L": 0, "SL": 0}
    faults = []

    def walk(name, copies):
        if name not in levels:
            counts, children, others = count_level(modules[name], modules)
            levels[name] = (counts, children)
            for other in sorted(others - allowed):
                faults.append(f"{name} instantiates {other}, which is neither a kit cell, a module given nor a macro named")
        counts, children = levels[name]
        for flavour, count in counts.items():
            totals[flavour] += count * copies
        for child in children:
            walk(child, copies)

    walk(top, 1)
    if faults:
        for fault in faults:
            print(f"check_slvt: {fault}")
        print(f"CHECK slvt_share FAIL cannot run: {len(faults)} masters unknown")
        return 1

    failed = False
    figures = []
    for name, (counts, _) in levels.items():
        cells = sum(counts.values())
        if cells == 0:
            print(f"check_slvt: level {name} has no kit cells")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"check_slvt: level {name}: {counts['SL']} SLVT of {cells} cells, {share:.1f}% "
              f"(RVT {counts['R']}, LVT {counts['L']})")
        figures.append(f"{name} {share:.1f}%")
        failed = failed or share > options.limit_pct

    cells = sum(totals.values())
    if cells == 0:
        print("CHECK slvt_share FAIL cannot run: no kit cells")
        return 1
    share = 100.0 * totals["SL"] / cells
    print(f"check_slvt: design {top}: {totals['SL']} SLVT of {cells} cells, {share:.1f}%, "
          f"limit {options.limit_pct:g}%")
    failed = failed or share > options.limit_pct
    verdict = "FAIL" if failed else "PASS"
    levels = ", ".join(figures)
    print(f"CHECK slvt_share {verdict} {share:.1f}% of {cells} cells in {top} ({levels})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
