# ============================================================================
# scan_stitch.py : stitches the scan chains of a placed level by location
# ============================================================================

import json
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()

scan_in_name = os.environ.get("SCAN_IN", "scan_in")
scan_out_name = os.environ.get("SCAN_OUT", "scan_out")
scan_enable_name = os.environ["SCAN_ENABLE"]
band_rows = int(os.environ.get("SCAN_BAND_ROWS", "4"))
guard_patterns = os.environ.get("SCAN_END_GUARD", "").split()

# Chains of each clock port, e.g. "clk:16,17,18 ring_clk:19"
domains = {}
for entry in os.environ["SCAN_DOMAINS"].split():
    port, chains = entry.split(":")
    domains[port] = [int(chain) for chain in chains.split(",")]

# Chains that pass through hardened blocks, e.g. "rpc_bank=build/rpc_bank/scan_chains.json"
through_records = {}
for entry in os.environ.get("SCAN_THROUGH", "").split():
    master, path = entry.split("=")
    through_records[master] = json.load(open(path))

failures = []


def fail(message):
    failures.append(message)
    print(f"ERROR  {message}")


def master_name(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return master_name(inst).startswith(("BUF", "HB"))


def is_inverter(inst):
    return master_name(inst).startswith(("INV", "CKINV"))


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def output_term(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def driver(net):
    """The output pin or input port that drives a net, or None."""
    if net is None:
        return None
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def trace_back(net, through_gates=False):
    """Source of a net through buffers and inverters (and clock gates), with the inversion count."""
    inversions = 0
    for _ in range(64):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source, inversions
        inst = source.getInst()
        if is_buffer(inst) or is_inverter(inst):
            inversions += is_inverter(inst)
            net = single_input(inst).getNet()
        elif through_gates and master_name(inst).startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return source, inversions
    return None, inversions


# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------

flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and inst.findITerm("SI") is not None
         and inst.findITerm("QN") is not None]
if not flops:
    fail("no scan flop in the database")

domain_of = {}
falling = set()
for flop in flops:
    source, inversions = trace_back(flop.findITerm("CLK").getNet(), through_gates=True)
    if not isinstance(source, odb.dbBTerm):
        fail(f"{flop.getName()}: clock does not trace to a port")
        continue
    domain_of[flop.getName()] = source.getName()
    # SDFL captures on the falling edge, as does SDFH behind an odd inverter count
    if master_name(flop).startswith("SDFL") != (inversions % 2 == 1):
        falling.add(flop.getName())

    enable, _ = trace_back(flop.findITerm("SE").getNet())
    if not (isinstance(enable, odb.dbBTerm) and enable.getName() == scan_enable_name):
        fail(f"{flop.getName()}: scan enable is not {scan_enable_name}")

unnamed = sorted({domain for domain in domain_of.values() if domain not in domains})
for domain in unnamed:
    count = sum(1 for value in domain_of.values() if value == domain)
    fail(f"{count} scan flops on clock {domain}, which SCAN_DOMAINS does not name")

# ----------------------------------------------------------------------------
# Synchronizer stages, kept off chain ends
# ----------------------------------------------------------------------------

# A first stage is named by SCAN_END_GUARD or takes another domain's flop
# straight into D. Its successor is the second stage. Both are kept off chain
# ends, so that no chain puts the foreign signal on its scan output.
first_stages = set()
for flop in flops:
    name = flop.getName()
    if any(pattern in name for pattern in guard_patterns):
        first_stages.add(name)
        continue
    source, _ = trace_back(flop.findITerm("D").getNet())
    if source is not None and not isinstance(source, odb.dbBTerm) and source.getInst().getName() in domain_of:
        if domain_of[source.getInst().getName()] != domain_of.get(name):
            first_stages.add(name)

guarded = set(first_stages)
for flop in flops:
    source, _ = trace_back(flop.findITerm("D").getNet())
    if source is not None and not isinstance(source, odb.dbBTerm) and source.getInst().getName() in first_stages:
        guarded.add(flop.getName())

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

core = block.getCoreArea()
row_height = min((row.getSite().getHeight() for row in block.getRows()), default=270)
band_height = band_rows * row_height


def port_location(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def location(flop):
    box = flop.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def serpentine(members, start):
    """Bands across the members' region, from the edge nearest start, alternating direction."""
    from_top = start[1] > (core.yMin() + core.yMax()) // 2
    bands = {}
    for flop in members:
        x, y = location(flop)
        band = (core.yMax() - y) // band_height if from_top else (y - core.yMin()) // band_height
        bands.setdefault(band, []).append(flop)
    order = []
    xs = [location(flop)[0] for flop in members]
    westward = abs(start[0] - max(xs)) < abs(start[0] - min(xs))
    for band in sorted(bands):
        row = sorted(bands[band], key=lambda flop: location(flop)[0], reverse=westward)
        order.extend(row)
        westward = not westward
    return order


def settle_ends(order):
    """Move guarded flops off both ends of a chain."""
    inner = [index for index, flop in enumerate(order) if flop.getName() not in guarded]
    if not inner:
        return order
    if order[-1].getName() in guarded:
        order.append(order.pop(inner[-1]))
    if order[0].getName() in guarded:
        inner = [index for index, flop in enumerate(order) if flop.getName() not in guarded]
        order.insert(0, order.pop(inner[0]))
    return order


chains = {}
for domain, indices in domains.items():
    members = [flop for flop in flops if domain_of.get(flop.getName()) == domain]
    if len(members) < len(indices):
        fail(f"clock {domain} has {len(members)} scan flops for {len(indices)} chains")
        continue
    starts = {}
    for index in indices:
        starts[index] = port_location(f"{scan_in_name}[{index}]")
        if starts[index] is None:
            fail(f"no port {scan_in_name}[{index}]")
            starts[index] = (core.xMin(), core.yMin())

    # Slabs west to east, one a chain, in the order of their scan inputs
    members.sort(key=lambda flop: location(flop))
    ordered_indices = sorted(indices, key=lambda index: starts[index][0])
    size, extra = divmod(len(members), len(indices))
    position = 0
    for number, index in enumerate(ordered_indices):
        count = size + (1 if number < extra else 0)
        slab = members[position:position + count]
        position += count
        # Falling-edge flops first: each then moves one place a cycle
        early = serpentine([f for f in slab if f.getName() in falling], starts[index]) if falling else []
        late = serpentine([f for f in slab if f.getName() not in falling], starts[index])
        chains[index] = settle_ends(early + late)

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------


def follow_input_buffers(net):
    """The net beyond input buffers that are a port net's only load."""
    for _ in range(16):
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if len(loads) == 1 and is_buffer(loads[0].getInst()):
            onward = output_term(loads[0].getInst()).getNet()
            if onward is None:
                return net
            net = onward
        else:
            return net
    return net


def remove_if_unused(net):
    """Remove a net left without loads, with the tie cells or buffers that drove it."""
    while net is not None and not net.getBTerms() and not any(t.isInputSignal() for t in net.getITerms()):
        source = driver(net)
        odb.dbNet.destroy(net)
        net = None
        if source is not None and not isinstance(source, odb.dbBTerm):
            inst = source.getInst()
            if master_name(inst).startswith("TIE"):
                odb.dbInst.destroy(inst)
            elif is_buffer(inst):
                upstream = single_input(inst).getNet()
                odb.dbInst.destroy(inst)
                net = upstream


def output_net(flop):
    net = flop.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{flop.getName()}_scan")
        flop.findITerm("QN").connect(net)
    return net


stitched = 0
for index, order in sorted(chains.items()):
    port_in = block.findBTerm(f"{scan_in_name}[{index}]")
    port_out = block.findBTerm(f"{scan_out_name}[{index}]")
    if port_in is None or port_out is None:
        fail(f"chain {index} has no scan ports")
        continue
    if port_in.getNet() is None:
        port_in.connect(odb.dbNet.create(block, port_in.getName()))
    previous = follow_input_buffers(port_in.getNet())

    for flop in order:
        term = flop.findITerm("SI")
        term.disconnect()
        term.connect(previous)
        previous = output_net(flop)

    # The last flop drives the port, which takes the net's name
    old = port_out.getNet()
    port_out.disconnect()
    remove_if_unused(old)
    clash = block.findNet(port_out.getName())
    if clash is not None and clash != previous:
        clash.rename(f"{port_out.getName()}_unused")
    previous.rename(port_out.getName())
    port_out.connect(previous)
    stitched += len(order)

# ----------------------------------------------------------------------------
# Chains through hardened blocks
# ----------------------------------------------------------------------------


INVERTING = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI", "XNOR")


def forward_to_port(net):
    """Scan output port reached from a net through combinational cells, with inversions."""
    frontier = [(net, 0)]
    seen = set()
    for _ in range(256):
        onward = []
        for current, inversions in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getName().startswith(scan_out_name):
                    return bterm.getName(), inversions
            for term in current.getITerms():
                inst = term.getInst()
                if not term.isInputSignal() or inst.getMaster().isSequential() or inst.getMaster().isBlock():
                    continue
                output = output_term(inst)
                if output is not None:
                    onward.append((output.getNet(), inversions + master_name(inst).startswith(INVERTING)))
        if not onward:
            return None
        frontier = onward
    return None


records = []
for inst in block.getInsts():
    record = through_records.get(master_name(inst))
    if record is None:
        continue
    for chain in record["chains"]:
        pin_in = inst.findITerm(chain["scan_in"])
        pin_out = inst.findITerm(chain["scan_out"])
        source, inversions_in = trace_back(pin_in.getNet() if pin_in else None)
        reached = forward_to_port(pin_out.getNet() if pin_out else None)
        if not isinstance(source, odb.dbBTerm) or reached is None:
            fail(f"{inst.getName()} chain {chain['chain']} does not reach the top's scan ports")
            continue
        match = re.search(r"\[(\d+)\]$", source.getName())
        out_match = re.search(r"\[(\d+)\]$", reached[0])
        if match is None or out_match is None or match.group(1) != out_match.group(1):
            fail(f"{inst.getName()} chain {chain['chain']} runs from {source.getName()} to {reached[0]}")
            continue
        inverting = (chain["inverting"] + inversions_in + reached[1]) % 2 == 1
        records.append({"chain": int(match.group(1)), "scan_in": source.getName(), "scan_out": reached[0],
                        "clock": chain["clock"], "length": chain["length"], "inverting": inverting,
                        "through": inst.getName(), "block_chain": chain["chain"]})

# Each SDF stage puts QN on the next scan input, so a chain inverts once a flop.
for index, order in sorted(chains.items()):
    records.append({"chain": index, "scan_in": f"{scan_in_name}[{index}]", "scan_out": f"{scan_out_name}[{index}]",
                    "clock": domain_of[order[0].getName()], "length": len(order),
                    "inverting": len(order) % 2 == 1,
                    "guarded_inside": sum(1 for flop in order if flop.getName() in guarded),
                    "flops": [flop.getName() for flop in order]})
records.sort(key=lambda record: record["chain"])

indices = [record["chain"] for record in records]
if len(set(indices)) != len(indices):
    fail(f"chain numbers repeat: {indices}")
for record in records:
    if "flops" in record:
        ends = (record["flops"][0], record["flops"][-1])
        if any(name in guarded for name in ends):
            fail(f"chain {record['chain']} ends on a synchronizer stage")
        if len({domain_of[name] for name in record["flops"]}) != 1:
            fail(f"chain {record['chain']} mixes clocks")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"scan flops                 {len(flops):6d}")
print(f"stitched                   {stitched:6d}")
print(f"kept off chain ends        {len(guarded):6d}")
print(f"falling-edge flops         {len(falling):6d}")
print()
print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverting':<9}  through")
for record in records:
    print(f"{record['chain']:5d}  {record['clock']:<10} {record['length']:6d}  "
          f"{'yes' if record['inverting'] else 'no':<9}  {record.get('through', '-')}")

if failures:
    print(f"scan_stitch: {len(failures)} errors, nothing written")
    sys.exit(1)

with open(os.environ["SCAN_RECORD"], "w") as file:
    json.dump({"design": block.getName(), "database": os.environ["IN"], "chains": records}, file, indent=1)
odb.write_db(db, os.environ["OUT"])
