"""Floorplan and scan targets of the compact outline"""

import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    print("usage: FLOW_SETTINGS=flow/compact/settings.tcl openroad -python flow/compact/check_floorplan.py DATABASE")
    sys.exit(2)

failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {detail}")


def stop(item, detail):
    report(False, item, detail)
    print(f"check_floorplan: FAILED with {failures} findings, the remaining checks were not run")
    sys.exit(1)


# Source the release's settings
settings_file = os.environ.get("FLOW_SETTINGS")
if not settings_file:
    stop("settings", "FLOW_SETTINGS is not set, so the release's settings are unknown")
tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {{{settings_file}}}}} message") != "0":
    stop("settings", f"{settings_file} does not source: {design.evalTclString('set message')}")


def setting(name):
    if design.evalTclString(f"info exists {name}") != "1":
        stop("settings", f"{name} is not set in {settings_file}")
    return design.evalTclString(f"set {name}")


def number(name):
    try:
        return float(setting(name))
    except ValueError:
        stop("settings", f"{name} is not a number: {setting(name)}")


def words(name):
    return setting(name).split()


def span(name):
    try:
        low, high = (float(value) for value in words(name))
    except ValueError:
        stop("settings", f"{name} is not a range of two numbers: {setting(name)}")
    return low, high


design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    stop("database", f"{sys.argv[1]} holds no block")
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


print(f"check_floorplan: {sys.argv[1]} against {settings_file}")
die = block.getDieArea()
core = block.getCoreArea()

# Check the die area and ratio
area = um(die.dx()) * um(die.dy())
target = number("die_area_target")
report(area <= target, "die area", f"{area:.0f} um2 for at most {target:.0f} um2")
ratio = die.dx() / die.dy()
low, high = span("aspect_ratio_range")
report(low <= ratio <= high and die.dx() > die.dy(), "die ratio",
       f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {ratio:.3f} for {low} to {high} long west to east")

# Compare the core with the floorplan's record and the frozen size
outline_file = pathlib.Path(setting("report_dir")) / "floorplan_outline.txt"
if not outline_file.is_file():
    stop("core size", f"{outline_file} is missing")
outline = {}
for line in open(outline_file):
    key, *values = line.split()
    outline[key] = values
recorded = outline.get("core_um", [])
measured = [f"{um(core.dx()):.2f}", f"{um(core.dy()):.2f}"]
report(measured == recorded, "core size",
       f"{' x '.join(measured)} um, floorplan " + (f"{' x '.join(recorded)} um" if recorded else "size not recorded"))
frozen = words("frozen_core_size")
if frozen:
    report(abs(um(core.dx()) - float(frozen[0])) <= number("site_width")
           and abs(um(core.dy()) - float(frozen[1])) <= number("row_height"),
           "frozen outline", f"{' x '.join(frozen)} um")

# Count the macros
capture = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == setting("capture_macro")),
                 key=lambda inst: -inst.getBBox().yMin())
delay_line = [inst for inst in block.getInsts() if inst.getMaster().getName() == setting("delay_line_macro")]
delay_a = [inst for inst in delay_line if "u_delay_a" in inst.getName()]
delay_b = [inst for inst in delay_line if "u_delay_b" in inst.getName()]
count_detail = f"{len(capture)} capture, {len(delay_line)} delay line ({len(delay_a)} A, {len(delay_b)} B)"
if len(capture) != 4 or len(delay_line) != 2 or len(delay_a) != 1 or len(delay_b) != 1:
    stop("macro count", count_detail)
report(True, "macro count", count_detail)
delay_a, delay_b = delay_a[0], delay_b[0]
north_row, south_row = capture[:2], capture[2:]

# Check the capture rows' orientation and edge offsets
edge_offset = number("macro_edge_offset")
slack = number("macro_top_grid") + number("site_width")
for row, orient, name in ((north_row, "R0", "north"), (south_row, "MX", "south")):
    for inst in row:
        box = inst.getBBox()
        inset = um(core.yMax() - box.yMax()) if name == "north" else um(box.yMin() - core.yMin())
        report(inst.getOrient() == orient and edge_offset <= inset <= edge_offset + slack,
               f"{name} capture macro {inst.getName()}", f"{inst.getOrient()}, {inset:.2f} um from the core edge")
    west = min(um(inst.getBBox().xMin() - core.xMin()) for inst in row)
    report(edge_offset <= west <= edge_offset + slack, f"{name} capture row", f"starts {west:.2f} um from the west core edge")

# Check the delay-line column: A in R0 above B in MX, one x, east of both capture rows
report(delay_a.getOrient() == "R0", f"delay-line macro {delay_a.getName()}", f"{delay_a.getOrient()} for R0")
report(delay_b.getOrient() == "MX", f"delay-line macro {delay_b.getName()}", f"{delay_b.getOrient()} for MX")
box_a, box_b = delay_a.getBBox(), delay_b.getBBox()
row_east = max(inst.getBBox().xMax() for inst in capture)
stacked = box_a.yMin() >= box_b.yMax()
report(stacked and box_a.xMin() == box_b.xMin() and box_b.xMin() > row_east, "delay-line column",
       f"A at x {um(box_a.xMin()):.2f} um, B at x {um(box_b.xMin()):.2f} um, A {'above' if stacked else 'not above'} B, "
       f"capture rows end at {um(row_east):.2f} um")

# Measure the gap between every two SRAMs that face each other across x or y
spacing = number("macro_spacing")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
facing = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        one, two = first.getBBox(), second.getBBox()
        across_x = one.xMin() < two.xMax() and two.xMin() < one.xMax()
        across_y = one.yMin() < two.yMax() and two.yMin() < one.yMax()
        if not across_x and not across_y:
            continue
        gap_x = max(two.xMin() - one.xMax(), one.xMin() - two.xMax())
        gap_y = max(two.yMin() - one.yMax(), one.yMin() - two.yMax())
        facing.append((um(max(gap_x, gap_y)), first.getName(), second.getName()))
if not facing:
    stop("macro spacing", "no two macros face each other")
close = sorted(pair for pair in facing if pair[0] < spacing)
closest = min(facing)
detail = f"{len(close)} of {len(facing)} facing pairs under {spacing:.1f} um"
if close:
    detail += ": " + ", ".join(f"{one} and {two} at {gap:.2f} um" for gap, one, two in close)
else:
    detail += f", closest {closest[1]} and {closest[2]} at {closest[0]:.2f} um"
report(not close, "macro spacing", detail)

# Keep-outs: the rows are cut and a hard blockage covers each macro's halo, and once the cells are legal none lies there
halo = int(round(number("macro_halo") * dbu))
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

# Check that every row segment is wide enough for a tap
row_min = number("row_min")
rows = list(block.getRows())
narrow = [row.getName() for row in rows if um(row.getBBox().dx()) < row_min]
report(rows and not narrow, "row widths",
       f"{len(rows)} rows, narrowest {min((um(row.getBBox().dx()) for row in rows), default=0):.2f} um, at least {row_min:.1f} um"
       + (f", {len(narrow)} narrower, first {narrow[0]}" if narrow else ""))

row_origins = {row.getOrigin()[1] for row in rows}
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

# Check that every used macro edge faces free core
# A side is used where a connected signal pin of either port lies on it, after the instance's orientation.
strip = int(round(row_min * dbu))
for macro in macros:
    box = macro.getBBox()
    transform = macro.getTransform()
    extents = {}
    for iterm in macro.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                x_low, x_high = sorted(corner.x() for corner in corners)
                y_low, y_high = sorted(corner.y() for corner in corners)
                distance = {"west": x_low - box.xMin(), "north": box.yMax() - y_high,
                            "east": box.xMax() - x_high, "south": y_low - box.yMin()}
                side = min(distance, key=distance.get)
                along = (y_low, y_high) if side in ("west", "east") else (x_low, x_high)
                low_end, high_end = extents.get(side, along)
                extents[side] = (min(low_end, along[0]), max(high_end, along[1]))
    states = []
    for side in ("west", "north", "east", "south"):
        if side not in extents:
            continue
        low_end, high_end = extents[side]
        beside = {"west": (box.xMin() - strip, low_end, box.xMin(), high_end),
                  "east": (box.xMax(), low_end, box.xMax() + strip, high_end),
                  "south": (low_end, box.yMin() - strip, high_end, box.yMin()),
                  "north": (low_end, box.yMax(), high_end, box.yMax() + strip)}[side]
        inside = beside[0] >= core.xMin() and beside[1] >= core.yMin() and beside[2] <= core.xMax() and beside[3] <= core.yMax()
        blockers = [other.getName() for other, other_zone in zip(macros, zones)
                    if other != macro and beside[0] < other_zone[2] and beside[2] > other_zone[0]
                    and beside[1] < other_zone[3] and beside[3] > other_zone[1]]
        states.append((side, inside and not blockers,
                       "free" if inside and not blockers else "outside the core" if not inside else f"in the halo of {blockers[0]}"))
    report(states and all(free for _, free, _ in states), f"macro edges {macro.getName()}",
           ", ".join(f"{side} {state}" for side, _, state in states) if states else "no connected pins")

# Check that each port-1 read register of the column lies in the band beyond its macro's port-1 edge
for macro, side in ((delay_a, "north"), (delay_b, "south")):
    box = macro.getBBox()
    # Follow each dout1 net through the buffers that repair may have added
    registers = []
    nets = [iterm.getNet() for iterm in macro.getITerms()
            if iterm.getMTerm().getName().startswith("dout1[") and iterm.getNet() is not None]
    while nets:
        net = nets.pop()
        for load in net.getITerms():
            master = load.getInst().getMaster().getName()
            if load.isInputSignal() and load.getMTerm().getName() == "D" and "dfxtp" in master:
                registers.append(load.getInst())
            elif load.isInputSignal() and re.search(r"__(clk)?buf_\d+$", master):
                nets += [output.getNet() for output in load.getInst().getITerms()
                         if output.isOutputSignal() and output.getNet() is not None]
    outside = [inst.getName() for inst in registers
               if (inst.getBBox().yMin() < box.yMax() if side == "north" else inst.getBBox().yMax() > box.yMin())]
    report(len(registers) == 32 and not outside, f"{side} port-1 read registers",
           f"{len(registers)} registers on dout1 of {macro.getName()}, {len(outside)} not in the {side} band"
           + (f", first {outside[0]}" if outside else ""))

# Pin sides, layers and ranges
north_row_bottom = min(um(inst.getBBox().yMin()) for inst in north_row)
south_row_top = max(um(inst.getBBox().yMax()) for inst in south_row)
column_west = um(min(box_a.xMin(), box_b.xMin()))
ranges = {
    "west": (south_row_top, north_row_bottom),
    "east": (um(box_b.yMax()), um(box_a.yMin())),
    "north": span("apb_pin_range"),
    "south": span("scan_pin_range"),
}
expected = {}
for edge in ("west", "east", "north", "south"):
    for pattern in words(f"{edge}_pins"):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        for bterm in block.getBTerms():
            if regex.match(bterm.getName()):
                expected.setdefault(bterm.getName(), edge)
centres = {}
for edge in ("west", "east", "north", "south"):
    misplaced = []
    spread = []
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
        centres[bterm.getName()] = along
        spread.append(along)
        low, high = ranges[edge]
        if not side or layer != setting(f"pin_layer({edge})") or not low <= along <= high:
            misplaced.append(bterm.getName())
    report(not misplaced and count > 0, f"{edge} pins",
           f"{count} on {setting(f'pin_layer({edge})')} within {ranges[edge][0]:.2f} to {ranges[edge][1]:.2f} um, "
           f"{min(spread, default=0):.2f} to {max(spread, default=0):.2f} um"
           + (f", misplaced {' '.join(misplaced[:5])}" if misplaced else ""))
strays = [bterm.getName() for bterm in block.getBTerms()
          if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in expected]
report(not strays, "ports on an edge", f"{len(strays)} ports outside the edge lists")


# Order the west ports as the floorplan does: by pattern, then each bus by index
def ports(patterns):
    found = []
    for pattern in patterns:
        regex = re.compile("^" + pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")
        matched = [bterm.getName() for bterm in block.getBTerms() if regex.match(bterm.getName()) and bterm.getName() not in found]

        def bit(name):
            index = re.search(r"\[(\d+)\]$", name)
            return (re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else -1)

        found.extend(sorted(matched, key=bit))
    return found


# Check the west order from north to south, and clk_core at the centre of the band
west_order = [name for name in ports(words("west_pins")) if name in centres]
swapped = [f"{upper} {lower}" for upper, lower in zip(west_order, west_order[1:]) if centres[upper] <= centres[lower]]
report(west_order and not swapped, "west pin order",
       f"{len(west_order)} pins from {west_order[0] if west_order else 'none'} in the north"
       + (f", out of order {len(swapped)} times, first {swapped[0]}" if swapped else ""))
band_centre = (south_row_top + north_row_bottom) / 2
clock_pin = centres.get("clk_core")
pitch = number("pin_pitch(west)")
report(clock_pin is not None and abs(clock_pin - band_centre) <= pitch, "clk_core pin",
       (f"at {clock_pin:.2f} um, {clock_pin - band_centre:+.2f} um from the centre band's middle, within {pitch} um"
        if clock_pin is not None else "not on the west edge"))

# Check that the APB and scan ranges lie over the channels beside the column
for edge, row in (("north", north_row), ("south", south_row)):
    channel = (um(max(inst.getBBox().xMax() for inst in row)), column_west)
    low, high = ranges[edge]
    report(channel[0] <= low and high <= channel[1], f"{edge} channel",
           f"pins {low:.2f} to {high:.2f} um, channel {channel[0]:.2f} to {channel[1]:.2f} um")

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


# Count one chain for each scan output port
scan_inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
scan_outputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")]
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
    report(len(lengths) == len(scan_outputs) and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(flops), "scan chains",
           f"lengths {' '.join(str(length) for length in lengths)} for {len(flops)} flops and {len(scan_outputs)} scan outputs")
else:
    print("check_floorplan: NOTE scan chains: not stitched in this database, so their count and balance are not checked")

print(f"check_floorplan: {'FAILED with ' + str(failures) + ' findings' if failures else 'all checks passed'}")
sys.exit(1 if failures else 0)
