#!/usr/bin/env python3
"""Bad input of the scan checks: a copy of a stitched netlist in which the scan
input of the middle scan flop (in file order) is tied low, which cuts one chain."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
connections = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not connections:
    sys.exit(f"cut_scan_chain: no scan input in {source}")
cut = connections[len(connections) // 2]
open(target, "w").write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"cut_scan_chain: {target}: scan input {cut.group(1).strip()} of flop {len(connections) // 2} "
      f"of {len(connections)} tied low")
