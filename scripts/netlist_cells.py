#!/usr/bin/env python3
# ============================================================================
# netlist_cells.py : kit cells of a Verilog netlist, by master name
# ============================================================================

import collections
import re

# Physical-only cells carry no function and are not counted as cells
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def cells(path, module):
    """Counter of kit cell masters instantiated in one module of a netlist."""
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"no module {module} in {path}")
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", match.group(0), re.M)
    counts = collections.Counter(m for m in masters if m not in KEYWORDS and "_ASAP7_75t_" in m
                                 and not m.startswith(PHYSICAL))
    blocks = collections.Counter(m for m in masters if m not in KEYWORDS and "_ASAP7_75t_" not in m)
    if not counts:
        raise SystemExit(f"no kit cell in module {module} of {path}")
    return counts, blocks
