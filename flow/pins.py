# ============================================================================
# pins.py : places the ports on the die edges by interface
# ============================================================================

import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
margin = int(float(os.environ["PIN_MARGIN"]) * dbu)
depth = int(float(os.environ["PIN_DEPTH"]) * dbu)


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# Groups of each edge, in order west to east or south to north
sides = {}
for side in ("north", "south", "west", "east"):
    for group in os.environ.get("PIN_" + side.upper(), "").split():
        sides[group] = side
order = {group: n for n, group in enumerate(os.environ.get("PIN_NORTH", "").split()
                                            + os.environ.get("PIN_SOUTH", "").split()
                                            + os.environ.get("PIN_WEST", "").split()
                                            + os.environ.get("PIN_EAST", "").split())}


def group_of(name):
    matches = [group for group in sides if name.startswith(group)]
    if not matches:
        raise SystemExit(f"port {name} belongs to no pin group")
    return max(matches, key=len)


edges = {side: [] for side in ("north", "south", "west", "east")}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    group = group_of(bterm.getName())
    edges[sides[group]].append((order[group], natural(bterm.getName()), bterm))

# Even spacing along each edge, on the layer's own tracks
for side, pins in edges.items():
    if not pins:
        continue
    pins.sort(key=lambda p: (p[0], p[1]))
    vertical = side in ("north", "south")
    layer = tech.findLayer(os.environ["PIN_LAYER_V" if vertical else "PIN_LAYER_H"])
    grid = block.findTrackGrid(layer)
    tracks = list(grid.getGridX() if vertical else grid.getGridY())
    low = (die.xMin() if vertical else die.yMin()) + margin
    high = (die.xMax() if vertical else die.yMax()) - margin
    span = os.environ.get(f"PIN_{side.upper()}_SPAN", "").split()
    if span:
        low = max(low, int(float(span[0]) * dbu))
        high = min(high, int(float(span[1]) * dbu))
    tracks = [t for t in tracks if low <= t <= high]
    step = len(tracks) / len(pins)
    if step < 2:
        raise SystemExit(f"{len(pins)} pins do not fit the {side} edge on {layer.getName()}")
    half = layer.getWidth() // 2
    for n, (_, _, bterm) in enumerate(pins):
        centre = tracks[int((n + 0.5) * step)]
        bpin = odb.dbBPin.create(bterm)
        if side == "north":
            odb.dbBox.create(bpin, layer, centre - half, die.yMax() - depth, centre + half, die.yMax())
        elif side == "south":
            odb.dbBox.create(bpin, layer, centre - half, die.yMin(), centre + half, die.yMin() + depth)
        elif side == "west":
            odb.dbBox.create(bpin, layer, die.xMin(), centre - half, die.xMin() + depth, centre + half)
        else:
            odb.dbBox.create(bpin, layer, die.xMax() - depth, centre - half, die.xMax(), centre + half)
        bpin.setPlacementStatus("FIRM")
    print(f"{side:5s} {len(pins):5d} pins on {layer.getName()}, {step:.1f} tracks a pin")

odb.write_db(db, os.environ["OUT"])
