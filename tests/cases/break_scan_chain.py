#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : netlist copy with one flop cut out of a chain
# ============================================================================
#
# Usage: break_scan_chain.py RECORD.json NETLIST_IN NETLIST_OUT [CHAIN]
# The flop after the middle one takes the middle flop's scan input, so the
# chain is one flop shorter and its inversion flips.

import json
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: break_scan_chain.py RECORD.json NETLIST_IN NETLIST_OUT [CHAIN]")
record = json.load(open(sys.argv[1]))
text = open(sys.argv[2]).read()
number = int(sys.argv[4]) if len(sys.argv) == 5 else 0

chain = next((c for c in record["chains"] if c["chain"] == number and "flops" in c), None)
if chain is None:
    sys.exit(f"break_scan_chain: chain {number} has no flop list in the record")
middle = len(chain["flops"]) // 2
skipped, next_flop = chain["flops"][middle], chain["flops"][middle + 1]


def instance(name):
    """Start and end of an instance statement, found by its database name."""
    plain = name.replace("\\", "")
    verilog = re.escape("\\" + plain + " ") if re.search(r"[^\w]", plain) else re.escape(plain) + r"\b"
    match = re.search(r"^\s*\w+\s+" + verilog + r"\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"break_scan_chain: {plain} is not in {sys.argv[2]}")
    return match


skipped_si = re.search(r"\.SI\(([^)]*)\)", instance(skipped).group(0)).group(1)
target = instance(next_flop)
statement = re.sub(r"\.SI\([^)]*\)", f".SI({skipped_si})", target.group(0))
text = text[:target.start()] + statement + text[target.end():]

open(sys.argv[3], "w").write(text)
print(f"break_scan_chain: chain {number} skips {skipped.replace(chr(92), '')}, "
      f"now {chain['length'] - 1} flops")
