#!/usr/bin/env python3
# ============================================================================
# stuck_macro.py : macro model copy with one read bit stuck at 0
# ============================================================================
#
# Usage: stuck_macro.py MODEL_IN MODEL_OUT BIT

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: stuck_macro.py MODEL_IN MODEL_OUT BIT")
text = open(sys.argv[1]).read()
bit = int(sys.argv[3])

read = "rd_out <= memory[addr_in];"
if text.count(read) != 1:
    sys.exit(f"stuck_macro: {sys.argv[1]} has no single read statement")
width = int(re.search(r"output\s+reg\s+\[(\d+):0\]\s+rd_out", text).group(1)) + 1
if not 0 <= bit < width:
    sys.exit(f"stuck_macro: bit {bit} is outside the {width}-bit word")
mask = (1 << width) - 1 - (1 << bit)
text = text.replace(read, f"rd_out <= memory[addr_in] & {width}'h{mask:x};")

open(sys.argv[2], "w").write(text)
print(f"stuck_macro: read bit {bit} of {sys.argv[1]} stuck at 0 in {sys.argv[2]}")
