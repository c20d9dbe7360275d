# Picture of the spares and nets of the metal-only ECO

import argparse
import re
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = arguments.width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)


def box(x0, y0, x1, y1, colour, grow=0):
    column0 = max(int((x0 - die.xMin()) * scale) - grow, 0)
    column1 = min(int((x1 - die.xMin()) * scale) + grow + 1, arguments.width)
    row0 = max(int((die.yMax() - y1) * scale) - grow, 0)
    row1 = min(int((die.yMax() - y0) * scale) + grow + 1, height)
    image[row0:row1, column0:column1] = colour


# Tell a used spare from a free one
# A spare is used when an output drives a load or an input has left its cluster's tie net.
def used(inst):
    tie = re.sub(r"^(spare_\d+_).*", r"\1low", inst.getName())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if iterm.isOutputSignal() and inst.getMaster().isSequential():
            continue
        if iterm.isOutputSignal() and len(net.getITerms()) + len(net.getBTerms()) > 1:
            return True
        name = iterm.getMTerm().getName()
        if iterm.isInputSignal() and not (inst.getMaster().isSequential() and name != "D") and net.getName() != tie:
            return True
    return False


# Draw the macros and the other cells, then the spares, then the rerouted wires
spares_used = []
spares_free = []
for inst in block.getInsts():
    master = inst.getMaster()
    bounds = inst.getBBox()
    if master.isBlock():
        box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (150, 110, 120))
    elif inst.getName().startswith("spare_") and not master.getName().endswith("conb_1"):
        (spares_used if used(inst) else spares_free).append(inst)
    elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
        box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (90, 90, 90))
for inst in spares_free:
    bounds = inst.getBBox()
    box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (60, 120, 255), grow=1)
with open(arguments.nets) as channel:
    names = [line.strip() for line in channel if line.strip() and not line.startswith("#")]
drawn = 0
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (255, 220, 0), grow=1)
    drawn += 1
for inst in spares_used:
    bounds = inst.getBBox()
    box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (255, 40, 40), grow=3)
print(f"image: {len(spares_used)} used spares in red, {len(spares_free)} free spares in blue, "
      f"{drawn} of {len(names)} rerouted nets in yellow")


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(arguments.output, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    channel.write(chunk(b"IEND", b""))
print(f"image: wrote {arguments.output}")
