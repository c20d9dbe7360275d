"""Upper-layer comparison of two layouts"""

import collections
import os
import sys

import odb
from openroad import Design, Tech

LAYERS = ("via3", "met4", "via4", "met5")
SHOWN = 10

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python compare_layers.py REFERENCE.odb|def CHANGED.odb|def")
reference_path, changed_path = sys.argv[1:3]

tech = Tech()
design = Design(tech)


def read_layout(path):
    """Read a database, or a DEF on the flow's LEFs."""
    if not os.path.isfile(path):
        sys.exit(f"compare_layers: FAIL no file {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        settings = os.environ.get("FLOW_SETTINGS", "flow/settings.tcl")
        design.evalTclString(f"source {settings}")
        for lef in design.evalTclString("concat [list $tech_lef $cell_lef] $sram_lefs").split():
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"compare_layers: FAIL no design in {path}")
    return chip.getBlock()


def add_via(shapes, owner, kind, via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in shapes:
            shapes[layer.getName()][(owner, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())].append(kind)


def add_box(shapes, owner, kind, layer, x1, y1, x2, y2):
    if layer is not None and layer.getName() in shapes:
        shapes[layer.getName()][(owner, x1, y1, x2, y2)].append(kind)


def layout_shapes(block):
    """Every shape on the compared layers, keyed by owner and box, with its kind."""
    shapes = {name: collections.defaultdict(list) for name in LAYERS}
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            iterator.begin(wire)
            while iterator.getNextPath(path):
                while iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        add_via(shapes, name, "via", via, path_shape.point.getX(), path_shape.point.getY())
                    else:
                        add_box(shapes, name, "wire", shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                shape.xMax(), shape.yMax())

            # Read patches from the wire's data, since the path iterator leaves them out
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                if opcode == odb.dbWireDecoder.RECT:
                    index = decoder.getJunctionId()
                    x, y = decoder.getPoint()
                    x1, y1, x2, y2 = (wire.getData(index + i) for i in range(4))
                    add_box(shapes, name, "patch", decoder.getLayer(), x + min(x1, x2), y + min(y1, y2),
                            x + max(x1, x2), y + max(y1, y2))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    add_via(shapes, name, "special via", box.getTechVia() or box.getBlockVia(), x, y)
                else:
                    add_box(shapes, name, "special wire", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                            box.yMax())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    add_box(shapes, name, "pin", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        rect = fill.getRect()
        add_box(shapes, "(fill)", "fill", fill.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add_box(shapes, "(obstruction)", "obstruction", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                box.yMax())
    return shapes


# Read both layouts
layouts = []
for path in (reference_path, changed_path):
    block = read_layout(path)
    for name in LAYERS:
        if block.getTech().findLayer(name) is None:
            sys.exit(f"compare_layers: FAIL no layer {name} in {path}")
    layouts.append(layout_shapes(block))
    dbu = block.getDbUnitsPerMicron()
    print(f"compare_layers: read {path}")
reference, changed = layouts


def describe(key, kinds):
    owner, x1, y1, x2, y2 = key
    return (f"{owner} {'/'.join(sorted(set(kinds)))} ({x1 / dbu:.3f}, {y1 / dbu:.3f}) "
            f"({x2 / dbu:.3f}, {y2 / dbu:.3f})")


# Compare layer by layer
differences = 0
empty = []
for name in LAYERS:
    before = collections.Counter({key: len(kinds) for key, kinds in reference[name].items()})
    after = collections.Counter({key: len(kinds) for key, kinds in changed[name].items()})
    removed = sorted((before - after).elements())
    added = sorted((after - before).elements())
    print(f"compare_layers: {name}: {sum(before.values())} shapes in {reference_path}, "
          f"{sum(after.values())} in {changed_path}, {len(removed)} missing, {len(added)} added")
    if not before and not after:
        empty.append(name)
    for key in removed[:SHOWN]:
        print(f"compare_layers:   {name} missing: {describe(key, reference[name][key])}")
    for key in added[:SHOWN]:
        print(f"compare_layers:   {name} added: {describe(key, changed[name][key])}")
    if len(removed) > SHOWN or len(added) > SHOWN:
        print(f"compare_layers:   {name}: first {SHOWN} of each shown")
    differences += len(removed) + len(added)

if empty:
    print(f"compare_layers: FAIL no shapes on {' '.join(empty)} in either layout")
    sys.exit(1)
if differences:
    print(f"compare_layers: FAIL {differences} shapes differ on {' '.join(LAYERS)}")
    sys.exit(1)
print(f"compare_layers: PASS {' '.join(LAYERS)} equal")
