"""Unlegalized cell in a macro halo"""

# Deliberate test bug: one hold buffer is moved off the rows into the west halo of the first delay-line
# macro, as an ECO that places a new cell at a raw location without legalizing it would leave it.

import os
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"unlegalized_cell: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Move the cell 2 um west of the macro and half a row above its base
macro = block.findInst("u_fir_decim.u_delay_a.u_macro").getBBox()
cell = next(inst for inst in block.getInsts() if inst.getName().startswith("hold"))
cell.setLocation(macro.xMin() - 2 * dbu - cell.getMaster().getWidth(), macro.yMin() + int(1.36 * dbu) + 10 * dbu)
print(f"unlegalized_cell: {cell.getName()} at {cell.getLocation()[0] / dbu:.3f} {cell.getLocation()[1] / dbu:.3f} um")

design.writeDb(output)
print(f"unlegalized_cell: wrote {output}")
