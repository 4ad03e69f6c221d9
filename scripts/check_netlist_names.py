#!/usr/bin/env python3
"""Copy a netlist for simulation, renaming every instance that shares its name with a net of its module."""

import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\b[^;]*?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def main():
    if len(sys.argv) != 3:
        print("usage: check_netlist_names.py NETLIST COPY", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as source:
        lines = source.readlines()

    # The router names a buffer after the net it drives, which Verilog allows
    # in no simulator that we use, so the instance gets a suffix.
    renamed = 0
    nets = set()
    for number, line in enumerate(lines):
        if line.lstrip().startswith("module "):
            nets = set()
            continue
        declared = DECLARATION.match(line)
        if declared:
            nets.add(declared.group(1))
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(2) in nets and not line.lstrip().startswith("assign"):
            name = instance.group(2)
            new_name = name[:-1] + "_cell " if name.startswith("\\") else name + "_cell"
            lines[number] = instance.group(1) + new_name + line[instance.end(2):]
            renamed += 1

    with open(sys.argv[2], "w") as copy:
        copy.writelines(lines)
    print(f"check_netlist_names: {renamed} instances renamed in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
