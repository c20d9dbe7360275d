"""Wiring splice of the metal-only ECO"""

import collections
import sys

import odb
from openroad import Design, Tech

patched_path, routed_path, nets_path, output_path, report_path = sys.argv[1:6]
TOP_LAYER = "met3"

tech = Tech()
design = Design(tech)
design.readDb(patched_path)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
top_number = db_tech.findLayer(TOP_LAYER).getNumber()

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, routed_path)
routed_block = routed_db.getChip().getBlock()
print(f"splice: read {patched_path} and {routed_path}")

with open(nets_path) as listing:
    names = [line.strip() for line in listing if line.strip()]


def layer_of(layer):
    twin = db_tech.findLayer(layer.getName())
    if twin is None:
        sys.exit(f"splice: FAIL no layer {layer.getName()} in {patched_path}")
    return twin


def via_of(via, kind):
    if kind == "tech":
        twin = db_tech.findVia(via.getName())
    else:
        twin = block.findVia(via.getName())
    if twin is None:
        sys.exit(f"splice: FAIL no via {via.getName()} in {patched_path}")
    return twin


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return via.getName()


def copy_wire(source, target_net, figures):
    """Copy one routed wire opcode by opcode, and add up its length by layer and its vias."""
    target = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    decoder.begin(source)
    encoder.begin(target)
    junctions = {}
    last = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            encoder.newPath(layer_of(layer), decoder.getWireType())
            last = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            last = None
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = decoder.getLayer()
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(layer), decoder.getWireType())
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                junction = encoder.addPoint(x, y)
            else:
                x, y, extension = decoder.getPoint_ext()
                junction = encoder.addPoint(x, y, extension)
            junctions[decoder.getJunctionId()] = junction
            if last is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                figures["length"][layer.getName()] = figures["length"].get(layer.getName(), 0) + length
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                junction = encoder.addTechVia(via_of(via, "tech"))
            else:
                via = decoder.getVia()
                junction = encoder.addVia(via_of(via, "block"))
            junctions[decoder.getJunctionId()] = junction
            name = cut_layer(via)
            figures["vias"][name] = figures["vias"].get(name, 0) + 1
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder does not hand out a patch's offsets, so they are read from the wire's data
            index = decoder.getJunctionId()
            offsets = [source.getData(index + i) for i in range(4)]
            encoder.addRect(*offsets)
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            twin = block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(twin)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"splice: FAIL {target_net.getName()} has a non-default rule, which this splice does not copy")
        elif opcode == odb.dbWireDecoder.VWIRE:
            sys.exit(f"splice: FAIL {target_net.getName()} has a virtual wire")
    encoder.end()
    return target


def net_shapes(net):
    """Boxes by layer of a net's wire and pins."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = path_shape.point.getX(), path_shape.point.getY()
                    via_shapes = [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                   y + box.yMax()) for box in via.getBoxes()]
                    shapes.append(("via", via_shapes))
                else:
                    shapes.append(("wire", [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                             shape.xMax(), shape.yMax())]))
    for iterm in net.getITerms():
        boxes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in iterm.getGeometries()]
        shapes.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes.append((bterm.getName(), boxes))
    return shapes


def unconnected_terms(shapes):
    """Pins outside the group that the wire joins most pins into, by touching boxes on one layer."""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if root(i) == root(j):
                continue
            for layer_a, ax0, ay0, ax1, ay1 in shapes[i][1]:
                if any(layer_a == layer_b and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1
                       for layer_b, bx0, by0, bx1, by1 in shapes[j][1]):
                    parent[root(j)] = root(i)
                    break
    terms = [i for i, (kind, _) in enumerate(shapes) if kind not in ("wire", "via")]
    groups = collections.Counter(root(i) for i in terms)
    if not groups:
        return []
    largest = groups.most_common(1)[0][0]
    return [shapes[i][0] for i in terms if root(i) != largest]


# Copy each changed net's wire into the patched database
figures = {}
failures = []
for name in names:
    net = block.findNet(name)
    routed = routed_block.findNet(name)
    if net is None or routed is None:
        sys.exit(f"splice: FAIL no net {name} in both databases")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    figures[name] = {"length": {}, "vias": {}}
    if routed.getWire() is None:
        continue
    copy_wire(routed.getWire(), net, figures[name])
print(f"splice: copied the wiring of {len(names)} nets")

# Check every changed net in the spliced database
lines = []
for name in names:
    net = block.findNet(name)
    net_figures = figures[name]
    terms = len(net.getITerms()) + len(net.getBTerms())
    shapes = net_shapes(net)
    open_terms = unconnected_terms(shapes) if terms > 1 else []
    if terms > 1 and net.getWire() is None:
        open_terms = ["no wire"]
    upper = sorted({layer for kind, boxes in shapes if kind in ("wire", "via") for layer, *_ in boxes
                    if db_tech.findLayer(layer).getNumber() > top_number})
    antenna = int(design.evalTclString(f"check_antennas -net {{{name}}}"))
    length = " ".join(f"{layer} {value / dbu:.1f}" for layer, value in sorted(net_figures["length"].items()))
    vias = " ".join(f"{layer} {count}" for layer, count in sorted(net_figures["vias"].items()))
    total = sum(net_figures["length"].values()) / dbu
    status = []
    if open_terms:
        status.append(f"open at {' '.join(open_terms[:4])}")
    if upper:
        status.append(f"wire on {' '.join(upper)}")
    if antenna:
        status.append(f"{antenna} antenna violations")
    lines.append((name, terms, total, length, vias, antenna, "; ".join(status) or "ok"))
    if status:
        failures.append(name)
    print(f"splice: {name}: {terms} pins, {total:.1f} um ({length}), vias {vias or 'none'}, "
          f"antenna {'pass' if antenna == 0 else 'fail'}, {'; '.join(status) or 'ok'}")

# Write the report
with open(report_path, "w") as report:
    report.write("Metal-only ECO routing: changed nets\n\n")
    report.write(f"Generated by eco/metal/splice.py from {routed_path} into {output_path}\n\n")
    report.write(f"{'net':48s} {'pins':>4s} {'length um':>10s}  {'by layer (um)':32s} {'vias':24s} {'antenna':8s} result\n")
    for name, terms, total, length, vias, antenna, status in lines:
        report.write(f"{name:48s} {terms:4d} {total:10.1f}  {length:32s} {vias or '-':24s} "
                     f"{'pass' if antenna == 0 else 'fail':8s} {status}\n")
    report.write(f"\nNets: {len(names)}, failing: {len(failures)}\n")

design.writeDb(output_path)
print(f"splice: wrote {output_path} and {report_path}")
if failures:
    print(f"splice: FAIL {len(failures)} changed nets, first {' '.join(failures[:4])}")
    sys.exit(1)
print("splice: PASS")
