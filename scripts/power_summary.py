#!/usr/bin/env python3
"""Table of each run's power by level, SRAM and group, and the idle and partial-load checks against full load."""

import argparse
import json
import re
import sys

LEVEL_LINE = re.compile(r"^power: (\S+) (\S+) ([0-9.]+) mW, (\d+) instances")
GROUP_LINE = re.compile(r"^groups: (\S+) (\S+) clock ([0-9.]+) registers ([0-9.]+) combinational ([0-9.]+) mW$")
GROUPS = ("clock", "registers", "combinational")


class Failure(Exception):
    pass


def level_power(logs, runs):
    power = {}
    instances = {}
    groups = {}
    for log in logs:
        with open(log) as source:
            for line in source:
                if line.startswith("power: cannot run"):
                    raise Failure(f"{log}: {line.strip()}")
                found = LEVEL_LINE.match(line)
                if found:
                    level, run, mw, count = found.groups()
                    power.setdefault(level, {})[run] = float(mw)
                    instances[level] = int(count)
                found = GROUP_LINE.match(line)
                if found:
                    level, run = found.group(1), found.group(2)
                    groups.setdefault(level, {})[run] = dict(zip(GROUPS, map(float, found.groups()[2:])))
    if not power:
        raise Failure(f"no level power in {' '.join(logs)}")
    for level, by_run in power.items():
        missing = [run for run in runs if run not in by_run or run not in groups.get(level, {})]
        if missing:
            raise Failure(f"level {level} has no power or no groups for {' '.join(missing)}")
        # the groups must make up the level's standard cells
        for run in runs:
            parts = sum(groups[level][run].values())
            if abs(parts - by_run[run]) > 0.002 + 1e-4 * by_run[run]:
                raise Failure(f"the groups of {level} in {run} add up to {parts:.4f} mW, not {by_run[run]:.4f}")
    return power, instances, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", required=True, nargs="+", help="logs with the timer's 'power:' lines")
    parser.add_argument("--sram", required=True, help="SRAM figures from power_sram.py")
    parser.add_argument("--full", required=True, help="full-load run")
    parser.add_argument("--partial", required=True, help="partial-load run")
    parser.add_argument("--idle", required=True, help="idle run")
    parser.add_argument("--idle-limit", type=float, required=True, help="in % of full load, standard cells")
    parser.add_argument("--partial-limit", type=float, required=True, help="in % of full load, with the SRAMs")
    parser.add_argument("--basis", required=True, help="what the figures rest on")
    parser.add_argument("--output", required=True, help="summary file")
    options = parser.parse_args()
    runs = [options.full, options.partial, options.idle]

    try:
        power, instances, groups = level_power(options.levels, runs)
        tops = [level for level in power if instances[level] == 1]
        if len(tops) != 1:
            raise Failure(f"no single level with one instance among {' '.join(sorted(power))}")
        top = tops[0]
        with open(options.sram) as source:
            sram = json.load(source)
        missing = [run for run in runs if run not in sram["runs"]]
        if missing:
            raise Failure(f"{options.sram} has no SRAM figures for {' '.join(missing)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"power_summary: cannot read the figures: {error}")
        return 1
    except Failure as failure:
        print(f"power_summary: {failure}")
        return 1

    cells = {run: sum(power[level][run] for level in power) for run in runs}
    macros = sorted(sram["runs"][options.full]["macros"])
    memories = {run: sum(sram["runs"][run]["macros"][name]["mw"] for name in macros) for run in runs}
    total = {run: cells[run] + memories[run] for run in runs}
    if not cells[options.full] > 0:
        print("power_summary: no standard-cell power at full load")
        return 1

    # power table
    width = max(len(name) + len(entry["cell"]) for name, entry in sram["runs"][options.full]["macros"].items()) + 5
    lines = ["Power at the typical corner in mW, estimates: standard cells from the timer, SRAMs scaled "
             "from their select activity to power.macro_mw at full load",
             f"{'':<{width}}" + "".join(f"{run:>14}" for run in runs)]

    def row(label, values, form="{:14.3f}"):
        lines.append(f"{label:<{width}}" + "".join(form.format(value) for value in values))

    for level in sorted(power, key=lambda name: -instances[name]):
        label = f"{level} cells" + (f" ({instances[level]} instances)" if instances[level] > 1 else "")
        row(label, [power[level][run] for run in runs])
    row("standard cells", [cells[run] for run in runs])
    for name in macros:
        cell = sram["runs"][options.full]["macros"][name]["cell"]
        row(f"{name} ({cell})", [sram["runs"][run]["macros"][name]["mw"] for run in runs])
    row("SRAMs", [memories[run] for run in runs])
    row("total", [total[run] for run in runs])
    row("standard cells against full load", [100 * cells[run] / cells[options.full] for run in runs], "{:13.1f}%")
    row("total against full load", [100 * total[run] / total[options.full] for run in runs], "{:13.1f}%")

    # accesses behind the SRAM figures
    lines.append("")
    lines.append("SRAM reads/writes in each run's window")
    lines.append(f"{'':<{width}}" + "".join(f"{run:>14}" for run in runs))
    for name in macros:
        lines.append(f"{name:<{width}}" + "".join(
            f"{'{}/{}'.format(entry['reads'], entry['writes']):>14}"
            for entry in (sram["runs"][run]["macros"][name] for run in runs)))
    lines.append(f"{'core cycles':<{width}}" + "".join(
        f"{next(iter(sram['runs'][run]['macros'].values()))['cycles']:>14}" for run in runs))
    lines.append("")

    # Groups of each level and of the design. The top's macros are its SRAMs
    # and its tiles, whose cells the design's groups count in place.
    label_width = max(len(f"{level} ({instances[level]} instances)") for level in power) + 2
    heads = ("clock network", "registers", "combinational", "SRAMs", "tiles", "total")
    for run in runs:
        lines.append(f"Power by group in mW, {run} run")
        lines.append(f"{'':<{label_width}}" + "".join(f"{head:>15}" for head in heads))
        design = {name: sum(groups[level][run][name] for level in power) for name in GROUPS}
        for level in sorted(power, key=lambda name: -instances[name]):
            label = level + (f" ({instances[level]} instances)" if instances[level] > 1 else "")
            values = [groups[level][run][name] for name in GROUPS]
            if level == top:
                tiles = sum(power[other][run] for other in power if other != top)
                values += [memories[run], tiles, power[level][run] + memories[run] + tiles]
                lines.append(f"{label:<{label_width}}" + "".join(f"{value:15.3f}" for value in values))
            else:
                lines.append(f"{label:<{label_width}}" + "".join(f"{value:15.3f}" for value in values) +
                             f"{'':>15}{'':>15}{power[level][run]:15.3f}")
        values = [design[name] for name in GROUPS] + [memories[run]]
        lines.append(f"{'design':<{label_width}}" + "".join(f"{value:15.3f}" for value in values) +
                     f"{'':>15}{total[run]:15.3f}")
        shares = [100 * value / total[run] for value in values]
        lines.append(f"{'design share':<{label_width}}" + "".join(f"{share:14.1f}%" for share in shares) +
                     f"{'':>15}{100.0:14.1f}%")
        lines.append("")

    # checks
    idle_cells = 100 * cells[options.idle] / cells[options.full]
    idle_total = 100 * total[options.idle] / total[options.full]
    partial_cells = 100 * cells[options.partial] / cells[options.full]
    partial_total = 100 * total[options.partial] / total[options.full]
    idle_pass = idle_cells <= options.idle_limit
    partial_pass = partial_total <= options.partial_limit
    lines.append(
        f"CHECK idle_power {'PASS' if idle_pass else 'FAIL'} {idle_cells:.1f}% of full load on standard cells "
        f"({cells[options.idle]:.3f} of {cells[options.full]:.3f} mW), {idle_total:.1f}% with the SRAMs "
        f"({total[options.idle]:.3f} of {total[options.full]:.3f} mW), estimates, {options.basis}, typical corner")
    lines.append(
        f"CHECK partial_load_power {'PASS' if partial_pass else 'FAIL'} {partial_total:.1f}% of full load with "
        f"the SRAMs ({total[options.partial]:.3f} of {total[options.full]:.3f} mW), {partial_cells:.1f}% on "
        f"standard cells alone ({cells[options.partial]:.3f} of {cells[options.full]:.3f} mW), estimates, "
        f"{options.basis}, typical corner")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(options.output, "w") as output:
        output.write(text)
    return 0 if idle_pass and partial_pass else 1


if __name__ == "__main__":
    sys.exit(main())
