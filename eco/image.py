# Pictures of the cells that the ECO added or removed

import argparse
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--changes", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--kind", choices=("added", "removed"), default="added")
parser.add_argument("--width", type=int, default=900)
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


# Read the names of the added or removed cells
marked = set()
for path in arguments.changes:
    with open(path) as channel:
        for line in channel:
            fields = line.split(" ")
            if fields[0] == arguments.kind:
                marked.add(fields[1].strip())

# Draw the macros, the other cells and then the marked cells, each as a mark of 5 pixels
found = 0
for inst in block.getInsts():
    master = inst.getMaster()
    bounds = inst.getBBox()
    if master.isBlock():
        box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (150, 110, 120))
    elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
        box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (90, 90, 90))
for inst in block.getInsts():
    if inst.getName() in marked:
        bounds = inst.getBBox()
        box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), (255, 40, 40), grow=2)
        found += 1
print(f"image: {found} of {len(marked)} {arguments.kind} cells drawn in red")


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
