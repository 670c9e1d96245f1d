#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off package of both levels, with its manifest
# ============================================================================
#
# Usage: handoff.py OUT_DIR WORK_DIR --bank DIR --top DIR --bank-signoff DIR --top-signoff DIR
#                   [--bank-run NAME] [--top-run NAME] [--corners "ss tt ff"] [--modes "func shift"]
#                   [--bank-rails "VDD_BANK VSS"] [--top-rails "VDD VDD_BANK VSS"]
#                   [--bank-scale PERCENT] [--top-scale PERCENT]
# The views that make wrote into WORK_DIR and the flow's own files are copied
# into OUT_DIR/LEVEL/, then MANIFEST.txt and SHA256SUMS are written. A missing
# or stale file fails, and nothing is left half gathered.

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("work")
parser.add_argument("--bank", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--bank-signoff", required=True)
parser.add_argument("--top-signoff", required=True)
parser.add_argument("--bank-run", default="")
parser.add_argument("--top-run", default="")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--bank-rails", default="VDD_BANK VSS")
parser.add_argument("--top-rails", default="VDD VDD_BANK VSS")
parser.add_argument("--bank-scale", default="0.8")
parser.add_argument("--top-scale", default="1.6")
options = parser.parse_args()
corners = options.corners.split()
modes = options.modes.split()
work = options.work


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def origin(folder, run):
    """The run that wrote a level's final database: its name and final stamp."""
    stamp = os.path.join(folder, "6_final.stamp")
    digest = open(stamp).read().split()[0][:12] if os.path.isfile(stamp) else "unstamped"
    return f"{run + ' ' if run else ''}6_final {digest}"


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Notes for figures that rest on a model rather than the layout
SRAM = "estimate: SRAM arcs from typical-only models"
BANK_MODEL = "estimate: banks from their timing model"
BANK_POWER = "estimate: banks as abstract loads"
MACRO_POWER = "estimate: SRAM power from per-access figures"

bank_run = origin(options.bank, options.bank_run)
top_run = origin(options.top, options.top_run)
bank_signoff = f"sign-off {os.path.basename(os.path.normpath(options.bank_signoff))}"
top_signoff = f"sign-off {os.path.basename(os.path.normpath(options.top_signoff))}"

# file in the package, level, view, corner or mode, source, run, note
views = [("rpc_bank/rpc_bank.lef", "rpc_bank", "LEF", "-", f"{work}/rpc_bank/rpc_bank.lef", bank_run, "")]
views += [(f"rpc_bank/rpc_bank_{c}.lib", "rpc_bank", "Liberty", c, f"{work}/rpc_bank/rpc_bank_{c}.lib", bank_run, SRAM)
          for c in corners]
views += [
    ("rpc_top/rpc_top.gds", "rpc_top", "GDS", "-", f"{options.top}/6_final.gds", top_run, "bank layout merged"),
    ("rpc_top/rpc_top.lef", "rpc_top", "LEF", "-", f"{work}/rpc_top/rpc_top.lef", top_run, ""),
]
views += [(f"rpc_top/rpc_top_{c}.lib", "rpc_top", "Liberty", c, f"{work}/rpc_top/rpc_top_{c}.lib", top_run, BANK_MODEL)
          for c in corners]
views += [
    ("rpc_top/rpc_top.v", "rpc_top", "Netlist", "-", f"{options.top}/6_final.v", top_run, "banks as rpc_bank"),
    # ASAP7 has one set of extraction rules, so one SPEF serves every corner
    ("rpc_top/rpc_top.spef", "rpc_top", "SPEF", " ".join(corners), f"{options.top}/6_final.spef", top_run,
     "one extraction for every corner"),
]
views += [(f"rpc_top/rpc_top.{m}.{c}.sdc", "rpc_top", "SDC", f"{m} {c}", f"{work}/rpc_top/rpc_top.{m}.{c}.sdc",
           top_run, "estimate: clock arrivals, bank clock pins from their model") for m in modes for c in corners]
views.append(("rpc_top/rpc_top.upf", "rpc_top", "UPF", "-", "upf/rpc_top.upf", "", "power sequence in its comments"))
for level, rails, scale, run in (("rpc_bank", options.bank_rails, options.bank_scale, bank_signoff),
                                 ("rpc_top", options.top_rails, options.top_scale, top_signoff)):
    for rail in rails.split():
        if level == "rpc_bank":
            note = MACRO_POWER
        elif rail == "VDD":
            note = ""
        else:
            note = BANK_POWER
        scale_note = f"blue no drop to red {scale}% of 0.7 V, white without pins"
        views.append((f"{level}/ir/{level}.{rail}.png", level, "IR map", rail, f"{work}/{level}/{level}.{rail}.png",
                      run, f"{scale_note}{', ' + note if note else ''}"))

# ----------------------------------------------------------------------------
# Checks before any copy
# ----------------------------------------------------------------------------

problems = []
for target, level, view, corner, source, run, note in views:
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        problems.append(f"no {source}")
for folder in (options.bank, options.top):
    database = os.path.join(folder, "6_final.odb")
    if not os.path.isfile(database):
        problems.append(f"no {database}")
        continue
    # Flow files come from the final database's run or after it
    for name in ("6_final.gds", "6_final.v", "6_final.spef"):
        path = os.path.join(folder, name)
        if os.path.isfile(path) and os.path.getmtime(path) < os.path.getmtime(database) - 60:
            problems.append(f"{path} is older than {database}")
for problem in problems:
    print(f"HANDOFF FAIL {problem}")
if problems:
    sys.exit(1)

# ----------------------------------------------------------------------------
# Copies, manifest and checksums
# ----------------------------------------------------------------------------

commit = git("rev-parse", "--short=12", "HEAD")
modified = git("status", "--porcelain", "--untracked-files=no")

if os.path.isdir(options.out):
    shutil.rmtree(options.out)
rows = []
for target, level, view, corner, source, run, note in views:
    path = os.path.join(options.out, target)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    shutil.copyfile(source, path)
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(source)))
    rows.append((target, view, corner, source, run or f"commit {commit}", written, note, sha256(path)))

header = ("file", "view", "corner", "source", "run", "written", "note")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]

# Figures that the package carries
figures = []
for mode in modes:
    for corner in corners:
        arrivals = os.path.join(work, "rpc_top", f"arrivals.{mode}.{corner}.tsv")
        with open(arrivals) as stream:
            next(stream)
            for line in stream:
                clock, pin, early, late, mean = line.rstrip("\n").split("\t")
                figures.append(f"rpc_top.{mode}.{corner}.sdc  {clock} at {pin}: early {float(early):.2f} ps, "
                               f"late {float(late):.2f} ps, register mean {float(mean):.2f} ps (estimate)")
for mode in modes:
    for corner in corners:
        with open(os.path.join(work, "rpc_top", f"check.{mode}.{corner}.txt")) as stream:
            figures += [line.strip() for line in stream if line.startswith("HANDOFF SDC")]
for target, level, view, corner, source, run, note in views:
    if view == "IR map":
        with open(source + ".txt") as stream:
            summary = stream.read().strip().splitlines()[-1]
        estimate = " (estimate)" if "estimate" in note else ""
        figures.append(f"{os.path.basename(target)}  {summary}{estimate}")

with open(os.path.join(options.out, "MANIFEST.txt"), "w") as stream:
    stream.write(f"Ancud-RPC hand-off, written by scripts/handoff.py at commit {commit}"
                 f"{' with tracked files modified' if modified else ''}.\n")
    stream.write(f"Bank: {options.bank} ({bank_run}), {options.bank_signoff}.\n")
    stream.write(f"Top: {options.top} ({top_run}), {options.top_signoff}.\n")
    stream.write("The run column gives the run and the first 12 digits of its final stamp, or the commit.\n\n")
    stream.write("  ".join(h.ljust(w) for h, w in zip(header, widths)) + "  sha256\n")
    for row in rows:
        stream.write("  ".join(str(v).ljust(w) for v, w in zip(row[:-1], widths)) + f"  {row[-1]}\n")
    stream.write("\nFigures\n\n")
    for figure in figures:
        stream.write(f"{figure}\n")
with open(os.path.join(options.out, "SHA256SUMS"), "w") as stream:
    for row in rows:
        stream.write(f"{row[-1]}  {row[0]}\n")

print(open(os.path.join(options.out, "MANIFEST.txt")).read(), end="")
print(f"HANDOFF {len(rows)} files in {options.out}")
