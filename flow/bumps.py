# ============================================================================
# bumps.py : feed points of each rail's bumps on its top grid layer
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layer = os.environ["PDN_TOP_LAYER"]
pitch = 50.0

# Each rail's bumps form their own 50 um grid; the rails' grids are offset
# by half a pitch from each other, as the package's bump map interleaves them.
offsets = [(37.5, 12.5), (12.5, 37.5), (12.5, 12.5)]
rails = os.environ["RAILS"].split()

print(f"# Written by flow/bumps.py from {os.environ['IN']}: one feed point for each bump,")
print(f"# on the rail's nearest {layer} strap")
for rail, (x_offset, y_offset) in zip(rails, offsets):
    net = block.findNet(rail)
    straps = [box for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == layer]
    points = []
    y = y_offset
    while y < die.yMax() / dbu:
        x = x_offset
        while x < die.xMax() / dbu:
            px, py = int(x * dbu), int(y * dbu)

            def distance(box):
                dx = max(box.xMin() - px, 0, px - box.xMax())
                dy = max(box.yMin() - py, 0, py - box.yMax())
                return dx * dx + dy * dy

            box = min(straps, key=distance)
            horizontal = box.xMax() - box.xMin() > box.yMax() - box.yMin()
            if horizontal:
                fx, fy = min(max(px, box.xMin()), box.xMax()), (box.yMin() + box.yMax()) // 2
            else:
                fx, fy = (box.xMin() + box.xMax()) // 2, min(max(py, box.yMin()), box.yMax())
            points.append(f'["{layer}", {fx / dbu:.3f}, {fy / dbu:.3f}]')
            x += pitch
        y += pitch
    print(f"sources.{rail} = [")
    for n in range(0, len(points), 3):
        print("    " + ", ".join(points[n:n + 3]) + ",")
    print("]")
