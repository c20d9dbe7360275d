# Hold and slew repair with spare cells

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlists import Untouched, centre, distance, free_spares, pin_point, plain

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--misses", required=True, help="hold misses, one endpoint pin INSTANCE/PIN a line, then its slack")
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--changes")
parser.add_argument("--reach", type=float, default=150.0)
parser.add_argument("--master", default="sky130_fd_sc_hd__dlygate4sd3_1")
parser.add_argument("--near", choices=("pin", "driver"), default="pin",
                    help="take the spare nearest the pin (hold) or the driver of its net (slew)")
arguments = parser.parse_args()


def log(message):
    print(f"hold_spares: {message}", flush=True)


def fail(message):
    print(f"hold_spares: FAIL {message}", flush=True)
    sys.exit(1)


# Read the endpoints, once each, since the list holds a line for every corner and mode that misses
endpoints = []
with open(arguments.misses) as channel:
    for line in channel:
        fields = line.split()
        if fields and plain(fields[0]) not in endpoints:
            endpoints.append(plain(fields[0]))
if not endpoints:
    fail(f"no endpoint in {arguments.misses}")

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
log(f"read {arguments.database}, {len(endpoints)} endpoints")

delays = [inst for inst in free_spares(block) if inst.getMaster().getName() == arguments.master]
log(f"{len(delays)} free {arguments.master} spares")

# Put the nearest free delay cell in front of each endpoint
# The pin moves to the delay cell's output, and the delay cell's input joins the pin's old net.
changed = {}
rows = []
taken = set()
for endpoint in endpoints:
    name, _, pin = endpoint.rpartition("/")
    inst = instances.get(name)
    iterm = inst.findITerm(pin) if inst is not None else None
    if iterm is None or not iterm.isInputSignal():
        fail(f"{endpoint} is not an input pin of the database")
    old = iterm.getNet()
    if old is None:
        fail(f"{endpoint} is not connected")
    point = pin_point(iterm)
    if arguments.near == "driver":
        drivers = [term for term in old.getITerms() if term.isOutputSignal()]
        if drivers:
            point = pin_point(drivers[0])
    options = [delay for delay in delays if delay.getName() not in taken]
    if not options:
        fail(f"{endpoint}: no free {arguments.master} is left")
    delay = min(options, key=lambda other: (distance(centre(other), point), other.getName()))
    gap = distance(centre(delay), point)
    if gap > arguments.reach * dbu:
        fail(f"{endpoint}: the nearest free {arguments.master} is {delay.getName()}, {gap / dbu:.1f} um away "
             f"(reach {arguments.reach:.0f} um)")
    taken.add(delay.getName())

    delay_input = next(term for term in delay.getITerms() if term.isInputSignal())
    delay_output = next(term for term in delay.getITerms() if term.isOutputSignal())
    tie = delay_input.getNet()
    net = odb.dbNet_create(block, f"{delay.getName()}_{delay_output.getMTerm().getName().lower()}")
    if net is None:
        fail(f"cannot create the output net of {delay.getName()}")
    for item in (old, tie, net):
        changed.setdefault(item.getName(), item)
    with Untouched(delay, old, tie, inst):
        delay_input.disconnect()
        delay_input.connect(old)
        delay_output.connect(net)
        iterm.disconnect()
        iterm.connect(net)
    rows.append((endpoint, delay.getName(), f"{gap / dbu:.1f}", old.getName(), net.getName()))
    log(f"{endpoint}: {delay.getName()} at {gap / dbu:.1f} um, from {old.getName()} to {net.getName()}")

# Write the database, the nets to route and the table of delay cells
odb.write_db(database, arguments.output)
with open(arguments.nets, "w") as channel:
    for name in sorted(changed):
        channel.write(name + "\n")
if arguments.changes:
    headings = ("endpoint", "delay cell", "distance um", "old net", "new net")
    widths = [max(len(row[index]) for row in rows + [headings]) for index in range(len(headings))]
    with open(arguments.changes, "w") as channel:
        channel.write("# Hold repair with spare delay cells, written by eco/metal/hold_spares.py\n")
        channel.write(f"# database {arguments.database}\n# misses {arguments.misses}\n\n")
        for row in [headings] + rows:
            channel.write("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() + "\n")
log(f"wrote {arguments.output} and {len(changed)} nets to {arguments.nets}")
log(f"PASS {len(endpoints)} endpoints on spare {arguments.master}")
