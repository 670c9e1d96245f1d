#!/usr/bin/env python3
# ============================================================================
# cell_ceiling.py : cell count of each level against estimate and ceiling
# ============================================================================
#
# Usage: cell_ceiling.py LEVEL NETLIST [LEVEL NETLIST ...]
# The ceiling is the locked cells of signoff/LEVEL.limits.toml.

import sys
import tomllib

from netlist_cells import cells

ESTIMATE = {"rpc_bank": 21000, "rpc_top": 17000}

pairs = sys.argv[1:]
if not pairs or len(pairs) % 2:
    sys.exit("usage: cell_ceiling.py LEVEL NETLIST [LEVEL NETLIST ...]")

failures = 0
print(f"{'level':<9} {'netlist':<36} {'cells':>7} {'logic':>7} {'estimate':>8} {'ratio':>6} {'ceiling':>7}")
for level, path in zip(pairs[0::2], pairs[1::2]):
    with open(f"signoff/{level}.limits.toml", "rb") as file:
        ceiling = tomllib.load(file)["cells"]
    counts, _ = cells(path, level)
    total = sum(counts.values())
    logic = sum(n for master, n in counts.items() if not master.startswith(("BUF", "TIE", "HB")))
    ok = total <= ceiling
    failures += not ok
    print(f"{level:<9} {path:<36} {total:7d} {logic:7d} {ESTIMATE[level]:8d} "
          f"{total / ESTIMATE[level]:6.2f} {ceiling:7d}  {'ok' if ok else 'FAIL'}")
print(f"cells: {len(pairs) // 2 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
