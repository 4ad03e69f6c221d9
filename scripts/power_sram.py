#!/usr/bin/env python3
"""SRAM power of each testbench run, from the select and write enable of every macro in the run's SAIF."""

import argparse
import json
import re
import sys
import tomllib

SELECT = "ce_in"
WRITE = "we_in"
CLOCK = "clk"

# Model. The macros' Liberty views carry no usable power, so we scale the
# figure that the limits give each macro type (power.macro_mw) by activity.
# The sim model does one access at each clock edge with the select high, a
# write when the write enable is also high and a read otherwise, so a macro's
# access rate is the share of the window in which its select is high. The
# SAIF holds each pin alone, so writes are counted from the write enable's
# high time, which the RTL raises only with the select. The mean rate of a
# type in the reference run (full load) draws exactly the type's figure per
# macro, and a macro draws
#   P = macro_mw * rate in the run / mean rate of its type at full load.
# We average over the type because the short full-load window need not touch
# every macro (the weight store reads one bank and writes the other), so a
# single macro at full load can draw more or less than its figure. The model
# has no leakage or clock floor, so a macro that is never selected counts
# zero, and it takes a read and a write to cost the same, whatever the
# address and data activity.

NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)\s*$")
SAIF_NET = re.compile(r"^\((\S+)\s+(.*)\)$")
SAIF_STATE = re.compile(r"\((T0|T1|TX|TZ|TC|TB|IG)\s+(\d+)\)")
SAIF_DURATION = re.compile(r"^\(DURATION\s+(\d+)\)$")


class Failure(Exception):
    pass


def macro_figures(limits_file):
    with open(limits_file, "rb") as source:
        limits = tomllib.load(source)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise Failure(f"no power.macro_mw in {limits_file}")
    return {cell: float(mw) for cell, mw in figures.items()}


def netlist_macros(netlist, cells):
    macros = []
    with open(netlist) as source:
        for line in source:
            found = NETLIST_INSTANCE.match(line)
            if found and found.group(1) in cells:
                macros.append((found.group(2).lstrip("\\"), found.group(1)))
    if not macros:
        raise Failure(f"no instance of {', '.join(sorted(cells))} in {netlist}")
    return macros


def read_saif(path, scopes):
    """Pin states of the scopes asked for, and the window's duration."""
    states = {scope: {} for scope in scopes}
    duration = None
    stack = []
    wanted = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance or line in ("(SAIFILE", "(NET", "(PORT") or line == ")":
                if instance:
                    stack.append(instance.group(1).replace("\\", ""))
                elif line != ")":
                    stack.append(None)
                elif stack:
                    stack.pop()
                else:
                    raise Failure(f"{path}:{number}: unbalanced ')'")
                scope = "/".join(name for name in stack if name is not None)
                wanted = states.get(scope)
                continue
            if line.count("(") != line.count(")"):
                raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
            found = SAIF_DURATION.match(line)
            if found:
                duration = int(found.group(1))
            elif wanted is not None:
                net = SAIF_NET.match(line)
                if net:
                    wanted[net.group(1).replace("\\", "")] = {
                        key: int(value) for key, value in SAIF_STATE.findall(net.group(2))}
    if stack:
        raise Failure(f"{path} ends inside {len(stack)} open groups")
    if not duration:
        raise Failure(f"{path} has no DURATION")
    return states, duration


def pin_state(states, scope, pin, path):
    state = states[scope].get(pin)
    if state is None or "T1" not in state or "TC" not in state:
        raise Failure(f"no activity of {scope}/{pin} in {path}")
    if state.get("TX", 0) or state.get("TZ", 0):
        raise Failure(f"{scope}/{pin} is unknown or floating for part of the window in {path}")
    return state


def run_activity(path, scope_prefix, macros):
    scopes = [f"{scope_prefix}/{instance}" for instance, _ in macros]
    states, duration = read_saif(path, scopes)
    activity = {}
    for (instance, cell), scope in zip(macros, scopes):
        select = pin_state(states, scope, SELECT, path)
        write = pin_state(states, scope, WRITE, path)
        clock = pin_state(states, scope, CLOCK, path)

        # A stopped clock makes no access, whatever the select does.
        cycles = clock["TC"] // 2
        if cycles == 0:
            select_share = write_share = 0.0
        else:
            select_share = select["T1"] / duration
            write_share = min(write["T1"], select["T1"]) / duration
        activity[instance] = {
            "cell": cell,
            "cycles": cycles,
            "share": select_share,
            "reads": round((select_share - write_share) * cycles),
            "writes": round(write_share * cycles),
        }
    return activity, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="top netlist that holds the macros")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--scope", required=True, help="the top level's scope in the SAIF, as TOP/...")
    parser.add_argument("--activity", required=True, help="folder of RUN.saif files")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--reference", required=True, help="the full-load run")
    parser.add_argument("--output", required=True, help="JSON file of the figures")
    options = parser.parse_args()

    try:
        figures = macro_figures(options.limits)
        macros = netlist_macros(options.netlist, set(figures))
        if options.reference not in options.runs:
            raise Failure(f"the reference run {options.reference} is not among the runs")

        runs = {}
        for run in options.runs:
            path = f"{options.activity}/{run}.saif"
            try:
                activity, duration = run_activity(path, options.scope, macros)
            except OSError as error:
                raise Failure(f"cannot read {path}: {error.strerror}")
            runs[run] = {"duration": duration, "macros": activity}

        # mean access rate of each type at full load
        reference = {}
        for cell in sorted({cell for _, cell in macros}):
            shares = [entry["share"] for entry in runs[options.reference]["macros"].values() if entry["cell"] == cell]
            reference[cell] = sum(shares) / len(shares)
            if reference[cell] <= 0:
                raise Failure(f"no {cell} is selected in the {options.reference} run, so its figure cannot be scaled")

        for run, figures_of_run in runs.items():
            for instance, entry in figures_of_run["macros"].items():
                cell = entry["cell"]
                entry["mw"] = figures[cell] * entry["share"] / reference[cell]
                print(f"sram: {run} {instance} {cell} {entry['reads']} reads {entry['writes']} writes "
                      f"in {entry['cycles']} cycles, {entry['mw']:.3f} mW")
    except Failure as failure:
        print(f"power_sram: {failure}")
        return 1

    with open(options.output, "w") as output:
        json.dump({"reference": options.reference, "macro_mw": figures, "reference_share": reference,
                   "runs": runs}, output, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
