# ============================================================================
# rpc_bank_straps.py : core straps carried up to each tag macro's rows
# ============================================================================

# pdngen stops the core M5 straps at the last M6 strap below a tag macro's
# grid, and the tag grid reaches no rail. The top rail of the last row below
# each tag macro then hangs on its M1 and M2 rails alone, which put 7 mV on
# VSS beside the most loaded macros of the bank. Each such strap is carried
# up to the rails above its end, with the via stack that it has on every
# other rail, wherever no routed signal wire comes near the new shapes.

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
reach = round(3.0 * dbu)
cover = round(0.06 * dbu)
clearance = round(0.08 * dbu)


def overlaps(a, b, gap=0):
    return a[0] < b[2] + gap and a[2] > b[0] - gap and a[1] < b[3] + gap and a[3] > b[1] - gap


# Routed signal shapes by layer
signal = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {box.getTechLayer().getName() for box in via.getBoxes()}
            else:
                layers = {shape.getTechLayer().getName()}
            for layer in layers:
                signal.setdefault(layer, []).append(rect)

extended = 0
stacks = 0
blocked = 0
for name in (os.environ["PDN_POWER"], os.environ["PDN_GROUND"]):
    net = block.findNet(name)
    straps, rails, vias = [], [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                vias.append(box)
            elif box.getTechLayer().getName() == "M5":
                straps.append((wire, box))
            elif box.getTechLayer().getName() == "M2":
                rails.append(box)

    for inst in block.getInsts():
        if inst.getMaster().getName() != os.environ["MACRO_TAG"]:
            continue
        bbox = inst.getBBox()
        left = bbox.xMin() - halo
        right = bbox.xMax() + halo
        top = bbox.yMin() - halo

        for wire, box in straps:
            x = (box.xMin() + box.xMax()) // 2
            end = box.yMax()
            if x <= left or x >= right or end >= top or end < top - reach:
                continue

            # Via stack of this strap on the rail below its end
            stack_y = max([(via.yMin() + via.yMax()) // 2 for via in vias
                           if (via.xMin() + via.xMax()) // 2 == x and (via.yMin() + via.yMax()) // 2 < end
                           and via.getBlockVia() is not None and via.getBlockVia().getName().startswith("VIA2")],
                          default=-1)
            stack = [via.getBlockVia() for via in vias
                     if (via.xMin() + via.xMax()) // 2 == x and (via.yMin() + via.yMax()) // 2 == stack_y
                     and via.getBlockVia() is not None and not via.getBlockVia().getName().startswith("via5")]

            # Rails of the net between the strap's end and the halo
            joined = [(rail.yMin() + rail.yMax()) // 2 for rail in rails
                      if end < (rail.yMin() + rail.yMax()) // 2 <= top and rail.xMin() <= x <= rail.xMax()]
            if not joined or not stack:
                continue

            # New shapes, kept clear of every routed signal wire
            last = max(joined)
            shapes = [("M5", (box.xMin(), end, box.xMax(), last + cover))]
            for y in joined:
                for via in stack:
                    shapes += [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                               for b in via.getBoxes()]
            if any(overlaps(rect, other, clearance) for layer, rect in shapes for other in signal.get(layer, [])):
                blocked += 1
                continue

            odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), end, box.xMax(), last + cover, "STRIPE")
            for y in joined:
                for via in stack:
                    odb.dbSBox_create(wire, via, x, y, "STRIPE")
            extended += 1
            stacks += len(joined)

print(f"straps carried to the tag rows  {extended}, rails joined  {stacks}, blocked by signal wires  {blocked}")
odb.write_db(db, os.environ["OUT"])
