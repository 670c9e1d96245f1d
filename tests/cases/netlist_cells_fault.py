#!/usr/bin/env python3
# ============================================================================
# netlist_cells_fault.py : netlist copy with too many SLVT cells or cells
# ============================================================================
#
# Usage: netlist_cells_fault.py NETLIST_IN NETLIST_OUT slvt|double
# slvt:   every LVT and RVT cell takes its SLVT twin.
# double: every kit cell gets an unloaded copy beside it, outputs open.

import re
import sys

if len(sys.argv) != 4 or sys.argv[3] not in ("slvt", "double"):
    sys.exit("usage: netlist_cells_fault.py NETLIST_IN NETLIST_OUT slvt|double")
text = open(sys.argv[1]).read()
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

if sys.argv[3] == "slvt":
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)", r"\1SL\3", text, flags=re.M)
else:
    copies = []

    def copy(match):
        statement = match.group(0)
        twin = re.sub(r"^(\s*\w+_ASAP7_75t_\w+\s+)(\\\S+ |\w+)", lambda m: m.group(1) + "\\" +
                      m.group(2).strip().lstrip("\\") + "_copy ", statement, count=1)
        for pin in OUTPUTS:
            twin = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}()", twin)
        copies.append(twin)
        return statement + "\n" + twin

    pattern = r"^\s*\w+_ASAP7_75t_\w+\s+(?:\\\S+ |\w+)\s*\(.*?\);"
    text = re.sub(pattern, lambda m: m.group(0) if m.group(0).lstrip().startswith(("TAPCELL", "FILLER"))
                  else copy(m), text, flags=re.M | re.S)
    count = len(copies)

open(sys.argv[2], "w").write(text)
print(f"netlist_cells_fault: {sys.argv[3]}, {count} cells changed in {sys.argv[2]}")
