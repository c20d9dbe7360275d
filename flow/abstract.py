"""Abstract view of sdadc_dbe"""

import argparse
import os
import pathlib
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ.get('FLOW_SETTINGS') or pathlib.Path(__file__).resolve().parent / 'settings.tcl'}")


def setting(name):
    return design.evalTclString(f"set {name}")


# Write OpenROAD's abstract, every occupied layer blocked whole
design.readDb(arguments.database)
block = design.getBlock()
output = pathlib.Path(arguments.output)
raw = output.with_suffix(".raw.lef")
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
text = raw.read_text()
raw.unlink()
print(f"abstract: wrote OpenROAD's abstract of {arguments.database}")

# Read the antenna areas of every cell and macro pin
areas = {}
lefs = [setting("cell_lef")] + setting("sram_lefs").split()
for lef in lefs:
    master = pin = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and master and pin:
            key = (master, pin, words[0])
            areas[key] = areas.get(key, 0.0) + float(words[1])

# Sum the gate and diffusion area that each signal pin reaches inside the block
# The top's antenna check sees only what the abstract states, and OpenROAD's abstract states none.
antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL" or bterm.getNet() is None:
        continue
    gate = diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        master = iterm.getInst().getMaster().getName()
        name = iterm.getMTerm().getName()
        gate += areas.get((master, name, "ANTENNAGATEAREA"), 0.0)
        diffusion += areas.get((master, name, "ANTENNADIFFAREA"), 0.0)
    antenna[bterm.getName()] = (gate, diffusion)


# Add the antenna areas after each signal pin's USE statement
def add_antenna(match):
    name = match.group(1)
    gate, diffusion = antenna.get(name, (0.0, 0.0))
    lines = [match.group(0)]
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    return "\n".join(lines)


text, count = re.subn(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;", add_antenna, text, flags=re.M)
if count != len(antenna):
    sys.exit(f"abstract: ERROR found {count} signal pins in the abstract and {len(antenna)} in the database")
print(f"abstract: antenna areas on {count} signal pins")

# Leave met5 free of obstruction, since it holds only the supply straps, which are the pins there
text, count = re.subn(r"^    LAYER met5 ;\n(     RECT [^\n]*\n)+", "", text, flags=re.M)
if count != 1:
    sys.exit(f"abstract: ERROR expected one met5 obstruction, found {count}")
print("abstract: removed the met5 obstruction over the supply straps")

output.write_text(text)
print(f"abstract: wrote {output}")
