# scan chain lengths, lockup latches at changes of clock branch, the chains' share of routed signal
# wire, the spare flops' clock leaves and the SLVT share, on the routed layout
import os
import sys

import odb
from openroad import Design, Tech

CHAINS = 16
BALANCE = 0.01
WIRE_SHARE = 0.04
SLVT_SHARE = 0.35
LOCKUP_PREFIX = "scan_lockup_"
SPARE_PREFIX = "spare_"
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
CORE_CLOCK = "clk"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []

# spares in use are scan flops like any other, and the other spares stay off the chains
used = []
for line in open(os.environ["USED_SPARES"]):
    name = line.strip()
    if not name or line.startswith("#"):
        continue
    if len(name.split()) != 1 or not name.startswith(SPARE_PREFIX) or block.findInst(name) is None:
        failures.append("%s: %s is no spare cell of the layout" % (os.environ["USED_SPARES"], name))
    elif name in used:
        failures.append("%s: %s is listed twice" % (os.environ["USED_SPARES"], name))
    else:
        used.append(name)


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB", "INV"))


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# a load serves the scan alone if it is a scan input, a lockup latch's data input, a scan output port,
# or a buffer or inverter whose own loads all serve the scan alone
scan_only_memo = {}


def net_serves_scan_only(net):
    key = net.getName()
    if key in scan_only_memo:
        return scan_only_memo[key]
    scan_only_memo[key] = False
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    result = bool(loads or ports)
    for bterm in ports:
        result = result and bterm.getName().startswith("scan_out")
    for iterm in loads:
        result = result and load_serves_scan_only(iterm)
    scan_only_memo[key] = result
    return result


def load_serves_scan_only(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if pin == "SI":
        return True
    if inst.getName().startswith(LOCKUP_PREFIX) and pin == "D":
        return True
    if is_repeater(inst):
        out = output_of(inst)
        return out is not None and out.getNet() is not None and net_serves_scan_only(out.getNet())
    return False


# routed wire of a net as a graph of points; a via joins its two layers at one point
def wire_graph(net):
    wire = net.getWire()
    nodes = {}
    edges = []
    if wire is None:
        return nodes, edges
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    by_id = {}
    current = None
    layer = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            current = None
        elif op == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            current = by_id.get(decoder.getJunctionValue())
            if current is not None and current[2] != layer.getName():
                current = (current[0], current[1], layer.getName())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            node = (point[0], point[1], layer.getName())
            nodes.setdefault(node, set())
            if current is not None and current != node:
                length = abs(node[0] - current[0]) + abs(node[1] - current[1])
                edges.append((current, node, length))
            current = node
            by_id[decoder.getJunctionId()] = node
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            other = top if current[2] == bottom else bottom
            node = (current[0], current[1], other)
            nodes.setdefault(node, set())
            edges.append((current, node, 0))
            current = node
            layer = tech.getDB().getTech().findLayer(other)
            by_id[decoder.getJunctionId()] = node
        op = decoder.next()
    return nodes, edges


def pin_nodes(nodes, box, layers):
    return {node for node in nodes if node[2] in layers and box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()}


# length of the wire that joins the given points, found by cutting away every leaf that is none of them
def spanning_length(nodes, edges, terminals):
    if len(terminals) < 2:
        return 0
    adjacent = {node: {} for node in nodes}
    for a, b, length in edges:
        if a == b:
            continue
        adjacent[a][b] = length
        adjacent[b][a] = length
    leaves = [node for node, near in adjacent.items() if len(near) <= 1 and node not in terminals]
    while leaves:
        node = leaves.pop()
        if node not in adjacent:
            continue
        for other in list(adjacent[node]):
            del adjacent[other][node]
            if len(adjacent[other]) <= 1 and other not in terminals:
                leaves.append(other)
        del adjacent[node]
    return sum(length for node, near in adjacent.items() for length in near.values()) / 2


def terminal_nodes(nodes, iterm=None, bterm=None):
    found = set()
    shapes = []
    if iterm is not None:
        layers = {box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for box in mpin.getGeometry() if box.getTechLayer() is not None}
        for layer in layers:
            shapes.append((iterm.getBBox(), layer))
    else:
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.append((rect, box.getTechLayer().getName()))
    for rect, layer in shapes:
        found |= pin_nodes(nodes, rect, {layer})
    return found


# the scan enable's buffer tree
enable_nets = set()
pending = [block.findBTerm("scan_en").getNet()]
while pending:
    net = pending.pop()
    if net is None or net.getName() in enable_nets:
        continue
    enable_nets.add(net.getName())
    for iterm in net.getITerms():
        # the repair may drive the enable through a clock inverter
        if iterm.isInputSignal() and (is_repeater(iterm.getInst()) or iterm.getInst().getMaster().getName().startswith("CKINV")):
            out = output_of(iterm.getInst())
            pending.append(out.getNet() if out is not None else None)

signal_wire = 0
chain_wire = 0
enable_wire = 0
unmatched = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = wire.getLength()
    signal_wire += length
    if net.getName() in enable_nets:
        enable_wire += length
    scan_loads = []
    other_terminals = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock() or iterm.getSigType() in ("POWER", "GROUND"):
            other_terminals.append(("iterm", iterm))
        elif iterm.isInputSignal() and load_serves_scan_only(iterm):
            scan_loads.append(("iterm", iterm))
        else:
            other_terminals.append(("iterm", iterm))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            scan_loads.append(("bterm", bterm))
        else:
            other_terminals.append(("bterm", bterm))
    if not scan_loads:
        continue
    nodes, edges = wire_graph(net)
    def nodes_of(item):
        kind, term = item
        return terminal_nodes(nodes, iterm=term) if kind == "iterm" else terminal_nodes(nodes, bterm=term)
    scan_points = set()
    other_points = set()
    for item in scan_loads:
        points = nodes_of(item)
        unmatched += not points
        scan_points |= points
    for item in other_terminals:
        points = nodes_of(item)
        other_points |= points
    all_length = spanning_length(nodes, edges, scan_points | other_points)
    # a net that carries only scan, with its driver as the one other pin, counts in full
    other_length = spanning_length(nodes, edges, other_points) if len(other_terminals) > 1 else 0
    chain_wire += max(all_length - other_length, 0)

# chains, from each scan input through the scan inputs of its flops to its scan output; buffers and
# inverters that the repair put on a flop's output are passed, whatever else they drive
def scan_successor(net, chain):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == "scan_out[%d]" % chain for bterm in net.getBTerms()):
            return "end", None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                return "flop", inst
            if inst.getName().startswith(LOCKUP_PREFIX) and pin == "D":
                return "latch", inst
            if is_repeater(inst):
                out = output_of(inst)
                pending.append(out.getNet() if out is not None else None)
    return None, None


# clock branch of a cell: the first clock gate or clock mux on the way back from its clock pin
# through the tree's buffers and inverters, or the clock port
def clock_branch(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith(("ICG", "AO22")):
            return driver.getName()
        if not is_repeater(driver):
            return None
        net = driver.findITerm("A").getNet()
    return None


lengths = []
chains = []
for chain in range(CHAINS):
    bterm = block.findBTerm("scan_in[%d]" % chain)
    net = bterm.getNet() if bterm else None
    flops = 0
    kind = None
    visited = set()
    elements = []
    while net is not None:
        kind, inst = scan_successor(net, chain)
        if kind in (None, "end") or inst.getName() in visited:
            break
        visited.add(inst.getName())
        flops += kind == "flop"
        elements.append((kind, inst.getName(), clock_branch(inst)))
        out = output_of(inst)
        net = out.getNet() if out is not None else None
    lengths.append(flops)
    chains.append(elements)
    if kind != "end":
        failures.append("chain %d ends after %d flops without reaching scan_out[%d]" % (chain, flops, chain))

# a lockup latch at every change of clock branch, on the launching flop's branch, and nowhere else
lockups = 0
runs = 0
for chain, elements in enumerate(chains):
    previous = None
    latch = None
    for kind, name, branch in elements:
        if branch is None:
            failures.append("chain %d: the clock of %s comes from no clock gate, mux or port" % (chain, name))
        if name.startswith(SPARE_PREFIX) and name not in used:
            failures.append("chain %d passes the spare cell %s" % (chain, name))
        if kind == "latch":
            lockups += 1
            if previous is None or branch != previous[1]:
                failures.append("chain %d: lockup latch %s is not on the branch of the flop before it" % (chain, name))
            latch = name
            continue
        if previous is not None:
            if branch != previous[1] and latch is None:
                failures.append("chain %d: %s and %s are on different clock branches with no lockup latch" % (chain, previous[0], name))
            if branch == previous[1] and latch is not None:
                failures.append("chain %d: lockup latch %s lies between two flops of one clock branch" % (chain, latch))
        if previous is None or branch != previous[1]:
            runs += 1
        previous = (name, branch)
        latch = None
def free(name):
    return name.startswith(SPARE_PREFIX) and name not in used


spares = sum(free(inst.getName()) for inst in block.getInsts())
spares_on_chains = sum(free(name) for elements in chains for _, name, _ in elements)
on_chains = {name for elements in chains for _, name, _ in elements}
used_flops = [name for name in used if block.findInst(name).getMaster().getName().startswith("SDF")]
for name in used_flops:
    if name not in on_chains:
        failures.append("spare flop %s is listed as used but is on no chain" % name)

# a free spare flop is clocked from the leaf of its nearest functional flop on the ungated core clock, by
# the distance between cell centres; at a tie any of the nearest will do
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


leaf_flops = []
spare_flops = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith(FLOP_PREFIXES):
        continue
    if free(inst.getName()):
        spare_flops.append(inst)
    elif not inst.getName().startswith(SPARE_PREFIX) and clock_branch(inst) == CORE_CLOCK:
        leaf_flops.append((centre(inst), inst.findITerm("CLK").getNet().getName()))
if not spare_flops or not leaf_flops:
    failures.append("%d free spare flops and %d flops on the ungated %s" % (len(spare_flops), len(leaf_flops), CORE_CLOCK))
spare_distance = 0
spares_off_leaf = 0
for inst in spare_flops if leaf_flops else []:
    x, y = centre(inst)
    distances = [(abs(point[0] - x) + abs(point[1] - y), net) for point, net in leaf_flops]
    nearest = min(distance for distance, _ in distances)
    leaves = sorted({net for distance, net in distances if distance == nearest})
    spare_distance = max(spare_distance, nearest)
    net = inst.findITerm("CLK").getNet()
    if net is None or net.getName() not in leaves:
        spares_off_leaf += 1
        failures.append("spare flop %s is clocked from %s, not from the leaf of its nearest flop %.2f um away (%s)" % (
            inst.getName(), net.getName() if net else "no net", nearest / dbu, " ".join(leaves)))

# cells by threshold voltage, macros and physical cells aside
cells = 0
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(PHYSICAL):
        continue
    cells += 1
    slvt += master.getName().endswith("_SL")

share = chain_wire / signal_wire if signal_wire else 1.0
spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
print("chain lengths: %s" % " ".join(str(length) for length in lengths))
print("chain lengths: %d to %d flops, spread %.2f%% of the longest (limit %.0f%%)" % (min(lengths), max(lengths), 100 * spread, 100 * BALANCE))
print("lockup latches: %d, at every change of clock branch, between %d runs of one branch" % (lockups, runs))
print("spare cells: %d, %d of them on a chain" % (spares, spares_on_chains))
print("spare flops: %d free, %d of them off the leaf of their nearest flop, farthest %.2f um" % (len(spare_flops), spares_off_leaf, spare_distance / dbu))
if used:
    print("used spare cells: %d, %d of them scan flops, %d of those on a chain" % (len(used), len(used_flops), len(on_chains.intersection(used_flops))))
print("scan chain wire: %.0f um of %.0f um of routed signal wire, %.2f%% (limit %.0f%%)" % (chain_wire / dbu, signal_wire / dbu, 100 * share, 100 * WIRE_SHARE))
print("scan enable wire: %.0f um, %.2f%% (not judged)" % (enable_wire / dbu, 100 * enable_wire / signal_wire if signal_wire else 0))
print("scan chain and enable wire: %.0f um, %.2f%% (not judged)" % ((chain_wire + enable_wire) / dbu, 100 * (chain_wire + enable_wire) / signal_wire if signal_wire else 0))
print("SLVT cells: %d of %d, %.1f%% (limit %.0f%%)" % (slvt, cells, 100.0 * slvt / cells, 100 * SLVT_SHARE))
if unmatched:
    failures.append("%d scan loads have no routed wire at their pin" % unmatched)
if spread > BALANCE:
    failures.append("chain lengths differ by more than %.0f%%" % (100 * BALANCE))
if share >= WIRE_SHARE:
    failures.append("scan chain wire is %.2f%% of routed signal wire" % (100 * share))
if slvt > SLVT_SHARE * cells:
    failures.append("SLVT cells are %.1f%% of cells" % (100.0 * slvt / cells))
for failure in failures:
    print("FAIL: " + failure)
sys.exit(1 if failures else 0)
