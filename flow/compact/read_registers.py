"""Port-1 read registers of the delay-line column"""

import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="put each port-1 read register of the column beside its dout1 pin")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
settings_file = os.environ.get("FLOW_SETTINGS")
if not settings_file:
    print("read_registers: ERROR FLOW_SETTINGS is not set")
    sys.exit(1)
design.evalTclString(f"source {settings_file}")
design.readDb(arguments.input)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(round(float(design.evalTclString("set macro_halo")) * dbu))
rows = sorted({row.getOrigin()[1] for row in block.getRows()})

# Find the delay-line macros, A above B
master = design.evalTclString("set delay_line_macro")
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                key=lambda inst: -inst.getBBox().yMin())
if len(macros) != 2:
    print(f"read_registers: ERROR expected 2 {master}, found {len(macros)}")
    sys.exit(1)

moved = 0
for macro, side in zip(macros, ("north", "south")):
    box = macro.getBBox()

    # Take the first two rows clear of the halo on the port-1 side, nearest row first
    if side == "north":
        band = [y for y in rows if y >= box.yMax() + halo][:2]
    else:
        height = int(round(float(design.evalTclString("set row_height")) * dbu))
        band = [y for y in rows if y + height <= box.yMin() - halo][-2:][::-1]

    # Move the register on each dout1 net beside the pin, alternating rows so that neighbours do not overlap
    registers = 0
    for iterm in macro.getITerms():
        name = iterm.getMTerm().getName()
        if not name.startswith("dout1[") or iterm.getNet() is None:
            continue
        bit = int(name[6:-1])
        found, x, _ = iterm.getAvgXY()
        flops = [load.getInst() for load in iterm.getNet().getITerms()
                 if load.isInputSignal() and load.getMTerm().getName() == "D"
                 and "dfxtp" in load.getInst().getMaster().getName()]
        if not found or len(flops) != 1:
            print(f"read_registers: ERROR {macro.getName()}/{name} drives {len(flops)} registers directly")
            sys.exit(1)
        flop = flops[0]
        width = flop.getMaster().getWidth()
        site = int(round(float(design.evalTclString("set site_width")) * dbu))
        left = core.xMin() + ((x - width // 2 - core.xMin()) // site) * site
        left = min(max(left, core.xMin()), core.xMax() - width)
        flop.setLocation(left, band[bit % 2])
        flop.setPlacementStatus("PLACED")
        registers += 1
    print(f"read_registers: {registers} port-1 read registers of {macro.getName()} beside dout1 in the {side} band")
    moved += registers

if moved != 64:
    print(f"read_registers: ERROR moved {moved} registers, 64 expected")
    sys.exit(1)
design.writeDb(arguments.output)
print(f"read_registers: wrote {arguments.output}")
