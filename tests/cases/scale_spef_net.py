#!/usr/bin/env python3
# ============================================================================
# scale_spef_net.py : one net's resistance and capacitance scaled up
# ============================================================================
#
# Usage: scale_spef_net.py IN.spef OUT.spef NET FACTOR
# Every capacitor and resistor of the net's D_NET, and its total, is scaled.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scale_spef_net.py IN.spef OUT.spef NET FACTOR")
source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

lines = open(source).read().split("\n")
# A name map gives the net an index, which its D_NET then uses
key = net
for line in lines:
    if re.match(r"^\*\d+ \S+$", line) and line.split(" ", 1)[1] == net:
        key = line.split(" ", 1)[0]
        break

scaled = 0
inside = False
section = None
out = []
for line in lines:
    if line.startswith("*D_NET "):
        fields = line.split()
        inside = fields[1] == key
        if inside:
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
    sys.exit(f"scale_spef_net: no net {net} in {source}")
open(target, "w").write("\n".join(out))
print(f"scale_spef_net: {scaled} values of {net} ({key}) scaled by {factor:g} into {target}")
