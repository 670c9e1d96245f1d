#!/usr/bin/env python3
# ============================================================================
# mend_icg_liberty.py : kit Liberty copy with the clock gates' fall arc mended
# ============================================================================
#
# Usage: mend_icg_liberty.py LIB_IN LIB_OUT
# Each ASAP7 clock gate has two falling arcs from CLK to GCLK, one when
# "(ENA) + (!ENA * SE)" and one when "(!ENA * !SE)", and a rising arc with
# no condition. With SE held at 1 in shift mode the first condition is true,
# and OpenSTA then disables the unconditional arc, so no gated register sees
# a rising clock edge. The first condition is dropped.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: mend_icg_liberty.py LIB_IN LIB_OUT")
text = open(sys.argv[1], errors="replace").read()
text, count = re.subn(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
if not count:
    sys.exit(f"mend_icg_liberty: no clock gate condition in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
print(f"mend_icg_liberty: {count} arcs in {sys.argv[2]}")
