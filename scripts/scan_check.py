#!/usr/bin/env python3
# ============================================================================
# scan_check.py : compares flushed scan streams with the chain record
# ============================================================================
#
# Usage: scan_check.py RECORD.json LOG

import json
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_check.py RECORD.json LOG")
record = json.load(open(sys.argv[1]))
log = open(sys.argv[2]).read()

if not re.search(r"^SCAN DONE \d+ cycles", log, re.M):
    print(f"FAIL  the simulation did not finish ({sys.argv[2]})")
    sys.exit(1)
streams = {}
for kind, chain, bits in re.findall(r"^(IN|OUT) (\d+) ([01x]+)$", log, re.M):
    streams[(kind, int(chain))] = bits

# The marker sits at cycles 64 to 79 and must reach the output.
MARKER_END = 80


def fits(shifted_in, shifted_out, length, inverting):
    return all(shifted_out[t] == str(int(shifted_in[t - length]) ^ inverting)
               for t in range(length, len(shifted_out)))


failures = 0
chains = record["chains"]
if not chains:
    print("FAIL  the record lists no chain")
    failures += 1
print(f"{'chain':>5}  {'length':>6}  {'inverting':<9}  result")
for chain in chains:
    index = chain["chain"]
    length = chain["length"]
    inverting = int(chain["inverting"])
    shifted_in = streams.get(("IN", index))
    shifted_out = streams.get(("OUT", index))
    if shifted_in is None or shifted_out is None:
        print(f"{index:5d}  {length:6d}  {'':<9}  FAIL no stream in the log")
        failures += 1
        continue
    if len(shifted_out) < length + MARKER_END:
        print(f"{index:5d}  {length:6d}  {'':<9}  FAIL {len(shifted_out)} cycles cannot show the marker")
        failures += 1
        continue
    if fits(shifted_in, shifted_out, length, inverting):
        print(f"{index:5d}  {length:6d}  {'yes' if inverting else 'no':<9}  ok")
        continue
    found = [(d, p) for d in range(len(shifted_out) - MARKER_END) for p in (0, 1)
             if fits(shifted_in, shifted_out, d, p)]
    seen = ", ".join(f"length {d} {'inverting' if p else 'not inverting'}" for d, p in found[:3])
    print(f"{index:5d}  {length:6d}  {'yes' if inverting else 'no':<9}  FAIL output shows {seen or 'no shifted pattern'}")
    failures += 1

print(f"scan: {len(chains) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
