#!/usr/bin/env python3
# ============================================================================
# sdc_missing_port.py : SDC copy that names a port the top lacks
# ============================================================================
#
# Usage: sdc_missing_port.py SDC_IN SDC_OUT
# The output delays of hint_ready are set on hint_grant instead, as a
# renamed port would leave them.

import sys

if len(sys.argv) != 3:
    sys.exit("usage: sdc_missing_port.py SDC_IN SDC_OUT")
text = open(sys.argv[1]).read()
if "[get_ports hint_ready]" not in text:
    sys.exit(f"sdc_missing_port: no hint_ready constraint in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace("[get_ports hint_ready]", "[get_ports hint_grant]"))
