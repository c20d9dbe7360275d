"""Weak read-register clock leaf"""

# Deliberate test bug: one clock leaf of the read registers of the first delay-line macro's port 0 is
# resized from clkinv_16 to clkinv_1, as a repair step that downsizes clock cells would leave it, so its
# registers are clocked well after the macro.

import os
import re
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"weak_read_leaf: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
macro = block.findInst("u_fir_decim.u_delay_a.u_macro")

# Find the read registers through any buffers on the read data
registers = []
nets = [iterm.getNet() for iterm in macro.getITerms() if iterm.getMTerm().getName().startswith("dout0[") and iterm.getNet()]
while nets:
    net = nets.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.search(r"__s?dfxtp_", master) and iterm.getMTerm().getName() == "D":
            registers.append(iterm.getInst())
        elif re.search(r"__(clk)?buf_", master):
            nets.append(iterm.getInst().findITerm("X").getNet())
if not registers:
    sys.exit("weak_read_leaf: no read registers on u_fir_decim.u_delay_a port 0")

# Resize the leaf that clocks the first register
clock_net = sorted(registers, key=lambda inst: inst.getName())[0].findITerm("CLK").getNet()
leaf = next(iterm.getInst() for iterm in clock_net.getITerms() if iterm.isOutputSignal())
weak = design.getDb().findMaster("sky130_fd_sc_hd__clkinv_1")
print(f"weak_read_leaf: {leaf.getName()} from {leaf.getMaster().getName()} to {weak.getName()}, "
      f"{clock_net.getITermCount() - 1} clock pins")
leaf.swapMaster(weak)

design.writeDb(output)
print(f"weak_read_leaf: wrote {output}")
