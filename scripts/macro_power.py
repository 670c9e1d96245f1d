#!/usr/bin/env python3
# ============================================================================
# macro_power.py : SRAM power of each level from measured access rates
# ============================================================================
#
# Usage: macro_power.py REPORT.json [--window]
# REPORT.json is a sign-off run's report that holds the workload's figures.
# The lines printed go under [power] of each level's configuration.

import json
import os
import sys

# The specification's power of one macro at one access per cycle, in mW
ACCESS_MW = {"fakeram_256x128": 2.2, "fakeram7_256x32": 0.8, "fakeram7_64x28": 0.4}

# Workload figures of each macro kind, reads and writes
FIGURES = {"fakeram_256x128": "data", "fakeram7_256x32": "check", "fakeram7_64x28": "tag"}

BANKS = 8
WAYS = 4

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
window = "--window" in sys.argv[1:]
if len(arguments) != 1:
    sys.exit("usage: macro_power.py REPORT.json [--window]")
path = arguments[0]
if not os.path.isfile(path):
    sys.exit(f"macro_power: no report {path}")
report = json.load(open(path))
figures = report.get("figures", {})


def figure(name):
    if name not in figures:
        sys.exit(f"macro_power: {path} has no figure {name}; the workload run must be part of the report")
    return float(figures[name])


# The bench counts every access of the cache, so each macro instance sees
# the total spread over eight banks and four ways. A window run has reads only.
rates = {}
for macro, kind in FIGURES.items():
    if window:
        total = figure(f"bench_window_{kind}_reads_per_cycle")
    else:
        total = figure(f"bench_{kind}_reads_per_cycle") + figure(f"bench_{kind}_writes_per_cycle")
    rates[macro] = total / (BANKS * WAYS)

if window:
    interval = (f"the hit window from {figure('bench_window_start_ns'):g} to "
                f"{figure('bench_window_end_ns'):g} ns ({figure('bench_window_cycles'):g} cycles)")
else:
    interval = "the whole workload run, from power-up to the end of the mixed traffic"

print(f"# Written by scripts/macro_power.py from {path}")
print(f"# (run {report.get('name', '?')}, verdict {report.get('verdict', '?')}), over {interval}.")
print("# Accesses per cycle of one instance, times its power at one access per cycle:")
for macro, rate in rates.items():
    print(f"#   {macro:<16} {rate:7.4f} x {ACCESS_MW[macro]:.1f} mW")
print()
print("# rpc_bank [power]")
for macro, rate in rates.items():
    print(f"macro_mw.{macro} = {rate * ACCESS_MW[macro]:.4f}")
print()
print("# rpc_top [power]: no macro_mw line. The top places no SRAM of its own,")
print("# and each rpc_bank copy counts with the bank run's power, these lines included.")
