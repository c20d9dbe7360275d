"""Spare cell field"""

import argparse
import math
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="add clusters of spare cells over the globally placed logic")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"spares: ERROR {message}")
    sys.exit(1)


def log(message):
    print(f"spares: {message}", flush=True)


tech = Tech()
design = Design(tech)
settings_file = os.environ.get("FLOW_SETTINGS")
if not settings_file:
    fail("FLOW_SETTINGS is not set")
design.evalTclString(f"source {settings_file}")


def setting(name):
    return design.evalTclString(f"set {name}")


design.readDb(arguments.input)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
log(f"read {arguments.input}")

if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    fail("the database already holds spare cells")

# Read the cluster contents
# Each entry is a cell and a count. The tie cell comes last and ties every spare input of its cluster.
contents = setting("spare_cells").split()
contents = [(f"sky130_fd_sc_hd__{contents[i]}", int(contents[i + 1])) for i in range(0, len(contents), 2)]
masters = {}
for name, _ in contents:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"no master {name}")
tie_master = db.findMaster(setting("tie_cell"))
flop_master = next(master for master in masters.values() if master.isSequential())
cluster_area = sum(masters[name].getWidth() * masters[name].getHeight() * count for name, count in contents)
cluster_area += tie_master.getWidth() * tie_master.getHeight()
cluster_area /= dbu * dbu
log(f"cluster of {sum(count for _, count in contents) + 1} cells, {cluster_area:.1f} um2")

# Find the functional cells and the hard blockages
# Taps, ties and fill do not count for the reach, because no change of function starts at one.
functional = []
logic_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    logic_area += master.getWidth() * master.getHeight()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    if master.getName() in (setting("tap_cell"), setting("tie_cell")):
        continue
    box = inst.getBBox()
    functional.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
functional = numpy.array(functional)
logic_area /= dbu * dbu
blocked = []
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
log(f"{len(functional)} functional cells, {logic_area:.0f} um2 of standard cells, {len(blocked)} hard blockages")
row_height = int(round(float(setting("row_height")) * dbu))


def is_free(x, y, margin):
    point_x = x * dbu
    point_y = y * dbu
    reach = margin * dbu
    if not (core.xMin() + reach <= point_x <= core.xMax() - reach and core.yMin() + row_height <= point_y <= core.yMax() - row_height):
        return False
    return not any(x1 - reach <= point_x <= x2 + reach and y1 - reach <= point_y <= y2 + reach
                   for x1, y1, x2, y2 in blocked)


# Move a point to the nearest place outside the macros and halos, searching rings 2 um apart
def settle(x, y):
    if is_free(x, y, cluster_margin):
        return (x, y)
    for step in range(1, 200):
        radius = 2.0 * step
        for angle in numpy.linspace(0, 2 * math.pi, 8 * step, endpoint=False):
            point = (x + radius * math.cos(angle), y + radius * math.sin(angle))
            if is_free(*point, cluster_margin):
                return point
    return None


cluster_margin = float(setting("spare_cluster_margin"))
reach = float(setting("spare_reach")) - float(setting("spare_reach_margin"))
pitch = float(setting("spare_pitch"))
centres = []
domains = []

# Put a pclk cluster at the centre of each pclk unit's registers
# The clock net of each domain is the output of its clock mux, which also drives the domain's ungated flops.
clock_nets = {}
for clock in ("clk_core", "pclk"):
    port = block.findBTerm(clock)
    mux = next(iter(port.getNet().getITerms())).getInst()
    clock_nets[clock] = mux.findITerm("X").getNet()
    log(f"{clock}: spare flops join {clock_nets[clock].getName()}, driven by {mux.getName()}")
for unit in setting("spare_pclk_units").split():
    points = []
    for iterm in clock_nets["pclk"].getITerms():
        inst = iterm.getInst()
        if inst.getName().startswith(unit + ".") and inst.getMaster().isSequential():
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not points:
        fail(f"no pclk flop in {unit}")
    centre = settle(*numpy.mean(points, axis=0))
    if centre is None:
        fail(f"no room for a cluster beside {unit}")
    if any(math.hypot(centre[0] - x, centre[1] - y) < pitch / 4 for x, y in centres):
        continue
    centres.append(centre)
    domains.append("pclk")
    log(f"pclk cluster beside {unit} at ({centre[0]:.1f}, {centre[1]:.1f}), {len(points)} flops")

# Lay a staggered grid over the core
# Alternate rows are offset by half the pitch and stand pitch * sqrt(3) / 2 apart, so every point lies within
# pitch / sqrt(3) of a node. A node on a macro or in a halo moves to the nearest logic that has room, and a node
# with no logic within its reach is dropped.
row_pitch = pitch * math.sqrt(3) / 2
x0, y0, x1, y1 = core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu
rows = max(1, round((y1 - y0) / row_pitch))
row_step = (y1 - y0) / rows
for row in range(rows):
    y = y0 + row_step * (row + 0.5)
    offset = pitch / 2 if row % 2 else 0.0
    x = x0 + offset
    while x < x1:
        near = numpy.hypot(functional[:, 0] - x, functional[:, 1] - y) < reach
        if near.any():
            centre = settle(x, y)
            if centre is not None and not any(math.hypot(centre[0] - cx, centre[1] - cy) < pitch / 4
                                              for cx, cy in centres):
                centres.append(centre)
                domains.append("clk_core")
        x += pitch
log(f"{len(centres)} clusters from the grid at a pitch of {pitch:.0f} um")


# Add a cluster beside the farthest uncovered logic until every functional cell is within reach
def distances():
    points = numpy.array(centres)
    return numpy.min(numpy.hypot(functional[:, 0, None] - points[None, :, 0],
                                 functional[:, 1, None] - points[None, :, 1]), axis=1)


added = 0
while True:
    distance = distances()
    farthest = int(numpy.argmax(distance))
    if distance[farthest] <= reach:
        break
    # Centre the new cluster on the uncovered logic around the farthest cell
    x, y = functional[farthest]
    around = (numpy.hypot(functional[:, 0] - x, functional[:, 1] - y) < reach) & (distance > reach)
    centre = settle(*numpy.mean(functional[around], axis=0))
    if centre is None or math.hypot(centre[0] - x, centre[1] - y) > reach:
        centre = settle(x, y)
    if centre is None or any(math.hypot(centre[0] - cx, centre[1] - cy) < 1 for cx, cy in centres):
        fail(f"no room for a cluster near ({x:.1f}, {y:.1f})")
    centres.append(centre)
    domains.append("clk_core")
    added += 1
    log(f"added a cluster at ({centre[0]:.1f}, {centre[1]:.1f}) for logic {distance[farthest]:.1f} um from the field")
log(f"{added} clusters added for reach; largest distance {distances().max():.1f} um (target {reach:.0f})")

# Check the area share
share = len(centres) * cluster_area / logic_area
low, high = (float(value) for value in setting("spare_share_range").split())
log(f"{len(centres)} clusters, {len(centres) * cluster_area:.0f} um2, {100 * share:.2f}% of standard-cell area")
if not low <= share <= high:
    fail(f"area share {100 * share:.2f}% outside {100 * low:.1f}% to {100 * high:.1f}%")

# Create the clusters
# Cells start in two rows side by side at the centre and detailed placement legalizes them with the logic. The
# flop is left free of dont_touch, because scan stitching and the clock tree must connect its pins.
scan_enable = block.findBTerm(setting("scan_enable_port")).getNet()
created = 0
for number, ((x, y), domain) in enumerate(zip(centres, domains)):
    prefix = f"spare_{number:02d}_"
    tie = odb.dbInst_create(block, tie_master, prefix + "tie")
    low_net = odb.dbNet_create(block, prefix + "low")
    tie.findITerm("LO").connect(low_net)
    cells = [tie]
    for name, count in contents:
        kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", name)
        for index in range(count):
            inst = odb.dbInst_create(block, masters[name], prefix + kind + (f"_{index}" if count > 1 else ""))
            cells.append(inst)
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isSequential() and pin == "CLK":
                    iterm.connect(clock_nets[domain])
                elif inst.getMaster().isSequential() and pin == "SCE":
                    iterm.connect(scan_enable)
                elif inst.getMaster().isSequential() and pin == "SCD":
                    q_net = odb.dbNet_create(block, prefix + kind + "_q")
                    inst.findITerm("Q").connect(q_net)
                    iterm.connect(q_net)
                else:
                    iterm.connect(low_net)
    left = [cell for index, cell in enumerate(cells) if index % 2 == 0]
    right = [cell for index, cell in enumerate(cells) if index % 2 == 1]
    for side, members in ((0, left), (1, right)):
        width = sum(cell.getMaster().getWidth() for cell in members)
        position = int(x * dbu) - width // 2
        for cell in members:
            cell.setLocation(position, int(y * dbu) - row_height + side * row_height)
            cell.setPlacementStatus("PLACED")
            position += cell.getMaster().getWidth()
    created += len(cells)
    log(f"cluster {number:02d} at ({x:.1f}, {y:.1f}), flop on {domain}")

# Join the supplies, then hold every spare but the flops
# global_connect passes over dont_touch cells, so it must come first.
design.evalTclString("global_connect")
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith("spare_") and net.getName().endswith("_low"):
        net.setDoNotTouch(True)
design.writeDb(arguments.output)
log(f"{created} spare cells in {len(centres)} clusters; wrote {arguments.output}")
