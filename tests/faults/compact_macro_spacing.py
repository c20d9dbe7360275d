"""Delay-line macro in the north channel"""

# Deliberate test bug: delay-line macro A of the compact outline is moved 20 um west into the 60 um channel,
# so that it stands 40 um from the north capture row.

import os
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe_compact") + os.sep):
    sys.exit(f"compact_macro_spacing: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Move the macro west
# The floorplan fixes the macros as FIRM, and OpenDB refuses to move a FIRM instance.
macro = block.findInst("u_fir_decim.u_delay_a.u_macro")
x, y = macro.getLocation()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setLocation(x - 20 * dbu, y)
macro.setPlacementStatus(status)
print(f"compact_macro_spacing: {macro.getName()} moved from {x / dbu:.2f} to {macro.getLocation()[0] / dbu:.2f} um")

design.writeDb(output)
print(f"compact_macro_spacing: wrote {output}")
