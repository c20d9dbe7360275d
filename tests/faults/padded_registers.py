"""Hold buffers on every register"""

# Deliberate test bug: a hold buffer (dlygate4sd3_1) is put in front of the D pin of every scan flop, as a hold
# repair with its margin given in ns instead of ps would leave them. The buffers take the resizer's names unless
# a third argument gives another prefix, as an ECO of its own would.

import os
import re
import sys

import odb
from openroad import Design, Tech

source, output = sys.argv[1:3]
prefix = sys.argv[3] if len(sys.argv) > 3 else "hold"

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"padded_registers: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
delay = design.getDb().findMaster("sky130_fd_sc_hd__dlygate4sd3_1")

# Number the new buffers after the resizer's last one
numbers = [int(match.group(1)) for inst in block.getInsts() if (match := re.match(r"^hold(\d+)$", inst.getName()))]
number = max(numbers, default=0)

# Put one buffer between each D pin and its net
# The nets between synchronizer stages are held dont_touch, and OpenDB refuses to edit them.
flops = [inst for inst in block.getInsts() if re.search(r"__sdfxtp_", inst.getMaster().getName())]
for flop in flops:
    pin = flop.findITerm("D")
    net = pin.getNet()
    if net is None or net.isDoNotTouch():
        continue
    number += 1
    buffer = odb.dbInst.create(block, delay, f"{prefix}{number}")
    buffer.setLocation(*flop.getLocation())
    buffer.setPlacementStatus("PLACED")
    padded = odb.dbNet.create(block, f"net_hold{number}")
    pin.disconnect()
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(padded)
    pin.connect(padded)
print(f"padded_registers: {number - max(numbers, default=0)} hold buffers named {prefix}N added in front of D pins")

design.writeDb(output)
print(f"padded_registers: wrote {output}")
