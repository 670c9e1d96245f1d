#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : netlist copy with one flop faulted by a text edit
# ============================================================================
#
# Usage: netlist_fault.py NETLIST_IN NETLIST_OUT hold FLOP
#        netlist_fault.py NETLIST_IN NETLIST_OUT tie FLOP 0|1
# hold: the flop takes its own output, as a register without reset would.
# tie:  the flop's QN net is held at a constant, the flop left unloaded.

import re
import sys

if len(sys.argv) not in (5, 6) or sys.argv[3] not in ("hold", "tie"):
    sys.exit("usage: netlist_fault.py NETLIST_IN NETLIST_OUT hold FLOP | tie FLOP 0|1")
text = open(sys.argv[1]).read()
mode, flop = sys.argv[3], sys.argv[4]

name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\b"
match = re.search(r"^\s*(?:DFF|SDF)\w+\s+" + name + r"\s*\(.*?\);", text, re.M | re.S)
if match is None:
    sys.exit(f"netlist_fault: no flop {flop} in {sys.argv[1]}")
statement = match.group(0)
output = re.search(r"\.QN\(([^)]*)\)", statement).group(1).strip()

if mode == "hold":
    statement = re.sub(r"\.D\([^)]*\)", f".D(~{output} )", statement)
    text = text[:match.start()] + statement + text[match.end():]
else:
    if len(sys.argv) != 6 or sys.argv[5] not in ("0", "1"):
        sys.exit("netlist_fault: tie needs 0 or 1")
    statement = re.sub(r"\.QN\([^)]*\)", ".QN()", statement)
    statement += f"\n  assign {output} = 1'b{sys.argv[5]};"
    text = text[:match.start()] + statement + text[match.end():]

open(sys.argv[2], "w").write(text)
print(f"netlist_fault: {flop} {mode} {' '.join(sys.argv[5:])} in {sys.argv[2]}")
