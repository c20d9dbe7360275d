# Monitor ECO scan chains

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--new-chains", required=True)
parser.add_argument("--changes", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.input)
block = database.getChip().getBlock()
touched = set()


def plain(name):
    return name.replace("\\", "")


# Read the chain list
chains = {}
with open(arguments.chains) as channel:
    for line in channel:
        if line.startswith("#") or not line.strip():
            continue
        chain, order, name, clock, cell = line.split()
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            sys.exit(f"scan_join: FAIL {name} of chain {chain} is not in the database")
        chains.setdefault(int(chain), []).append([inst, clock, order == "-"])
listed = {entry[0].getName() for entries in chains.values() for entry in entries}
clock_of = {entry[0].findITerm("CLK").getNet().getName(): entry[1]
            for entries in chains.values() for entry in entries if not entry[2]}


def flops(chain):
    return [entry for entry in chains[chain] if not entry[2]]


def distance(first, second):
    (x1, y1), (x2, y2) = first.getLocation(), second.getLocation()
    return abs(x1 - x2) + abs(y1 - y2)


def connect(iterm, net):
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


# Find the new scan flops, which no chain holds yet
new_flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdfxtp") and inst.getName() not in listed]
print(f"scan_join: {len(new_flops)} new scan flops, {sum(len(flops(k)) for k in chains)} flops in "
      f"{len(chains)} chains")


# Find where a flop adds the least wire between two neighbours of its clock tree
def best_place(inst, chain, clock):
    entries = chains[chain]
    best = None
    for position in range(1, len(entries)):
        before, after = entries[position - 1], entries[position]
        if before[2] or after[2] or before[1] != clock or after[1] != clock:
            continue
        cost = distance(before[0], inst) + distance(inst, after[0]) - distance(before[0], after[0])
        if best is None or cost < best[0]:
            best = (cost, position)
    return best


def insert(inst, chain, clock):
    entries = chains[chain]
    best = best_place(inst, chain, clock)
    if best is None:
        sys.exit(f"scan_join: FAIL chain {chain} has no {clock} segment for {inst.getName()}")
    after = entries[best[1]][0]
    scan_net = after.findITerm("SCD").getNet()
    connect(inst.findITerm("SCD"), scan_net)
    connect(after.findITerm("SCD"), inst.findITerm("Q").getNet())
    entries.insert(best[1], [inst, clock, False])
    print(f"scan_join: {plain(inst.getName())} joins chain {chain} at position {best[1]}, "
          f"{best[0] / 1000:.1f} um more wire")


# Join each new flop to a chain of its clock tree, the shortest ones first
# A new pclk flop can only join the chain that already has a pclk segment, so that no lockup latch is added.
for inst in sorted(new_flops, key=lambda inst: inst.getName()):
    clock = clock_of.get(inst.findITerm("CLK").getNet().getName())
    if clock is None:
        sys.exit(f"scan_join: FAIL the clock net of {inst.getName()} clocks no listed flop")
    options = [k for k in chains if any(entry[1] == clock for entry in flops(k))]
    if clock == "pclk":
        options = [k for k in options if k in [k for k in chains if any(entry[2] for entry in chains[k])]]
    shortest_length = min(len(flops(k)) for k in options)
    options = [k for k in options if len(flops(k)) == shortest_length and best_place(inst, k, clock) is not None]
    chain = min(options, key=lambda k: (best_place(inst, k, clock)[0], k))
    insert(inst, chain, clock)

# Return the input that a chain's last flop drives towards its scan output, through any repair buffers
def end_load(chain, last):
    iterm = block.findInst(f"scan_out_gate_{chain}").findITerm("A")
    while True:
        drivers = [other for other in iterm.getNet().getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            sys.exit(f"scan_join: FAIL the scan output path of chain {chain} has no single driver")
        driver = drivers[0].getInst()
        if driver.getName() == last.getName():
            return iterm
        if driver.getMaster().getName().split("__")[1].rsplit("_", 1)[0] not in ("buf", "clkbuf", "dlygate4sd3", "dlymetal6s2s"):
            sys.exit(f"scan_join: FAIL chain {chain} does not end on {last.getName()}")
        iterm = driver.findITerm("A")


# Move the last flop of an over-long chain to the end of the shortest chain nearest to it
# The chains must stay within one flop of each other, and a move is a change of wiring only.
while max(len(flops(k)) for k in chains) - min(len(flops(k)) for k in chains) > 1:
    longest = max(chains, key=lambda k: (len(flops(k)), -k))
    last = chains[longest][-1]
    if last[2]:
        sys.exit(f"scan_join: FAIL chain {longest} ends on a lockup latch")
    shortest_length = min(len(flops(k)) for k in chains)
    targets = [k for k in chains if len(flops(k)) == shortest_length and chains[k][-1][1] == last[1]]
    if not targets:
        sys.exit(f"scan_join: FAIL no shortest chain ends on the {last[1]} tree")
    target = min(targets, key=lambda k: (distance(chains[k][-1][0], last[0]), k))
    moved = last[0]
    previous = chains[longest][-2][0]
    target_end = chains[target][-1][0]
    port_load = end_load(longest, moved)
    target_load = end_load(target, target_end)
    connect(port_load, previous.findITerm("Q").getNet())
    connect(moved.findITerm("SCD"), target_end.findITerm("Q").getNet())
    connect(target_load, moved.findITerm("Q").getNet())
    chains[longest].pop()
    chains[target].append(last)
    print(f"scan_join: {plain(moved.getName())} moves from the end of chain {longest} to the end of chain {target}")

# Write the chain list
lengths = {k: len(flops(k)) for k in sorted(chains)}
print("scan_join: chain lengths " + " ".join(f"{k}:{length}" for k, length in lengths.items()))
with open(arguments.new_chains, "w") as channel:
    channel.write("# Scan chains of sdadc_dbe, generated by eco/scan_join.py; do not edit\n")
    channel.write(f"# from {arguments.chains} and {arguments.input}\n")
    channel.write("# chain order instance clock_tree cell (order - marks a lockup latch, which adds no shift cycle)\n")
    for k in sorted(chains):
        order = 0
        for inst, clock, lockup in chains[k]:
            channel.write(f"{k} {'-' if lockup else order} {plain(inst.getName())} {clock} {inst.getMaster().getName()}\n")
            order += 0 if lockup else 1
with open(arguments.changes, "w") as channel:
    channel.write("# Nets rewired by the scan stage, written by eco/scan_join.py\n")
    for name in sorted(touched):
        channel.write(f"net {name}\n")
odb.write_db(database, arguments.output)
print(f"scan_join: wrote {arguments.output}")
