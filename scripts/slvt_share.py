#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT cells of each level and of the whole design
# ============================================================================
#
# Usage: slvt_share.py BANK_NETLIST TOP_NETLIST

import sys

from netlist_cells import cells

LIMIT_PCT = 32.0

if len(sys.argv) != 3:
    sys.exit("usage: slvt_share.py BANK_NETLIST TOP_NETLIST")
bank, _ = cells(sys.argv[1], "rpc_bank")
top, blocks = cells(sys.argv[2], "rpc_top")
copies = blocks.get("rpc_bank", 0)
if copies != 8:
    sys.exit(f"slvt_share: the top places {copies} banks, not 8")


def slvt(counts):
    return sum(n for master, n in counts.items() if master.endswith("_SL"))


rows = [("rpc_bank", sum(bank.values()), slvt(bank)),
        ("rpc_top", sum(top.values()), slvt(top)),
        ("design", 8 * sum(bank.values()) + sum(top.values()), 8 * slvt(bank) + slvt(top))]
failures = 0
print(f"{'level':<10} {'cells':>8} {'SLVT':>8} {'share':>7}  limit {LIMIT_PCT:.0f}%")
for name, total, share in rows:
    percent = 100.0 * share / total
    ok = percent <= LIMIT_PCT
    failures += not ok
    print(f"{name:<10} {total:8d} {share:8d} {percent:6.1f}%  {'ok' if ok else 'FAIL'}")
print(f"slvt: {len(rows) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
