"""Scan chain stitching by location"""

import argparse
import math
import os
import pathlib
import re
import sys
import time

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="openroad -python flow/scan_stitch.py")
parser.add_argument("--input", required=True, help="placed database")
parser.add_argument("--output", required=True, help="stitched database")
parser.add_argument("--chains", required=True, help="chain list to write")
parser.add_argument("--count", type=int, default=8, help="number of chains")
arguments = parser.parse_args()

started = time.time()


def fail(message):
    print(f"scan_stitch: ERROR {message}")
    sys.exit(1)


def log(message):
    print(f"scan_stitch: {message}", flush=True)


tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ.get('FLOW_SETTINGS') or pathlib.Path(__file__).resolve().parent / 'settings.tcl'}")
scan_flop = design.evalTclString("set scan_flop_prefix")
scan_enable = design.evalTclString("set scan_enable_port")
design.readDb(arguments.input)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
log(f"read {arguments.input}")

# Release the nets held unbuffered for placement, and hold them again after stitching
# OpenDB refuses to connect a pin to or from a dont_touch net, and the synchronizer's first stage takes its scan
# input from there.
held_nets = [net for net in block.getNets() if net.isDoNotTouch()]
for net in held_nets:
    net.setDoNotTouch(False)
log(f"{len(held_nets)} held nets released for stitching")

# Refuse a database that already holds chains
if any(inst.getName().startswith(("scan_lockup_", "scan_out_gate_")) for inst in block.getInsts()):
    fail("the database is already stitched")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_of(net):
    for bterm in net.getBTerms():
        return bterm
    return None


# Find the clock tree of each flop
# Walk back from the clock pin through buffers, inverters and clock gates to a clock mux or a port. A mux counts
# as its functional input (A0), so each tree is named after its functional clock port.
passing_pins = {"buf": "A", "clkbuf": "A", "inv": "A", "clkinv": "A", "clkinvlp": "A", "dlygate4sd1": "A",
                "dlygate4sd3": "A", "dlymetal6s2s": "A", "clkdlybuf4s15": "A", "clkdlybuf4s18": "A",
                "clkdlybuf4s25": "A", "clkdlybuf4s50": "A", "dlclkp": "CLK", "sdlclkp": "CLK", "mux2": "A0",
                "mux2i": "A0"}
cell_type = re.compile(r"^sky130_fd_sc_hd__([a-z0-9]+?)(_\d+)?$")
tree_of_net = {}


def clock_tree(net):
    walked = []
    while net is not None and net.getName() not in tree_of_net:
        walked.append(net.getName())
        port = port_of(net)
        if port is not None:
            tree = port.getName()
            break
        source = driver(net)
        match = cell_type.match(source.getInst().getMaster().getName()) if source else None
        if match is None or match.group(1) not in passing_pins:
            tree = "unknown"
            break
        net = source.getInst().findITerm(passing_pins[match.group(1)]).getNet()
    else:
        tree = tree_of_net[net.getName()] if net is not None else "unknown"
    for name in walked:
        tree_of_net[name] = tree
    return tree


# Collect the scan flops
flops = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(scan_flop):
        flops.append(inst)
if not flops:
    fail(f"no {scan_flop}* cells")
others = [inst.getName() for inst in block.getInsts()
          if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(scan_flop)
          and not inst.getMaster().isBlock() and "clkp" not in inst.getMaster().getName()]
if others:
    fail(f"{len(others)} sequential cells without scan, first {others[0]}")

domain = {}
for inst in flops:
    domain[inst.getName()] = clock_tree(inst.findITerm("CLK").getNet())
unknown = [name for name, tree in domain.items() if tree == "unknown"]
if unknown:
    fail(f"{len(unknown)} flops with no traceable clock tree, first {unknown[0]}")
sizes = {}
for tree in domain.values():
    sizes[tree] = sizes.get(tree, 0) + 1
log(f"{len(flops)} scan flops: " + ", ".join(f"{count} on {tree}" for tree, count in sorted(sizes.items())))

# Check every scan enable
# The flow may have buffered the port already, so an enable counts when buffers lead back to the port.
enable_port = block.findBTerm(scan_enable)
mode_port = block.findBTerm("scan_mode")
if enable_port is None or mode_port is None:
    fail(f"no port {scan_enable} or scan_mode")


def source_port(net):
    for _ in range(32):
        if net is None:
            return None
        port = port_of(net)
        if port is not None:
            return port.getName()
        source = driver(net)
        if source is None or not re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+$", source.getInst().getMaster().getName()):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


enable_pins = [inst.findITerm("SCE") for inst in block.getInsts()
               if inst.getMaster().getName().startswith((scan_flop, "sky130_fd_sc_hd__sdlclkp"))]
rewired = 0
for iterm in enable_pins:
    if source_port(iterm.getNet()) != scan_enable:
        iterm.disconnect()
        iterm.connect(enable_port.getNet())
        rewired += 1
log(f"{len(enable_pins)} scan enable pins, {rewired} rejoined to {scan_enable}")

# Pair each synchronizer's first stage with its second
# The pair is stitched as one unit, so the first stage feeds only the second and never ends a chain.
first_stage = re.compile(r"(^|\.)stage1(\$|$)")
by_data_net = {}
for inst in flops:
    net = inst.findITerm("D").getNet()
    if net is not None:
        by_data_net.setdefault(net.getName(), []).append(inst)
units = []
paired = set()
for inst in flops:
    if not first_stage.search(inst.getName()):
        continue
    prefix = inst.getName()[:first_stage.search(inst.getName()).start(0) + 1]
    followers = [other for other in by_data_net.get(inst.findITerm("Q").getNet().getName(), [])
                 if other.getName() != inst.getName() and other.getName().startswith(prefix)
                 and domain[other.getName()] == domain[inst.getName()]]
    if len(followers) != 1:
        fail(f"synchronizer {inst.getName()} has {len(followers)} second stages")
    units.append([inst, followers[0]])
    paired.update((inst.getName(), followers[0].getName()))
for inst in flops:
    if inst.getName() not in paired:
        units.append([inst])
log(f"{len(units)} units, {len(paired) // 2} of them synchronizer pairs")


def unit_location(unit):
    points = [centre(inst) for inst in unit]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Find the scan ports
# OpenDB keeps bus bits with escaped brackets, so compare names without the escapes.
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
scan_in = []
scan_out = []
for index in range(arguments.count):
    port_in = ports.get(f"scan_in[{index}]")
    port_out = ports.get(f"scan_out[{index}]")
    if port_in is None or port_out is None:
        fail(f"no port scan_in[{index}] or scan_out[{index}]")
    scan_in.append(port_in)
    scan_out.append(port_out)


def port_location(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


pin_centre = numpy.mean([port_location(bterm) for bterm in scan_in + scan_out], axis=0)

# Set the chain lengths, balanced to within one flop
total = len(flops)
lengths = [total // arguments.count + (1 if index < total % arguments.count else 0) for index in range(arguments.count)]

# Give the smaller trees the first chains
# The largest tree fills the rest, so each tree boundary inside a chain costs one lockup latch.
trees = sorted(sizes, key=lambda tree: sizes[tree])
major = trees[-1]
chain_units = [[] for _ in range(arguments.count)]
room = list(lengths)
chain = 0
for tree in trees[:-1]:
    pending = sorted((unit for unit in units if domain[unit[0].getName()] == tree),
                     key=lambda unit: math.atan2(unit_location(unit)[1] - pin_centre[1],
                                                 unit_location(unit)[0] - pin_centre[0]))
    while pending:
        if room[chain] == 0:
            chain += 1
        unit = next((unit for unit in pending if len(unit) <= room[chain]), None)
        if unit is None:
            chain += 1
            continue
        pending.remove(unit)
        chain_units[chain].append(unit)
        room[chain] -= len(unit)


# Split the largest tree into strips from west to east, one a chain
# A chain that already holds other trees takes the strip nearest to them.
def strips(major_units, order):
    groups = [[] for _ in range(arguments.count)]
    queue = sorted(major_units, key=lambda unit: unit_location(unit)[0])
    position = 0
    for chain in order:
        need = room[chain]
        while need > 0 and position < len(queue):
            unit = queue[position]
            if len(unit) > need:
                swap = next((later for later in range(position + 1, len(queue)) if len(queue[later]) <= need), None)
                if swap is None:
                    break
                queue[position], queue[swap] = queue[swap], queue[position]
                unit = queue[position]
            groups[chain].append(unit)
            need -= len(unit)
            position += 1
    return groups if position == len(queue) else None


major_units = [unit for unit in units if domain[unit[0].getName()] == major]
mixed = [chain for chain in range(arguments.count) if chain_units[chain]]
pure = [chain for chain in range(arguments.count) if not chain_units[chain]]
best = None
for slot in range(len(pure) + 1):
    order = pure[:slot] + mixed + pure[slot:]
    groups = strips(major_units, order)
    if groups is None:
        continue
    cost = 0.0
    for chain in mixed:
        if groups[chain]:
            own = numpy.mean([unit_location(unit) for unit in chain_units[chain]], axis=0)
            strip = numpy.mean([unit_location(unit) for unit in groups[chain]], axis=0)
            cost += abs(own[0] - strip[0])
    if best is None or cost < best[0]:
        best = (cost, order, groups)
if best is None:
    fail("the units do not fit the chain lengths")
_, chain_order, groups = best
for chain in range(arguments.count):
    chain_units[chain].extend(groups[chain])


# Order each segment as a short open path
# Nearest neighbour first, then 2-opt moves over the ten nearest neighbours of each point.
def short_path(points, start, end):
    count = len(points)
    nodes = numpy.vstack([start, points, end if end is not None else start])
    remaining = list(range(1, count + 1))
    path = [0]
    while remaining:
        last = nodes[path[-1]]
        candidates = nodes[remaining]
        nearest = int(numpy.argmin(numpy.abs(candidates - last).sum(axis=1)))
        path.append(remaining.pop(nearest))
    path.append(count + 1)
    if count < 3:
        return [node - 1 for node in path[1:-1]]
    free_end = end is None
    reach = min(10, count)
    inner = nodes[1:count + 1]
    neighbours = []
    for index in range(count):
        distance = numpy.abs(inner - inner[index]).sum(axis=1)
        distance[index] = numpy.inf
        neighbours.append(numpy.argpartition(distance, reach - 1)[:reach] + 1)
    path = numpy.array(path)
    position = numpy.empty(count + 2, dtype=int)
    position[path] = numpy.arange(count + 2)

    def length(a, b):
        if free_end and (a == count + 1 or b == count + 1):
            return 0.0
        return abs(nodes[a][0] - nodes[b][0]) + abs(nodes[a][1] - nodes[b][1])

    improved = True
    while improved:
        improved = False
        for first in range(count + 1):
            a = path[first]
            b = path[first + 1]
            for c in neighbours[a - 1] if a else ():
                other = position[c]
                low, high = min(first, other), max(first, other)
                if high - low < 2 or high >= count + 1:
                    continue
                p, q = path[low], path[low + 1]
                r, s = path[high], path[high + 1]
                gain = length(p, q) + length(r, s) - length(p, r) - length(q, s)
                if gain > 1e-6:
                    path[low + 1:high + 1] = path[low + 1:high + 1][::-1].copy()
                    position[path[low + 1:high + 1]] = numpy.arange(low + 1, high + 1)
                    improved = True
                    break
    return [int(node) - 1 for node in path[1:-1]]


chains = []
for index, chain in enumerate(chain_order):
    start = numpy.array(port_location(scan_in[index]))
    end = numpy.array(port_location(scan_out[index]))
    segments = []
    for tree in trees:
        members = [unit for unit in chain_units[chain] if domain[unit[0].getName()] == tree]
        if members:
            segments.append(members)
    ordered = []
    for number, members in enumerate(segments):
        points = numpy.array([unit_location(unit) for unit in members])
        last = number == len(segments) - 1
        sequence = short_path(points, start, end if last else None)
        for position in sequence:
            ordered.extend(members[position])
        start = numpy.array(centre(ordered[-1]))
    chains.append(ordered)

# Check the balance and the synchronizer rule
found = [len(chain) for chain in chains]
if max(found) - min(found) > 1 or sum(found) != total:
    fail(f"chain lengths {found} for {total} flops")
for index, chain in enumerate(chains):
    if first_stage.search(chain[-1].getName()):
        fail(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")

lockup_cell = "sky130_fd_sc_hd__dlxtn_1"
gate_cell = "sky130_fd_sc_hd__and2_2"
lockup_master = db.findMaster(lockup_cell)
gate_master = db.findMaster(gate_cell)
if lockup_master is None or gate_master is None:
    fail(f"no master {lockup_cell} or {gate_cell}")


def place_near(inst, x, y):
    core = block.getCoreArea()
    x = min(max(int(x * dbu), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y * dbu), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def output_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin.lower()}")
        inst.findITerm(pin).connect(net)
    return net


# Stitch each chain
# A lockup latch goes wherever the clock tree changes. It is open while the clock of the flop before it is low,
# so the bit launched at a rising edge reaches the next tree half a cycle later and no shift cycle is added.
records = []
lockup_counts = []
wire_lengths = []
for index, chain in enumerate(chains):
    net = scan_in[index].getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in[index].connect(net)
    previous = None
    lockups = 0
    wire = 0.0
    last_point = port_location(scan_in[index])
    for order, inst in enumerate(chain):
        tree = domain[inst.getName()]
        if previous is not None and domain[previous.getName()] != tree:
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}_{lockups}")
            place_near(latch, *centre(previous))
            latch.findITerm("D").connect(net)
            latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
            net = odb.dbNet_create(block, f"scan_lockup_{index}_{lockups}_q")
            latch.findITerm("Q").connect(net)
            records.append((index, "-", latch.getName(), domain[previous.getName()], lockup_cell))
            lockups += 1
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(net)
        records.append((index, order, inst.getName(), tree, inst.getMaster().getName()))
        point = centre(inst)
        wire += abs(point[0] - last_point[0]) + abs(point[1] - last_point[1])
        last_point = point
        net = output_net(inst, "Q")
        previous = inst

    # Gate the chain output with scan_mode beside its port
    port_net = scan_out[index].getNet()
    if port_net is None:
        port_net = odb.dbNet_create(block, f"scan_out[{index}]")
        scan_out[index].connect(port_net)
    for iterm in list(port_net.getITerms()):
        if iterm.isOutputSignal():
            tie = iterm.getInst()
            iterm.disconnect()
            loaded = any(any(not other.isOutputSignal() for other in out.getNet().getITerms())
                         or any(True for _ in out.getNet().getBTerms())
                         for out in tie.getITerms() if out.isOutputSignal() and out.getNet() is not None)
            if not loaded and tie.getMaster().getName().startswith("sky130_fd_sc_hd__conb"):
                odb.dbInst_destroy(tie)
    gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{index}")
    out_x, out_y = port_location(scan_out[index])
    place_near(gate, out_x, out_y)
    gate.findITerm("A").connect(net)
    gate.findITerm("B").connect(mode_port.getNet())
    gate.findITerm("X").connect(port_net)
    wire += abs(out_x - last_point[0]) + abs(out_y - last_point[1])
    lockup_counts.append(lockups)
    wire_lengths.append(wire)

# Write the chain list
with open(arguments.chains, "w") as listing:
    listing.write("# Scan chains of sdadc_dbe, generated by flow/scan_stitch.py; do not edit\n")
    listing.write(f"# from {arguments.input}\n")
    listing.write("# chain order instance clock_tree cell (order - marks a lockup latch, which adds no shift cycle)\n")
    for record in records:
        listing.write(" ".join(str(field).replace("\\", "") for field in record) + "\n")

# Report
for index, chain in enumerate(chains):
    trees_in_chain = sorted({domain[inst.getName()] for inst in chain})
    log(f"chain {index}: {len(chain)} flops, {lockup_counts[index]} lockup latches, "
        f"{'+'.join(trees_in_chain)}, {wire_lengths[index] / 1000:.1f} mm of scan wire (Manhattan)")
log(f"total {total} flops in {arguments.count} chains, lengths {min(found)} to {max(found)}, "
    f"{sum(lockup_counts)} lockup latches, {sum(wire_lengths) / 1000:.1f} mm")
# Join the new gates and latches to the supplies
design.evalTclString("global_connect")
for net in held_nets:
    net.setDoNotTouch(True)
design.writeDb(arguments.output)
log(f"wrote {arguments.output} and {arguments.chains} in {time.time() - started:.1f} s")
