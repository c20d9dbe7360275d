"""Hold-buffer share of the standard-cell area"""

import re
import sys

from openroad import Design, Tech

# Hold buffers carry the resizer's hold prefix; fill, decap and tap cells are not counted as logic
# Delay gates count as hold buffers whatever their name, because only hold repair places them and an ECO may name
# its own differently.
LIMIT_PCT = 8.0
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_GATE = re.compile(r"__(dlygate|dlymetal)\w*_\d+$")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")

database = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Sum the areas
cell_area = 0.0
hold_area = 0.0
hold_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.search(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if HOLD_NAME.match(inst.getName()) or DELAY_GATE.search(master.getName()):
        hold_area += area
        hold_count += 1

# Report against the limit
share = 100.0 * hold_area / cell_area
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as figures:
        figures.write(f"database\t{database}\n")
        figures.write(f"name_pattern\t{HOLD_NAME.pattern}\n")
        figures.write(f"master_pattern\t{DELAY_GATE.pattern}\n")
        figures.write(f"hold_buffers\t{hold_count}\n")
        figures.write(f"hold_area_um2\t{hold_area:.1f}\n")
        figures.write(f"cell_area_um2\t{cell_area:.1f}\n")
        figures.write(f"share_pct\t{share:.3f}\n")
        figures.write(f"limit_pct\t{LIMIT_PCT}\n")
print(f"hold_report: {database}")
print(f"hold_report: {hold_count} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 of standard cells, "
      f"{share:.2f}% (limit {LIMIT_PCT:.0f}%)")
if share >= LIMIT_PCT:
    print("hold_report: FAIL")
    sys.exit(1)
print("hold_report: PASS")
