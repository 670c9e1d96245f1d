#!/usr/bin/env python3
# ============================================================================
# scale_spef_net.py : resistance and capacitance of some nets scaled up
# ============================================================================
#
# Usage: scale_spef_net.py IN.spef OUT.spef PATTERN FACTOR
# Every capacitor and resistor of each D_NET whose name matches the regular
# expression PATTERN, and its total, is scaled.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scale_spef_net.py IN.spef OUT.spef PATTERN FACTOR")
source, target, pattern, factor = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), float(sys.argv[4])

lines = open(source).read().split("\n")
# A name map gives each net an index, which its D_NET then uses
names = {}
for line in lines:
    if re.match(r"^\*\d+ \S+$", line):
        index, name = line.split(" ", 1)
        names[index] = name

scaled = 0
nets = 0
inside = False
section = None
out = []
for line in lines:
    if line.startswith("*D_NET "):
        fields = line.split()
        inside = bool(pattern.search(names.get(fields[1], fields[1])))
        if inside:
            nets += 1
            line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}"
    elif inside and line.startswith("*END"):
        inside = False
    elif inside and line.startswith("*"):
        section = line.split()[0]
    elif inside and section in ("*CAP", "*RES") and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * factor:g}"
        line = " ".join(fields)
        scaled += 1
    out.append(line)

if scaled == 0:
    sys.exit(f"scale_spef_net: no net matches {pattern.pattern} in {source}")
open(target, "w").write("\n".join(out))
print(f"scale_spef_net: {scaled} values of {nets} nets scaled by {factor:g} into {target}")
