#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : flat timing of every session against its limits
# ============================================================================
#
# Usage: flat_summary.py DIR INSERTION_PS SKEW_PS SESSION...
# A session is MODE_CORNER, whose report DIR/MODE_CORNER.txt flat_timing.tcl
# wrote. A missing or unfinished report fails.

import os
import sys

if len(sys.argv) < 5:
    sys.exit("usage: flat_summary.py DIR INSERTION_PS SKEW_PS SESSION...")
folder = sys.argv[1]
insertion_limit = float(sys.argv[2])
skew_limit = float(sys.argv[3])
sessions = sys.argv[4:]


def read(path):
    values = {}
    for line in open(path):
        key, _, rest = line.strip().partition(" ")
        if key == "group":
            values.setdefault("groups", []).append(rest.split())
        elif key:
            values[key] = rest
    return values


failures = []
notes = []
rows = []
groups = {}
for session in sessions:
    path = os.path.join(folder, f"{session}.txt")
    if not os.path.isfile(path):
        failures.append(f"{session}: no report {path}")
        continue
    values = read(path)
    if "total_s" not in values:
        failures.append(f"{session}: report {path} is unfinished")
        continue
    mode, corner = session.split("_", 1)
    setup = float(values["setup_ps"])
    hold = float(values["hold_ps"])
    row = [mode, corner, setup, float(values["setup_tns_ps"]), hold, None, None, None, int(values["total_s"])]
    if setup < 0:
        failures.append(f"{session}: setup {setup:.1f} ps, {values.get('setup_from', '?')} to {values.get('setup_to', '?')}")
    if hold < 0:
        failures.append(f"{session}: hold {hold:.1f} ps, {values.get('hold_from', '?')} to {values.get('hold_to', '?')}")
    if mode == "func":
        if "insertion_ps" not in values:
            failures.append(f"{session}: no clock latencies in {path}")
        else:
            insertion = float(values["insertion_ps"])
            skew = float(values["skew_ps"])
            row[5:8] = [insertion, skew, int(values["register_pins"]) + int(values["macro_pins"])]
            if insertion > insertion_limit:
                failures.append(f"{session}: insertion {insertion:.1f} ps over {insertion_limit:g}, "
                                f"at {values['greatest_latency_ps'].split()[1]}")
            if skew > skew_limit:
                failures.append(f"{session}: skew {skew:.1f} ps over {skew_limit:g}, from "
                                f"{values['least_latency_ps'].split()[1]} to {values['greatest_latency_ps'].split()[1]}")
            groups[corner] = values.get("groups", [])
    rows.append(row)
    log = os.path.join(folder, f"{session}.log")
    if os.path.isfile(log):
        lost = sum(1 for line in open(log, errors="replace") if ".spef line" in line and "not found" in line)
        if lost:
            notes.append(f"{session}: {lost} SPEF lines name a pin or net that the netlist lacks, see {log}")
    if int(values.get("unannotated_drivers", 0)) or int(values.get("partially_annotated_drivers", 0)):
        notes.append(f"{session}: {values['unannotated_drivers']} drivers without parasitics and "
                     f"{values['partially_annotated_drivers']} in part, listed in {session}.annotation")


def cell(value, form):
    width = int(form.split(".")[0].rstrip("df"))
    return "-".rjust(width) if value is None else format(value, form)


print(f"Flat timing of {folder}: insertion limit {insertion_limit:g} ps, skew limit {skew_limit:g} ps")
print()
print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'TNS ps':>12} {'hold ps':>8} {'insertion ps':>12} {'skew ps':>8} {'sinks':>7} {'time s':>7}")
for mode, corner, setup, tns, hold, insertion, skew, sinks, seconds in rows:
    print(f"{mode:<6} {corner:<6} {setup:9.1f} {tns:12.1f} {hold:8.1f} {cell(insertion, '12.1f')} "
          f"{cell(skew, '8.1f')} {cell(sinks, '7d')} {seconds:7d}")

for corner, entries in groups.items():
    print()
    print(f"Clock latency by group, func {corner} (ps)")
    print(f"{'group':<8} {'sinks':>6} {'least':>7} {'mean':>7} {'greatest':>8} {'clk pin':>8}")
    for entry in entries:
        if len(entry) == 6:
            print(f"{entry[0]:<8} {int(entry[1]):6d} {float(entry[2]):7.1f} {float(entry[3]):7.1f} "
                  f"{float(entry[4]):8.1f} {entry[5]:>8}")
        else:
            print(f"{entry[0]:<8} {0:6d}")

print()
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FLAT FAIL {failure}")
if failures:
    sys.exit(1)
print("FLAT PASS")
