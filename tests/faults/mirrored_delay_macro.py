"""Mirrored delay-line macro"""

# Deliberate test bug: the second delay-line macro is mirrored about its horizontal axis (MX instead of R0),
# as a placement script that copied the south capture row's orientation would leave it.

import os
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"mirrored_delay_macro: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Mirror the macro in place
# The floorplan fixes the macros as FIRM, and OpenDB refuses to turn a FIRM instance.
macro = block.findInst("u_fir_decim.u_delay_b.u_macro")
corner = (macro.getBBox().xMin(), macro.getBBox().yMin())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("MX")
macro.setLocation(*corner)
macro.setPlacementStatus(status)
print(f"mirrored_delay_macro: {macro.getName()} is {macro.getOrient()} at {macro.getBBox().xMin()} {macro.getBBox().yMin()}")

design.writeDb(output)
print(f"mirrored_delay_macro: wrote {output}")
