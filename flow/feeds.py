# ============================================================================
# feeds.py : a block's supply feed points under its parent's straps
# ============================================================================

import os

import odb

block_db = odb.dbDatabase.create()
odb.read_db(block_db, os.environ["IN"])
block = block_db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

parent_db = odb.dbDatabase.create()
odb.read_db(parent_db, os.environ["PARENT"])
parent = parent_db.getChip().getBlock()
instance = parent.findInst(os.environ["INSTANCE"])
assert instance is not None, f"no instance {os.environ['INSTANCE']} in {os.environ['PARENT']}"
assert instance.getOrient() == "R0", "feed points are mapped for an R0 instance only"
origin = instance.getBBox()
pin_layer = os.environ["PIN_LAYER"]
strap_layer = os.environ["STRAP_LAYER"]


def straps(net, layer, box=None):
    found = []
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer:
                continue
            if box is None or (shape.xMin() < box.xMax() and shape.xMax() > box.xMin()
                               and shape.yMin() < box.yMax() and shape.yMax() > box.yMin()):
                found.append(shape)
    return found


# A via stack joins each of the parent's straps to every pin of the same
# rail that it crosses; those crossings are the block's feed points.
print(f"# Written by flow/feeds.py from {os.environ['IN']}: one feed point where each")
print(f"# {strap_layer} strap of {os.environ['PARENT']} crosses a {pin_layer} supply pin of")
print(f"# {os.environ['INSTANCE']}")
for rail in os.environ["RAILS"].split():
    columns = sorted({(shape.xMin() + shape.xMax()) // 2 - origin.xMin()
                      for shape in straps(parent.findNet(rail), strap_layer, origin)})
    points = []
    for pin in straps(block.findNet(rail), pin_layer):
        y = (pin.yMin() + pin.yMax()) // 2
        points += [(x, y) for x in columns if pin.xMin() <= x <= pin.xMax()]
    points.sort(key=lambda point: (point[1], point[0]))
    print(f"sources.{rail} = [")
    for n in range(0, len(points), 3):
        print("    " + ", ".join(f'["{pin_layer}", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y in points[n:n + 3]) + ",")
    print("]")
