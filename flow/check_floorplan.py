"""Floorplan and scan targets of sdadc_dbe, held against a placed database"""

import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    print("usage: openroad -python flow/check_floorplan.py DATABASE")
    sys.exit(2)

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ.get('FLOW_SETTINGS') or pathlib.Path(__file__).resolve().parent / 'settings.tcl'}")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def words(name):
    return setting(name).split()


design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = 0


def um(value):
    return value / dbu


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {detail}")


print(f"check_floorplan: {sys.argv[1]}")
die = block.getDieArea()
core = block.getCoreArea()

# Outline ratio
ratio = die.dx() / die.dy()
target = number("aspect_ratio")
report(abs(ratio / target - 1) <= 0.02, "outline ratio", f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {ratio:.3f} for {target}")

# Starting utilization, from the scan netlist's area recorded by the floorplan
outline = {}
for line in open(pathlib.Path(setting("report_dir")) / "floorplan_outline.txt"):
    key, *values = line.split()
    outline[key] = [float(value) for value in values]
start = outline["start_utilization_pct"][0]
goal = 100 * number("start_utilization")
report(abs(start - goal) <= 0.5, "starting utilization", f"{start:.2f}% for {goal:.0f}%")
recorded = outline["core_um"]
same_core = abs(um(core.dx()) - recorded[0]) < 0.01 and abs(um(core.dy()) - recorded[1]) < 0.01
report(same_core, "core size", f"{um(core.dx()):.2f} x {um(core.dy()):.2f} um, floorplan {recorded[0]:.2f} x {recorded[1]:.2f} um")
frozen = words("frozen_core_size")
if frozen:
    report(abs(um(core.dx()) - float(frozen[0])) < 0.5 and abs(um(core.dy()) - float(frozen[1])) < 3,
           "frozen outline", f"{' x '.join(frozen)} um")

# Macro rows, orientation and edge offsets
capture = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == setting("capture_macro")),
                 key=lambda inst: -inst.getBBox().yMin())
pair = [inst for inst in block.getInsts() if inst.getMaster().getName() == setting("delay_line_macro")]
report(len(capture) == 4 and len(pair) == 2, "macro count", f"{len(capture)} capture, {len(pair)} delay line")
edge_offset = number("macro_edge_offset")
slack = number("macro_top_grid") + number("site_width")
for row, orient, name in ((capture[:2], "R0", "north"), (capture[2:], "MX", "south")):
    for inst in row:
        box = inst.getBBox()
        inset = um(core.yMax() - box.yMax()) if name == "north" else um(box.yMin() - core.yMin())
        report(inst.getOrient() == orient and edge_offset <= inset <= edge_offset + slack,
               f"{name} capture macro {inst.getName()}", f"{inst.getOrient()}, {inset:.2f} um from the core edge")
    west = min(um(inst.getBBox().xMin() - core.xMin()) for inst in row)
    report(edge_offset <= west <= edge_offset + slack, f"{name} capture row", f"starts {west:.2f} um from the west core edge")
centre = (core.yMin() + core.yMax()) / 2
for inst in pair:
    box = inst.getBBox()
    offset = um((box.yMin() + box.yMax()) / 2 - centre)
    report(inst.getOrient() == "R0" and abs(offset) <= slack, f"delay-line macro {inst.getName()}",
           f"{inst.getOrient()}, {offset:+.2f} um from the centreline")
east_gap = um(core.xMax() - max(inst.getBBox().xMax() for inst in pair))
report(east_gap <= number("macro_spacing") + 1, "delay-line pair", f"{east_gap:.2f} um from the east core edge")

# Keep-outs: the rows are cut and a hard blockage covers each macro's halo, and once the cells are legal none lies there
halo = int(round(number("macro_halo") * dbu))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
zones = []
for macro in macros:
    box = macro.getBBox()
    zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def overlaps(box, zone):
    return box.xMin() < zone[2] and box.xMax() > zone[0] and box.yMin() < zone[3] and box.yMax() > zone[1]


covered = 0
for zone in zones:
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMin() <= zone[0] and box.yMin() <= zone[1] and box.xMax() >= zone[2] and box.yMax() >= zone[3]:
            covered += 1
            break
report(covered == len(zones), "macro halo blockages", f"{covered} of {len(zones)} halos of {um(halo):.1f} um blocked")
rows_in_halo = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), zone) for zone in zones)]
report(not rows_in_halo, "rows around macros", f"{len(rows_in_halo)} rows reach into a halo")
row_origins = {row.getOrigin()[1] for row in block.getRows()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
off_row = [inst.getName() for inst in cells if inst.getLocation()[1] not in row_origins]
legal = not off_row

# Hold every cell of a routed database to the rows, because the keep-outs are judged on legal cells alone
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
if routed:
    report(legal, "legal cells", f"{len(off_row)} of {len(cells)} cells off the rows" + (f", first {off_row[0]}" if off_row else ""))
if legal:
    intruders = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), zone) for zone in zones)]
    report(not intruders, "macro keep-outs", f"{len(intruders)} cells within {um(halo):.1f} um of a macro"
           + (f", first {intruders[0]}" if intruders else ""))
else:
    print("check_floorplan: NOTE macro keep-outs: cells are not legalized in this database, so only rows and blockages are judged")

# Pin sides, layers and ranges
north_row_bottom = min(um(inst.getBBox().yMin()) for inst in capture[:2])
south_row_top = max(um(inst.getBBox().yMax()) for inst in capture[2:])
ranges = {
    "west": (south_row_top, north_row_bottom),
    "east": (south_row_top, north_row_bottom),
    "north": tuple(float(value) for value in words("apb_pin_range")),
    "south": tuple(float(value) for value in words("scan_pin_range")),
}
expected = {}
for edge in ("west", "east", "north", "south"):
    for pattern in words(f"{edge}_pins"):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        for bterm in block.getBTerms():
            if regex.match(bterm.getName()):
                expected.setdefault(bterm.getName(), edge)
for edge in ("west", "east", "north", "south"):
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or expected.get(bterm.getName()) != edge:
            continue
        count += 1
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            misplaced.append(bterm.getName())
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
        along = um((box.yMin() + box.yMax()) / 2) if edge in ("west", "east") else um((box.xMin() + box.xMax()) / 2)
        low, high = ranges[edge]
        if not side or layer != setting(f"pin_layer({edge})") or not low <= along <= high:
            misplaced.append(bterm.getName())
    report(not misplaced and count > 0, f"{edge} pins",
           f"{count} on {setting(f'pin_layer({edge})')} within {ranges[edge][0]:.1f} to {ranges[edge][1]:.1f} um"
           + (f", misplaced {' '.join(misplaced[:5])}" if misplaced else ""))
strays = [bterm.getName() for bterm in block.getBTerms()
          if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in expected]
report(not strays, "ports on an edge", f"{len(strays)} ports outside the edge lists")

# Routing layers: signals on met1 to met4, supplies on met5
allowed = {"met1", "met2", "met3", "met4"}
signal_layers = words("signal_layers")
clock_layers = words("clock_layers")
report(set(signal_layers) <= allowed and set(clock_layers) <= allowed, "routing layer settings",
       f"signals {'-'.join(signal_layers)}, clocks {'-'.join(clock_layers)}")
high_wires = 0
wired = 0
path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
            odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in path_ops and decoder.getLayer() is not None and decoder.getLayer().getName() not in allowed | {"li1"}:
            high_wires += 1
report(high_wires == 0, "signal wires", f"{wired} routed nets, {high_wires} segments above met4")
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                 if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for box in bpin.getBoxes()}
report(supply_layers == {"met5"}, "supply pins", f"on {' '.join(sorted(supply_layers)) or 'no layer'}")

# Scan: every flop is a scan flop whose enable comes from the scan enable port
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not re.match(r"sky130_fd_sc_hd__(sdlclkp|dlxtn)_", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(setting("scan_flop_prefix"))]
report(flops and not plain, "scan flops", f"{len(flops)} flops, {len(plain)} without scan"
       + (f", first {plain[0]}" if plain else ""))


def source_port(net):
    # Follow the net back through buffers to the port that drives it
    for _ in range(32):
        if net is None:
            return None
        if any(True for _ in net.getBTerms()):
            return next(iter(net.getBTerms())).getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+$", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


enable_sources = {}
for inst in flops:
    if inst.getName() not in plain:
        net = inst.findITerm("SCE").getNet()
        enable_sources[net] = enable_sources.get(net) or source_port(net)
stray_enables = [net.getName() if net else "none" for net, port in enable_sources.items() if port != setting("scan_enable_port")]
report(not stray_enables, "scan enables", f"{len(enable_sources)} nets from {setting('scan_enable_port')}"
       + (f", stray {' '.join(stray_enables[:3])}" if stray_enables else ""))

# Chains, once stitched: SCD driven by another flop or a scan input
def scan_loads(net):
    # Search forward through buffers, delay cells and lockup latches for the SCD pins that the net drives
    passing = r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|dlxtn)_\d+$"
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if current is None:
                continue
            loads = [iterm.getInst() for iterm in current.getITerms() if iterm.getMTerm().getName() == "SCD"]
            if loads:
                return loads
            for iterm in current.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "D") \
                        and re.match(passing, iterm.getInst().getMaster().getName()):
                    following += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
        frontier = following
    return []


scan_inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
stitched = any(scan_loads(bterm.getNet()) for bterm in scan_inputs)
if stitched:
    lengths = []
    for bterm in scan_inputs:
        length = 0
        net = bterm.getNet()
        while net is not None and length <= len(flops):
            nexts = scan_loads(net)
            if not nexts:
                break
            length += 1
            net = nexts[0].findITerm("Q").getNet()
        lengths.append(length)
    report(len(lengths) == 8 and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(flops), "scan chains",
           f"lengths {' '.join(str(length) for length in lengths)} for {len(flops)} flops")
else:
    print("check_floorplan: NOTE scan chains: not stitched in this database, so their count and balance are not checked")

print(f"check_floorplan: {'FAILED with ' + str(failures) + ' findings' if failures else 'all checks passed'}")
sys.exit(1 if failures else 0)
