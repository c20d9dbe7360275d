"""Swapped scan inputs"""

# Deliberate test bug: the first flops of chains 0 and 1 take each other's scan input, as a stitch that
# mixes up two port nets would leave them, while the chain list still names the intended order.

import os
import re
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"swap_scan_inputs: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
passing = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$")


def first_flop_input(port):
    # Follow the scan input through port and hold buffers to the first SCD pin
    nets = [block.findBTerm(port).getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm
            if iterm.isInputSignal() and passing.match(iterm.getInst().getMaster().getName()):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
    sys.exit(f"swap_scan_inputs: no scan flop behind {port}")


# Swap the two nets
first = first_flop_input("scan_in[0]")
second = first_flop_input("scan_in[1]")
first_net = first.getNet()
second_net = second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)
print(f"swap_scan_inputs: {first.getInst().getName()} now on {second_net.getName()}, "
      f"{second.getInst().getName()} on {first_net.getName()}")

design.writeDb(output)
print(f"swap_scan_inputs: wrote {output}")
