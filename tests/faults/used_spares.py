"""Spare gates used up beside the west port registers"""

# Deliberate test bug: every free spare gate within 300 um of the tone port register already drives a net, as if
# an earlier change had taken them. The tone gate of the metal-only ECO then finds no free spare of any network
# within the 150 um reach, and the spare mapping must fail.

import math
import os
import re
import sys

import odb

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe_2v1") + os.sep):
    sys.exit(f"used_spares: {output} is in the real build")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Find the tone port register
register = next((inst for inst in block.getInsts() if inst.getName().startswith("u_mod_if.mod_tone_q")), None)
if register is None:
    sys.exit("used_spares: no tone port register u_mod_if.mod_tone_q")
box = register.getBBox()
centre_x = (box.xMin() + box.xMax()) / 2
centre_y = (box.yMin() + box.yMax()) / 2

# Give each free spare gate around it an output net of its own
used = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not re.match(r"spare_\d+_", inst.getName()) or master.isSequential():
        continue
    if master.getType() == "CORE_ANTENNACELL" or master.getName().endswith("conb_1"):
        continue
    box = inst.getBBox()
    if math.hypot((box.xMin() + box.xMax()) / 2 - centre_x, (box.yMin() + box.yMax()) / 2 - centre_y) > 300 * dbu:
        continue
    output_term = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    if output_term.getNet() is not None:
        continue
    net = odb.dbNet_create(block, f"{inst.getName()}_used")
    inst.setDoNotTouch(False)
    output_term.connect(net)
    inst.setDoNotTouch(True)
    used += 1
print(f"used_spares: {used} spare gates within 300 um of {register.getName()} now drive a net of their own")

odb.write_db(database, output)
print(f"used_spares: wrote {output}")
