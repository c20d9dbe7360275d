"""Swapped flops within a chain"""

# Deliberate test bug: two flops of chain 3 exchange their places in the scan wiring, as a stitch that
# mixes up two scan data nets would leave them. The chain still shifts end to end with its listed length,
# while the chain list names the intended order.

import os
import re
import sys

from openroad import Design, Tech

source, output = sys.argv[1:3]
chain = 3
first_position = 100
second_position = 103

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"swap_chain_flops: {output} is in the real build")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
passing = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|dlxtn)_\d+$")


def next_scan_input(net):
    # Follow a scan net through buffers, hold buffers and lockup latches to the next SCD pin
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif iterm.isInputSignal() and passing.match(iterm.getInst().getMaster().getName()):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
    return found


# Walk the chain from its scan input
port = block.findBTerm(f"scan_in[{chain}]")
if port is None:
    sys.exit(f"swap_chain_flops: no port scan_in[{chain}]")
scan_inputs = []
found = next_scan_input(port.getNet())
while found:
    if len(found) != 1:
        sys.exit(f"swap_chain_flops: {len(found)} scan inputs follow position {len(scan_inputs) - 1} of chain {chain}")
    scan_inputs.append(found[0])
    found = next_scan_input(found[0].getInst().findITerm("Q").getNet())
print(f"swap_chain_flops: chain {chain} holds {len(scan_inputs)} flops")
if len(scan_inputs) <= second_position + 1:
    sys.exit(f"swap_chain_flops: chain {chain} is too short")

# Exchange the two flops and their successors' scan inputs
# Each flop takes the other's scan data net, and each successor the net that the other flop drives, so the chain
# reads ... B, the flops between, A ... with its length unchanged.
pins = [scan_inputs[first_position], scan_inputs[second_position],
        scan_inputs[first_position + 1], scan_inputs[second_position + 1]]
nets = [pin.getNet() for pin in pins]
held = [net for net in nets if net.isDoNotTouch()]
for net in held:
    net.setDoNotTouch(False)
for pin in pins:
    pin.disconnect()
for pin, net in zip(pins, [nets[1], nets[0], nets[3], nets[2]]):
    pin.connect(net)
for net in held:
    net.setDoNotTouch(True)
names = [pin.getInst().getName().replace("\\", "") for pin in pins[:2]]
print(f"swap_chain_flops: {names[0]} (position {first_position}) and {names[1]} (position {second_position}) "
      f"exchange places in chain {chain}")

design.writeDb(output)
print(f"swap_chain_flops: wrote {output}")
