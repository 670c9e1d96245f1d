# ============================================================================
# utilization.py : cells, taps and macros over the core of each level
# ============================================================================
#
# Usage: openroad -python utilization.py LEVEL PLACED.odb [FLOORPLAN.odb] ...
# A bank's floorplan database also gives the starting utilization.

import os
import sys

import odb

# The specification's starting utilization of the bank, in percent
BANK_START = (52.0, 54.0)


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"utilization: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise SystemExit(f"utilization: {path} holds no design")
    return db.getChip().getBlock()


def utilization(block):
    """Cell, tap and macro area over the core, fill aside, in percent."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        raise SystemExit(f"utilization: {block.getName()} has no core")
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("FILLER"):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        else:
            cells += area
    return core_area, cells, macros, 100.0 * (cells + macros) / core_area


arguments = sys.argv[1:]
failures = 0
checked = 0
print(f"{'level':<9} {'database':<34} {'core um2':>9} {'cells um2':>9} {'macros um2':>10} {'util':>6}")
while arguments:
    level, placed = arguments[0], arguments[1]
    arguments = arguments[2:]
    floorplan = None
    if arguments and arguments[0].endswith(".odb"):
        floorplan, arguments = arguments[0], arguments[1:]

    core_area, cells, macros, percent = utilization(load(placed))
    ok = percent < 100.0
    failures += not ok
    checked += 1
    print(f"{level:<9} {placed:<34} {core_area:9.0f} {cells:9.0f} {macros:10.0f} {percent:5.1f}%  "
          f"{'ok' if ok else 'FAIL overfull'}")

    if floorplan is not None:
        core_area, cells, macros, percent = utilization(load(floorplan))
        low, high = BANK_START
        ok = low <= percent <= high
        failures += not ok
        checked += 1
        print(f"{level:<9} {floorplan:<34} {core_area:9.0f} {cells:9.0f} {macros:10.0f} {percent:5.1f}%  "
              f"{'ok' if ok else 'FAIL'} start, {low:.0f} to {high:.0f}%")

if checked == 0:
    raise SystemExit("usage: utilization.py LEVEL PLACED.odb [FLOORPLAN.odb] ...")
print(f"utilization: {checked - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
