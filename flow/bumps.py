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

# A bump's pad is 16 um across and meets every strap of its rail that runs
# under it. M9 is thin enough that one point a bump overstates the drop about
# twice, so each strap under the pad is fed at five points along the pad.
pad = 16.0
pad_points = 5

# Each rail's bumps form their own 50 um grid; the rails' grids are offset
# by half a pitch from each other, as the package's bump map interleaves them.
offsets = [(37.5, 12.5), (12.5, 37.5), (12.5, 12.5)]
rails = os.environ["RAILS"].split()

print(f"# Written by flow/bumps.py from {os.environ['IN']}: each bump feeds every {layer}")
print(f"# strap of its rail under its {pad:.0f} um pad at {pad_points} points")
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
            half = int(pad / 2 * dbu)

            def distance(box):
                dx = max(box.xMin() - px, 0, px - box.xMax())
                dy = max(box.yMin() - py, 0, py - box.yMax())
                return dx * dx + dy * dy

            # The straps under the pad, or the nearest one where none is
            under = [box for box in straps
                     if box.xMin() < px + half and px - half < box.xMax()
                     and box.yMin() < py + half and py - half < box.yMax()]
            for box in under or [min(straps, key=distance)]:
                horizontal = box.xMax() - box.xMin() > box.yMax() - box.yMin()
                for n in range(pad_points):
                    along = int((n / (pad_points - 1) - 0.5) * pad * dbu)
                    if horizontal:
                        fx = min(max(px + along, box.xMin()), box.xMax())
                        fy = (box.yMin() + box.yMax()) // 2
                    else:
                        fx = (box.xMin() + box.xMax()) // 2
                        fy = min(max(py + along, box.yMin()), box.yMax())
                    points.append(f'["{layer}", {fx / dbu:.3f}, {fy / dbu:.3f}]')
            x += pitch
        y += pitch
    print(f"sources.{rail} = [")
    for n in range(0, len(points), 3):
        print("    " + ", ".join(points[n:n + 3]) + ",")
    print("]")
