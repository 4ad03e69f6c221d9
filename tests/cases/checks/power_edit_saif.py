#!/usr/bin/env python3
"""Copy a SAIF file with some instances taken out, or with one pin of them held high for the whole window."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION\s+(\d+)\)\s*$")
NET = re.compile(r"^(\s*)\((\S+)\s+\(T0 ")


def opens(line):
    stripped = line.strip()
    return stripped.startswith("(INSTANCE") or stripped in ("(SAIFILE", "(NET", "(PORT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--instances", required=True, help="regular expression on the instance name")
    parser.add_argument("--hold-high", metavar="PIN", help="hold PIN high in those instances, else drop them")
    options = parser.parse_args()
    pattern = re.compile(options.instances)

    duration = None
    changed = 0
    held = 0
    skip_depth = 0
    inside = 0
    with open(options.source) as source, open(options.copy, "w") as copy:
        for line in source:
            if skip_depth:
                if opens(line):
                    skip_depth += 1
                elif line.strip() == ")":
                    skip_depth -= 1
                continue

            found = DURATION.match(line)
            if found:
                duration = int(found.group(1))
            instance = INSTANCE.match(line)
            if instance and pattern.search(instance.group(1).replace("\\", "")):
                changed += 1
                if options.hold_high is None:
                    skip_depth = 1
                    continue
                inside = 1
            elif inside:
                if opens(line):
                    inside += 1
                elif line.strip() == ")":
                    inside -= 1
                else:
                    net = NET.match(line)
                    if net and net.group(2) == options.hold_high and inside == 2 and duration:
                        held += 1
                        line = f"{net.group(1)}({options.hold_high} (T0 0) (T1 {duration}) (TZ 0) (TX 0) (TB 0) (TC 0))\n"
            copy.write(line)

    if not changed:
        print(f"power_edit_saif: no instance matches {options.instances} in {options.source}")
        return 1
    if options.hold_high is not None and held != changed:
        print(f"power_edit_saif: {options.hold_high} held high in {held} of the {changed} instances")
        return 1
    print(f"power_edit_saif: {changed} instances {'dropped' if options.hold_high is None else 'changed'} "
          f"in {options.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
