# ============================================================================
# scan.py : replaces every flop by its scan twin and enables the gates
# ============================================================================

import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()

scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
assert scan_enable is not None, "no scan enable net"


def driven_by_tie(net):
    return net is not None and any(
        term.isOutputSignal() and term.getInst().getMaster().getName().startswith("TIE")
        for term in net.getITerms())


# Flops
# ASAP7's rising and falling edge flops DFFHQN and DFFLQN have the twins
# SDFH and SDFL with the same drive. The scan input is looped back to the
# flop's own output until the chains are stitched after placement.
replaced = 0
for inst in list(block.getInsts()):
    match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        continue
    edge, drive, flavour = match.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavour}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(nets["QN"])
    replaced += 1

# Clock gates
# Synthesis ties the test enable low; scan shift must open every gate.
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_enable = inst.findITerm("SE")
    if test_enable.getNet() is None or driven_by_tie(test_enable.getNet()):
        test_enable.disconnect()
        test_enable.connect(scan_enable)
        gates += 1

# Tie cells left without a load
removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
    net = output.getNet()
    if net is None or (len(net.getITerms()) == 1 and len(net.getBTerms()) == 0):
        odb.dbInst.destroy(inst)
        if net is not None:
            odb.dbNet.destroy(net)
        removed += 1

block.globalConnect(False, False)

left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
        and not inst.getMaster().getName().startswith(("SDF", "ICG"))]
print(f"flops replaced by scan twins  {replaced:6d}")
print(f"clock gates enabled by scan   {gates:6d}")
print(f"tie cells removed             {removed:6d}")
print(f"flops without scan            {len(left):6d}")
for name in left:
    print(f"    {name}")

odb.write_db(db, os.environ["OUT"])
