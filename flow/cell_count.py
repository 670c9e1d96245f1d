#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell counts of a synthesized netlist by kind
# ============================================================================

import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+(?:[\d.E+-]+\s+)?(\S+_ASAP7_75t_\S+|fakeram\S*|rpc_\S+)\s*$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))

kinds = {
    "flops": r"^(DFF|SDF|ASYNC_DFF)",
    "latches": r"^(DHL|DLL)",
    "clock gates": r"^ICG",
    "ties": r"^TIE",
    "buffers": r"^(BUF|HB)",
    "macros": r"^(fakeram|rpc_)",
}
total = sum(n for cell, n in counts.items() if not re.match(kinds["macros"], cell))
print(f"{'cells':14s} {total:8d}")
for kind, pattern in kinds.items():
    print(f"{kind:14s} {sum(n for cell, n in counts.items() if re.match(pattern, cell)):8d}")
for vt, tag in (("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL")):
    share = sum(n for cell, n in counts.items() if cell.endswith(tag)) / max(total, 1)
    print(f"{vt:14s} {100 * share:7.1f}%")
