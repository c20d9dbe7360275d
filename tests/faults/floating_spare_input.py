"""Floating spare input"""

# Deliberate test bug: one spare input leaves its tie net and floats, as a scan stitch or tree builder that
# reconnects a spare flop's pins and drops its data input would leave it. The pin is the D input of the first
# cluster's flop unless a third argument names another, as in spare_03_nand2_1/B.

import os
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]
pin_name = sys.argv[3] if len(sys.argv) > 3 else "spare_00_sdfxtp/D"

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build") + os.sep):
    sys.exit(f"floating_spare_input: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Find the pin on its tie net
instance_name, pin = pin_name.split("/")
inst = block.findInst(instance_name)
iterm = inst.findITerm(pin) if inst is not None else None
if iterm is None or iterm.getNet() is None:
    sys.exit(f"floating_spare_input: no connected pin {pin_name} in {source}")
net = iterm.getNet()
if not net.getName().endswith("_low"):
    sys.exit(f"floating_spare_input: {pin_name} is on {net.getName()}, not on a tie net")

# Disconnect it
# OpenDB refuses to edit a dont_touch instance or net, so both are released around the change and held again.
held = [item for item in (inst, net) if item.isDoNotTouch()]
for item in held:
    item.setDoNotTouch(False)
iterm.disconnect()
for item in held:
    item.setDoNotTouch(True)
print(f"floating_spare_input: {pin_name} taken off {net.getName()}")

design.writeDb(output)
print(f"floating_spare_input: wrote {output}")
