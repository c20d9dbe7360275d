"""Spare cluster removed"""

# Deliberate test bug: the cells of one spare cluster are removed, as a field laid too thin or an ECO that
# deletes spares would leave it. The cluster taken is the one whose loss raises the largest distance from a
# functional cell to the remaining clusters the most.

import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

source, output, netlist = sys.argv[1:4]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build") + os.sep):
    sys.exit(f"removed_cluster: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Collect the clusters and the functional cells
# A functional cell is a standard cell of the synthesized netlist or a scan cell of the stitch, as in the field
# report. The macros are left out as there, since their centres lie far from every cluster.
with open(netlist) as channel:
    logic_names = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", channel.read(), re.MULTILINE))
clusters = {}
functional = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    match = re.match(r"^spare_(\d{2})_", name)
    if master.isBlock():
        continue
    if match:
        clusters.setdefault(match.group(1), []).append(inst)
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not re.search(r"__(conb|fill|decap)_", master.getName()) \
            and (name in logic_names or name.startswith(("scan_lockup_", "scan_out_gate_"))):
        functional.append(centre(inst))
if len(clusters) < 2:
    sys.exit(f"removed_cluster: {len(clusters)} spare clusters in {source}")
numbers = sorted(clusters)
points = numpy.array([numpy.mean([centre(inst) for inst in clusters[number]], axis=0) for number in numbers])
functional = numpy.array(functional)
print(f"removed_cluster: {len(numbers)} clusters, {len(functional)} functional cells")

# Find the reach without each cluster
# A cell whose nearest cluster goes falls back on its second nearest.
distance = numpy.hypot(functional[:, 0, None] - points[None, :, 0], functional[:, 1, None] - points[None, :, 1])
order = numpy.argsort(distance, axis=1)
rows = numpy.arange(len(functional))
first = distance[rows, order[:, 0]]
second = distance[rows, order[:, 1]]
reach = []
for index in range(len(numbers)):
    lost = order[:, 0] == index
    reach.append(max(first[~lost].max(initial=0.0), second[lost].max(initial=0.0)))
chosen = int(numpy.argmax(reach))
number = numbers[chosen]
print(f"removed_cluster: reach {first.max():.1f} um with every cluster, {reach[chosen]:.1f} um without cluster "
      f"{number} at ({points[chosen][0]:.1f}, {points[chosen][1]:.1f})")

# Remove the cluster's cells and its tie net
# OpenDB refuses to disconnect a pin from a dont_touch net, so the tie net is released first.
low_net = block.findNet(f"spare_{number}_low")
if low_net is not None:
    low_net.setDoNotTouch(False)
for inst in clusters[number]:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
if low_net is not None:
    odb.dbNet_destroy(low_net)
print(f"removed_cluster: removed {len(clusters[number])} cells of cluster {number}")

design.writeDb(output)
print(f"removed_cluster: wrote {output}")
