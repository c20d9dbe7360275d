"""Outline, scan flops, macros and pins of sdadc_dbe"""

import math
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
settings_file = os.environ.get("FLOW_SETTINGS") or pathlib.Path(__file__).resolve().parent / "settings.tcl"
design.evalTclString(f"source {settings_file}")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def words(name):
    return design.evalTclString(f"set {name}").split()


def fail(message):
    print(f"floorplan: ERROR {message}")
    sys.exit(1)


build_dir = pathlib.Path(setting("build_dir"))
report_dir = pathlib.Path(setting("report_dir"))
report_dir.mkdir(parents=True, exist_ok=True)

# Read the views and the netlist
for lef in [setting("tech_lef"), setting("cell_lef")] + words("sram_lefs"):
    tech.readLef(lef)
for lib in [setting("synth_lib")] + words("sram_libs"):
    tech.readLiberty(lib)
design.readVerilog(str(build_dir / "synth.v"))
design.link(setting("design"))
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Replace plain flops by scan flops
# Each new flop keeps the old name. SCE joins the scan enable port, and SCD holds the flop's own Q
# until the chains are stitched, so that no input floats and Q sees the load that the chain will give it.
plain_flop = re.compile(setting("plain_flop_pattern"))
scan_enable = block.findBTerm(setting("scan_enable_port"))
if scan_enable is None:
    fail(f"no port {setting('scan_enable_port')}")
scan_enable_net = scan_enable.getNet()
replaced = 0
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(setting("scan_flop_prefix") + match.group(1))
    name = inst.getName()
    connections = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            connections[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    if "Q" not in connections:
        connections["Q"] = odb.dbNet_create(block, name + "_q")
        scan_flop.findITerm("Q").connect(connections["Q"])
    scan_flop.findITerm("SCD").connect(connections["Q"])
    scan_flop.findITerm("SCE").connect(scan_enable_net)
    replaced += 1
print(f"floorplan: {replaced} flops replaced by {setting('scan_flop_prefix')}*")

# Sum the cell and macro areas of the scan netlist
cell_area = 0.0
macro_area = 0.0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        cell_count += 1
print(f"floorplan: {cell_count} cells, {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros")

# Size the core from the starting utilization, and the die from the aspect ratio
row_height = number("row_height")
site_width = number("site_width")
utilization = number("start_utilization")
aspect_ratio = number("aspect_ratio")
margin_x = number("core_margin_x")
margin_y = number("core_margin_y")
frozen = words("frozen_core_size")
arrangement = setting("macro_arrangement")
if arrangement == "column":
    # Size the die from its area target at the ratio, the core height down to whole rows and the width up to
    # whole sites, and give back a site while the die is over the target
    target = number("die_area_target")
    die_height = math.sqrt(target / aspect_ratio)
    core_height = math.floor((die_height - 2 * margin_y) / row_height) * row_height
    core_width = math.ceil((aspect_ratio * die_height - 2 * margin_x) / site_width) * site_width
    while (core_width + 2 * margin_x) * (core_height + 2 * margin_y) > target:
        core_width -= site_width
    print(f"floorplan: core size from the die-area target of {target:.0f} um2 at {aspect_ratio}: "
          f"{core_width:.2f} x {core_height:.2f} um")
if frozen:
    core_width, core_height = (float(value) for value in frozen)
    print(f"floorplan: core size frozen at {core_width} x {core_height} um")
else:
    # Solve (ratio * h - 2 mx) (h - 2 my) = core area for the die height h
    core_area = (cell_area + macro_area) / utilization
    a = aspect_ratio
    b = -(2 * margin_y * aspect_ratio + 2 * margin_x)
    c = 4 * margin_x * margin_y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = aspect_ratio * die_height - 2 * margin_x
    core_height = die_height - 2 * margin_y
core_width = math.ceil(core_width / site_width) * site_width
core_height = math.ceil(core_height / row_height) * row_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
start = 100 * (cell_area + macro_area) / (core_width * core_height)
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
      f"ratio {die_width / die_height:.3f}, starting utilization {start:.1f}%")
if arrangement == "column":
    die_area = die_width * die_height
    low, high = (float(value) for value in words("aspect_ratio_range"))
    print(f"floorplan: die area {die_area:.0f} um2 against at most {number('die_area_target'):.0f}")
    if die_area > number("die_area_target"):
        fail(f"die area {die_area:.0f} um2 over the target of {number('die_area_target'):.0f}")
    if not low <= die_width / die_height <= high:
        fail(f"ratio {die_width / die_height:.3f} outside {low} to {high}")

# Find the macros by master, in name order
capture_master = setting("capture_macro")
delay_line_master = setting("delay_line_macro")
capture = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == capture_master),
                 key=lambda inst: inst.getName())
delay_line = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == delay_line_master),
                    key=lambda inst: inst.getName())
if len(capture) != 4 or len(delay_line) != 2:
    fail(f"expected 4 {capture_master} and 2 {delay_line_master}, found {len(capture)} and {len(delay_line)}")
capture_width = um(capture[0].getMaster().getWidth())
capture_height = um(capture[0].getMaster().getHeight())
pair_width = um(delay_line[0].getMaster().getWidth())
pair_height = um(delay_line[0].getMaster().getHeight())

# Check that the macros fit the outline
# The pair sits in the band between the capture rows, so the height must hold both rows, the pair and a
# band for the MACs above and below it, whether or not the pair overlaps the rows in x.
edge_offset = number("macro_edge_offset")
spacing = number("macro_spacing")
band = number("mac_band_min")
row_length = 2 * capture_width + spacing
pair_length = 2 * pair_width + spacing
if arrangement == "column":
    # The delay-line column stands east of the capture rows across a channel, with tapped rows beside it
    height_needed = max(2 * (edge_offset + capture_height) + band, 2 * pair_height + band)
    width_needed = edge_offset + row_length + spacing + pair_width + number("row_min")
    print(f"floorplan: fit: height {core_height:.1f} um for {height_needed:.1f}, width {core_width:.1f} um "
          f"for {width_needed:.1f}")
    if core_height < height_needed or core_width < width_needed:
        fail("the macros do not fit the outline")
else:
    height_needed = 2 * (edge_offset + capture_height) + pair_height + 2 * band
    width_needed = edge_offset + row_length
    overlap = edge_offset + row_length + spacing > core_width - spacing - pair_length
    print(f"floorplan: fit: height {core_height:.1f} um for {height_needed:.1f}, width {core_width:.1f} um "
          f"for {width_needed:.1f}, pair {'overlaps' if overlap else 'clear of'} the capture rows in x")
    if core_height < height_needed or core_width < width_needed or core_width < pair_length + 2 * spacing:
        fail("the macros do not fit the outline")

# Write the outline
design.evalTclString(
    f"initialize_floorplan -site {setting('site')} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")
design.evalTclString(f"source {setting('platform_dir')}/make_tracks.tcl")
core = block.getCoreArea()
core_left, core_bottom, core_right, core_top = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
centre_y = (core_bottom + core_top) / 2


def snap_x(x):
    return core_left + math.ceil((x - core_left) / site_width - 1e-6) * site_width


def snap_top(top, direction):
    # Put the top edge 0.8 um above a multiple of 6.9 um, the position at which the macros' pins routed.
    grid = number("macro_top_grid")
    offset = number("macro_top_offset")
    steps = (top - offset) / grid
    steps = math.floor(steps) if direction < 0 else math.ceil(steps)
    return steps * grid + offset


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {orient} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) "
          f"to ({um(box.xMax()):.2f}, {um(box.yMax()):.2f})")


# Place the capture rows, port 0 facing the centre
north_y = snap_top(core_top - edge_offset, -1) - capture_height
south_y = core_bottom + edge_offset
south_y = snap_top(south_y + capture_height, +1) - capture_height
if arrangement == "column":
    # Round each macro's x up from its west neighbour's east edge, so that no gap falls under the spacing
    west_x = snap_x(core_left + edge_offset)
    east_x = snap_x(west_x + capture_width + spacing)
    for row, y, orient in ((capture[:2], north_y, "R0"), (capture[2:], south_y, "MX")):
        place(row[0], west_x, y, orient)
        place(row[1], east_x, y, orient)
else:
    for column, inst in enumerate(capture[:2]):
        place(inst, snap_x(core_left + edge_offset + column * (capture_width + spacing)), north_y, "R0")
    for column, inst in enumerate(capture[2:]):
        place(inst, snap_x(core_left + edge_offset + column * (capture_width + spacing)), south_y, "MX")

if arrangement == "column":
    # Stack the delay-line macros in a column east of the capture rows, A above B and B mirrored, so that port 0
    # of both faces the middle band, level with the centre band between the capture rows
    column_left = snap_x(um(capture[1].getBBox().xMax()) + spacing)
    north_top = north_y + capture_height
    place(delay_line[0], column_left, snap_top(north_y + pair_height, -1) - pair_height, "R0")
    place(delay_line[1], column_left, snap_top(south_y + capture_height, +1) - pair_height, "MX")
else:
    # Place the delay-line pair at the east end of the centreline
    pair_y = snap_top(centre_y + pair_height / 2, -1) - pair_height
    pair_left = snap_x(core_right - spacing - pair_length)
    for column, inst in enumerate(delay_line):
        place(inst, snap_x(pair_left + column * (pair_width + spacing)), pair_y, "R0")

# Keep every cell out of the halo around each macro
halo = to_dbu(number("macro_halo"))
for inst in capture + delay_line:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# Keep cells out of the channels between macros and of the strips behind port 1
# Soft blockages stop the global placer only, so repair buffers and tie cells may still go there.
channels = []
for row in (capture[:2], capture[2:]):
    west, east = row[0].getBBox(), row[1].getBBox()
    channels.append((west.xMax(), west.yMin(), east.xMin(), west.yMax()))
north_row = (capture[0].getBBox(), capture[1].getBBox())
south_row = (capture[2].getBBox(), capture[3].getBBox())
if arrangement == "column":
    # Block the channels between the capture rows and the column over the height of each capture row
    column = delay_line[0].getBBox()
    channels.append((north_row[1].xMax(), north_row[1].yMin(), column.xMin(), core.yMax()))
    channels.append((south_row[1].xMax(), core.yMin(), column.xMin(), south_row[1].yMax()))
else:
    west, east = delay_line[0].getBBox(), delay_line[1].getBBox()
    channels.append((west.xMax(), west.yMin(), east.xMin(), west.yMax()))
channels.append((north_row[0].xMin(), north_row[0].yMax(), north_row[1].xMax(), core.yMax()))
channels.append((south_row[0].xMin(), core.yMin(), south_row[1].xMax(), south_row[0].yMin()))
for x1, y1, x2, y2 in channels:
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    blockage.setSoft()
print(f"floorplan: {len(capture + delay_line)} halos of {number('macro_halo')} um, {len(channels)} soft blockages")

if arrangement == "column":
    # Keep the global placer out of the bands beyond the delay-line column's port-1 edges
    # Left free, the placer filled the north band with APB logic whose nets then had to cross macro A, and it
    # pulled A's port-1 read registers across the macro toward the MACs (run r20). The read registers are put
    # back beside dout1 after global placement, and detailed placement may still use the bands.
    for macro, side in ((delay_line[0], "north"), (delay_line[1], "south")):
        box = macro.getBBox()
        low, high = (box.yMax() + halo, core.yMax()) if side == "north" else (core.yMin(), box.yMin() - halo)
        odb.dbBlockage_create(block, box.xMin(), low, core.xMax(), high).setSoft()
        print(f"floorplan: {side} band beside port 1 of {macro.getName()} kept for its read registers, "
              f"y {um(low):.2f} to {um(high):.2f} um")


# Place the pins by edge, in the order of the settings
def ports(patterns):
    found = []
    for pattern in patterns:
        regex = re.compile("^" + pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")
        matched = [bterm for bterm in block.getBTerms() if regex.match(bterm.getName()) and bterm not in found]

        def bit(bterm):
            index = re.search(r"\[(\d+)\]$", bterm.getName())
            return (re.sub(r"\[\d+\]$", "", bterm.getName()), int(index.group(1)) if index else -1)

        found.extend(sorted(matched, key=bit))
    return found


def place_pins(edge, bterms, positions):
    layer = setting(f"pin_layer({edge})")
    size = "{1.0 0.3}" if edge in ("west", "east") else "{0.14 1.0}"
    for bterm, position in zip(bterms, positions):
        if edge == "west":
            location = (0.5, position)
        elif edge == "east":
            location = (um(block.getDieArea().xMax()) - 0.5, position)
        elif edge == "north":
            location = (position, um(block.getDieArea().yMax()) - 0.5)
        else:
            location = (position, 0.5)
        design.evalTclString(
            f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
            f"-pin_size {size} -force_to_die_boundary -placed_status")
    print(f"floorplan: {len(bterms)} pins on the {edge} edge, {layer}, "
          f"{min(positions):.2f} to {max(positions):.2f} um")


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


placed = []

# West and east pins are centred on clk_core, which sits on the centreline
west = ports(words("west_pins"))
anchor = [bterm.getName() for bterm in west].index("clk_core")
pitch = number("pin_pitch(west)")
if arrangement == "column":
    # Centre the west pins on clk_core in the centre band, at the widest pitch up to the setting's that keeps the
    # longer side of the order one track inside the band
    band_bottom = um(south_row[0].yMax())
    band_top = um(north_row[0].yMin())
    centre_y = (band_bottom + band_top) / 2
    pitch = min(pitch, ((band_top - band_bottom) / 2 - 0.68) / max(anchor, len(west) - 1 - anchor))
    print(f"floorplan: centre band {band_bottom:.2f} to {band_top:.2f} um, west pin pitch {pitch:.3f} um")
positions = [on_track(centre_y + (anchor - index) * pitch, 0.34, 0.68) for index in range(len(west))]
place_pins("west", west, positions)
placed += west

east = ports(words("east_pins"))
pitch = number("pin_pitch(east)")
if arrangement == "column":
    centre_y = (um(delay_line[1].getBBox().yMax()) + um(delay_line[0].getBBox().yMin())) / 2
positions = [on_track(centre_y + ((len(east) - 1) / 2 - index) * pitch, 0.34, 0.68) for index in range(len(east))]
place_pins("east", east, positions)
placed += east

# North and south pins are spread over their ranges, east of the capture rows
row_end = um(max(capture[1].getBBox().xMax(), capture[3].getBBox().xMax()))
for edge, patterns, span in (("north", "north_pins", "apb_pin_range"), ("south", "south_pins", "scan_pin_range")):
    bterms = ports(words(patterns))
    low, high = (float(value) for value in words(span))
    if arrangement == "column" and high >= um(delay_line[0].getBBox().xMin()):
        fail(f"{edge} pins up to {high} um overlap the delay-line column, which starts at "
             f"{um(delay_line[0].getBBox().xMin()):.2f} um")
    if low <= row_end:
        fail(f"{edge} pins at {low} um overlap the capture row, which ends at {row_end:.1f} um")
    if arrangement == "column":
        # Keep the pin shapes inside the range, whose ends lie half a pin width beyond the end pins' tracks
        low, high = low + 0.07, high - 0.07
    step = (high - low) / max(len(bterms) - 1, 1)
    positions = [on_track(low + index * step, 0.23, 0.46) for index in range(len(bterms))]
    place_pins(edge, bterms, positions)
    placed += bterms

missing = [bterm.getName() for bterm in block.getBTerms() if bterm not in placed]
if missing:
    fail(f"ports without an edge: {' '.join(missing)}")

# Record the outline for the later checks
with open(report_dir / "floorplan_outline.txt", "w") as report:
    report.write(f"cells {cell_count}\n")
    report.write(f"cell_area_um2 {cell_area:.1f}\n")
    report.write(f"macro_area_um2 {macro_area:.1f}\n")
    report.write(f"core_um {core_width:.2f} {core_height:.2f}\n")
    report.write(f"die_um {die_width:.2f} {die_height:.2f}\n")
    report.write(f"start_utilization_pct {start:.2f}\n")

design.writeDb(str(build_dir / "floorplan_macros.odb"))
print("floorplan: wrote floorplan_macros.odb")
