"""Spare cells after placement"""

import argparse
import collections
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="check the legalized spare clusters and fix them in place")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
settings_file = os.environ.get("FLOW_SETTINGS")
if not settings_file:
    print("fix_spares: ERROR FLOW_SETTINGS is not set")
    sys.exit(1)
design.evalTclString(f"source {settings_file}")
design.readDb(arguments.input)
block = design.getBlock()

# Count the cells of each cluster against the settings
contents = design.evalTclString("set spare_cells").split()
expected = collections.Counter({re.sub(r"_\d+$", "", contents[i]): int(contents[i + 1])
                                for i in range(0, len(contents), 2)})
expected["conb"] = 1
clusters = collections.defaultdict(list)
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_", inst.getName())
    if match:
        clusters[match.group(1)].append(inst)
errors = []
if not clusters:
    errors.append("no spare cells")
for number, cells in sorted(clusters.items()):
    found = collections.Counter(re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", cell.getMaster().getName()) for cell in cells)
    if found != expected:
        errors.append(f"cluster {number} holds {dict(found)}")

    # Check the ties and the hold on every cell but the flop
    low_net = block.findNet(f"spare_{number}_low")
    for cell in cells:
        if not cell.getMaster().isSequential() and not cell.isDoNotTouch():
            errors.append(f"{cell.getName()} lost dont_touch")
        for iterm in cell.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if cell.getMaster().isSequential() and pin != "D":
                continue
            if low_net is None or iterm.getNet() is None or iterm.getNet().getName() != low_net.getName():
                errors.append(f"{cell.getName()}/{pin} is not on spare_{number}_low")

        # Hold the gates in place, and leave the flop free to move
        # Repair may upsize a spare flop, which drives a scan chain, and legalization must then be able to move it.
        if not cell.getMaster().isSequential():
            cell.setPlacementStatus("FIRM")

for error in errors[:20]:
    print(f"fix_spares: ERROR {error}")
if errors:
    print(f"fix_spares: FAIL {len(errors)} errors")
    sys.exit(1)
design.writeDb(arguments.output)
cells = sum(len(members) for members in clusters.values())
print(f"fix_spares: {cells} spare cells in {len(clusters)} clusters intact, gates held in place; wrote {arguments.output}")
