# ============================================================================
# facts.py : floorplan and scan facts of a placed level, as JSON
# ============================================================================

import json
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [round(v / dbu, 4) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def side(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [i for i in insts if i.getMaster().isBlock()]
cells = [i for i in insts if not i.getMaster().isBlock()]

# Rows that reach into a macro's keep-out
halo = float(os.environ.get("MACRO_HALO", "0")) * dbu
intruding = 0
for row in block.getRows():
    box = row.getBBox()
    for macro in macros:
        keep = macro.getBBox()
        if (box.xMin() < keep.xMax() + halo and keep.xMin() - halo < box.xMax()
                and box.yMin() < keep.yMax() + halo and keep.yMin() - halo < box.yMax()):
            intruding += 1
            break

# Ports
pins = []
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append({"name": bterm.getName(), "signal": bterm.getSigType(),
                         "side": side(box, die), "layer": box.getTechLayer().getName(),
                         "box": microns(box)})

# Scan: an enable counts when its net leads back to scan_en through buffers.
# The kit's hold cells (HB) are buffers too: hold repair puts one on scan_en.
scan_enable = block.findNet(os.environ["SCAN_ENABLE"])


def source(net):
    while net is not None:
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return net
        inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()]
        net = inputs[0].getNet()
    return net


flops = [i for i in cells if i.getMaster().isSequential() and not i.getMaster().getName().startswith("ICG")]
gates = [i for i in cells if i.getMaster().getName().startswith("ICG")]
scan = [i for i in flops if i.findITerm("SE") is not None]
enabled = [i for i in scan if source(i.findITerm("SE").getNet()) == scan_enable]
gates_enabled = [i for i in gates if source(i.findITerm("SE").getNet()) == scan_enable]

# Supply wiring
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    supply_layers.add(layer.getName())

# Signal wiring: every layer that a routed wire or its vias touch
decoder = odb.dbWireDecoder()
skipped = (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE)
signal_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.VIA or opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            signal_layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
        elif opcode not in skipped:
            signal_layers.add(decoder.getLayer().getName())
        opcode = decoder.next()

# Starting utilization: the synthesized cells and the macros at the floorplan
start = odb.dbDatabase.create()
odb.read_db(start, os.environ["FLOORPLAN"])
start_block = start.getChip().getBlock()
start_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in start_block.getInsts()) / dbu ** 2

cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / dbu ** 2
macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in macros) / dbu ** 2
core_area = core.dx() * core.dy() / dbu ** 2

facts = {
    "level": os.environ["LEVEL"],
    "settings": {k: v for k, v in os.environ.items()
                 if k.split("_")[0] in ("FLOOR", "MACRO", "PIN", "PDN", "SCAN", "PLACE")},
    "die": microns(die),
    "core": microns(core),
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "core_area_um2": round(core_area, 1),
    "start_utilization_pct": round(100 * start_area / core_area, 2),
    "utilization_pct": round(100 * (cell_area + macro_area) / core_area, 2),
    "rows_in_keepout": intruding,
    "macros": [{"name": m.getName(), "master": m.getMaster().getName(), "orient": m.getOrient(),
                "status": m.getPlacementStatus(), "box": microns(m.getBBox())} for m in macros],
    "pins": pins,
    "flops": len(flops),
    "scan_flops": len(scan),
    "scan_enabled_flops": len(enabled),
    "flops_without_scan": sorted(i.getName() for i in flops if i not in scan),
    "clock_gates": len(gates),
    "scan_enabled_gates": len(gates_enabled),
    "supply_layers": sorted(supply_layers),
    "signal_layers": sorted(signal_layers),
}
with open(os.environ["OUT"], "w") as file:
    json.dump(facts, file, indent=1)
print(f"facts of {len(insts)} instances written to {os.environ['OUT']}")
