#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views of each level, with their manifest
# ============================================================================
#
# Usage: handoff.py OUT_DIR LEVEL...
# Copies every view into OUT_DIR/LEVEL/ and writes OUT_DIR/MANIFEST.txt.
# A missing view fails, and nothing is left half gathered.

import hashlib
import os
import shutil
import subprocess
import sys
import time

# View, corner or mode, source, the flow stamp that dates it, copy's name
VIEWS = [
    ("GDS",     "",         "build/{level}/6_final.gds",            "6_final", "{level}.gds"),
    ("LEF",     "",         "build/{level}/abstract/{level}.lef",   "6_final", "{level}.lef"),
    ("Liberty", "ss",       "build/{level}/abstract/{level}_ss.lib", "6_final", "{level}_ss.lib"),
    ("Liberty", "tt",       "build/{level}/abstract/{level}_tt.lib", "6_final", "{level}_tt.lib"),
    ("Liberty", "ff",       "build/{level}/abstract/{level}_ff.lib", "6_final", "{level}_ff.lib"),
    ("Netlist", "",         "build/{level}/6_final.v",              "6_final", "{level}.v"),
    # ASAP7 has one set of extraction rules, so one SPEF serves every corner
    ("SPEF",    "ss tt ff", "build/{level}/6_final.spef",           "6_final", "{level}.spef"),
    ("SDC",     "func",     "constraints/{level}.func.sdc",         "",        "{level}.func.sdc"),
    ("SDC",     "shift",    "constraints/{level}.shift.sdc",        "",        "{level}.shift.sdc"),
]
UPF = ("UPF", "", "upf/rpc_top.upf", "", "rpc_top.upf")

if len(sys.argv) < 3:
    sys.exit("usage: handoff.py OUT_DIR LEVEL...")
out, levels = sys.argv[1], sys.argv[2:]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


commit = git("rev-parse", "--short=12", "HEAD")
modified = git("status", "--porcelain", "--untracked-files=no")

# Every view of every level first, so that a missing one stops the copy
rows = []
missing = []
stale = []
for level in levels:
    views = [view for view in VIEWS] + ([UPF] if level == "rpc_top" else [])
    for view, corner, source, stage, name in views:
        source = source.format(level=level)
        if not os.path.isfile(source):
            missing.append(source)
            continue
        written = time.strftime("%H:%M:%S", time.gmtime(os.path.getmtime(source)))
        if stage:
            stamp = f"build/{level}/{stage}.stamp"
            run = f"{stage} {open(stamp).read().split()[0][:12]}" if os.path.isfile(stamp) else f"{stage} unstamped"
            # Every flow view is written from the final database or after it
            database = f"build/{level}/{stage}.odb"
            if os.path.isfile(database) and os.path.getmtime(source) < os.path.getmtime(database) - 1:
                stale.append(f"{source} is older than {database}")
        else:
            run = f"commit {commit}"
            written = ""
        rows.append((level, view, corner or "-", source, f"{run} {written}".strip(),
                     os.path.join(level, name.format(level=level))))

for source in missing:
    print(f"HANDOFF FAIL no {source}")
for message in stale:
    print(f"HANDOFF FAIL {message}")
if missing or stale:
    sys.exit(1)

if os.path.isdir(out):
    shutil.rmtree(out)
manifest = []
for level, view, corner, source, run, target in rows:
    os.makedirs(os.path.join(out, level), exist_ok=True)
    shutil.copyfile(source, os.path.join(out, target))
    manifest.append((target, level, view, corner, source, run, sha256(os.path.join(out, target))))

widths = [max(len(str(row[i])) for row in manifest + [("file", "level", "view", "corner", "source", "run", "")])
          for i in range(6)]
with open(os.path.join(out, "MANIFEST.txt"), "w") as file:
    file.write(f"# Written by scripts/handoff.py at commit {commit}"
               f"{', with tracked files modified' if modified else ''}.\n")
    file.write("# run: the flow stage, the hash of its inputs and settings (its stamp) and the time the file\n"
               "# was written (UTC), or the commit.\n")
    header = ("file", "level", "view", "corner", "source", "run")
    file.write("  ".join(h.ljust(w) for h, w in zip(header, widths)) + "  sha256\n")
    for row in manifest:
        file.write("  ".join(str(v).ljust(w) for v, w in zip(row[:6], widths)) + f"  {row[6]}\n")
print(open(os.path.join(out, "MANIFEST.txt")).read(), end="")
print(f"HANDOFF {len(manifest)} files of {', '.join(levels)} in {out}")
