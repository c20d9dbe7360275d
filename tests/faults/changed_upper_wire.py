"""Extra met4 wire on a signal net"""

# Deliberate test bug: the first signal net routed on met4 gets a 2 um met4 stub at its first met4 point, as an
# incremental route that rips up and reroutes a neighbour of the changed nets would leave it.

import os
import sys

import odb
from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build") + os.sep):
    sys.exit(f"changed_upper_wire: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
met4 = block.getTech().findLayer("met4")
dbu = block.getDbUnitsPerMicron()


# Find the first met4 point of a signal net
def first_met4_point(net):
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            if not path_shape.shape.isVia() and path_shape.layer.getName() == "met4":
                return path_shape.point.getX(), path_shape.point.getY()
    return None


target = None
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    point = first_met4_point(net)
    if point is not None:
        target = net
        break
if target is None:
    sys.exit("changed_upper_wire: no signal net with a met4 wire")

# Draw the stub on a scratch net and append it to the net's wire
x, y = point
scratch = odb.dbNet.create(block, "changed_upper_wire_stub")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(scratch))
encoder.newPath(met4, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 2 * dbu)
encoder.end()
target.getWire().append(scratch.getWire())
odb.dbNet.destroy(scratch)
print(f"changed_upper_wire: added a met4 wire from ({x / dbu:.3f}, {y / dbu:.3f}) to "
      f"({x / dbu:.3f}, {y / dbu + 2:.3f}) on {target.getName()}")

design.writeDb(output)
print(f"changed_upper_wire: wrote {output}")
