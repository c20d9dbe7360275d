"""Spare field report"""

import argparse
import collections
import math
import os
import re
import sys

import numpy
from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="openroad -python flow/spare/field_report.py")
parser.add_argument("--database", required=True)
parser.add_argument("--chains", required=True, help="chain list of flow/scan_stitch.py")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the base, whose cells are the logic")
parser.add_argument("--output", help="cluster table to write (TSV)")
arguments = parser.parse_args()

problems = []
summary = []


def log(message):
    print(f"field_report: {message}", flush=True)


def problem(message):
    problems.append(message)
    print(f"field_report: ERROR {message}", flush=True)


def finish():
    if problems:
        log(f"FAIL {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        sys.exit(1)
    log("PASS " + ", ".join(summary))
    sys.exit(0)


# Read the settings
tech = Tech()
design = Design(tech)
settings_file = os.environ.get("FLOW_SETTINGS")
if not settings_file or not os.path.isfile(settings_file):
    problem(f"FLOW_SETTINGS names no settings file ({settings_file})")
    finish()
design.evalTclString(f"source {settings_file}")
settings = {}
for name in ("spare_cells", "spare_reach", "spare_share_range", "spare_pclk_units", "tie_cell", "tap_cell",
             "scan_enable_port"):
    if design.evalTclString(f"info exists {name}") != "1":
        problem(f"setting {name} is missing from {settings_file}")
    else:
        settings[name] = design.evalTclString(f"set {name}")
if problems:
    finish()
log(f"settings from {settings_file}")

# Read the database and the chain list
if not os.path.isfile(arguments.database):
    problem(f"no database {arguments.database}")
    finish()
design.readDb(arguments.database)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
log(f"read {arguments.database}")

chain_rows = []
if not os.path.isfile(arguments.chains):
    problem(f"no chain list {arguments.chains}")
else:
    with open(arguments.chains) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not (fields[1].isdigit() or fields[1] == "-"):
                problem(f"{arguments.chains} line {number} cannot be read: {line.strip()}")
                continue
            chain_rows.append((int(fields[0]), fields[1], fields[2], fields[3]))
    log(f"{len(chain_rows)} rows in {arguments.chains}")
    if not chain_rows:
        problem(f"{arguments.chains} lists no chain")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def family(master_name):
    return re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master_name)


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driven(net):
    return driver(net) is not None or any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms())


def loads(iterm):
    net = iterm.getNet()
    if net is None:
        return []
    own = (iterm.getInst().getName(), iterm.getMTerm().getName())
    found = [other for other in net.getITerms() if other.isInputSignal()
             and (other.getInst().getName(), other.getMTerm().getName()) != own]
    return found + list(net.getBTerms())


# Expected cluster contents
contents = settings["spare_cells"].split()
contents = [(contents[index], int(contents[index + 1])) for index in range(0, len(contents), 2)]
members = {}
for cell, count in contents:
    kind = family(cell)
    for index in range(count):
        members[kind + (f"_{index}" if count > 1 else "")] = (kind, f"sky130_fd_sc_hd__{cell}")
members["tie"] = ("tie", settings["tie_cell"])
for kind, master in set(members.values()):
    if db.findMaster(master) is None:
        problem(f"no master {master} for the spare {kind}")
if problems:
    finish()
kinds = [family(cell) for cell, _ in contents]
log(f"a cluster holds {len(members)} cells: " + ", ".join(f"{count} {family(cell)}" for cell, count in contents)
    + ", 1 tie")

# Gather the clusters
clusters = collections.defaultdict(dict)
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = re.match(r"^spare_(\d{2})_(\w+)$", name)
    if match is None or match.group(2) not in members:
        problem(f"{name} is no member of a cluster")
        continue
    clusters[match.group(1)][match.group(2)] = inst
numbers = sorted(clusters)
log(f"{len(numbers)} clusters, {sum(len(cells) for cells in clusters.values())} spare cells")
summary.append(f"{len(numbers)} clusters")
if not numbers:
    problem("the database holds no spare cells")
    finish()

# Check numbering and completeness
# Spare flops are free, so repair may resize them within their family.
expected_numbers = [f"{index:02d}" for index in range(len(numbers))]
if numbers != expected_numbers:
    missing = sorted(set(f"{index:02d}" for index in range(int(numbers[-1]) + 1)) - set(numbers))
    problem(f"cluster numbers are not contiguous from 00: {', '.join(missing)} missing")
for number in numbers:
    for member, (kind, master) in members.items():
        inst = clusters[number].get(member)
        if inst is None:
            problem(f"spare_{number}_{member} is missing")
        elif db.findMaster(master).isSequential() and family(inst.getMaster().getName()) != kind:
            problem(f"spare_{number}_{member} is a {inst.getMaster().getName()}, not a {kind}")
        elif not db.findMaster(master).isSequential() and inst.getMaster().getName() != master:
            problem(f"spare_{number}_{member} is a {inst.getMaster().getName()}, not a {master}")


def role(member):
    kind = members[member][0]
    if kind == "tie":
        return "tie"
    if kind == "diode":
        return "diode"
    if db.findMaster(members[member][1]).isSequential():
        return "flop"
    return "gate"


# Sort each spare as used or unused
# A gate is used when its output has a load, a flop or diode when its data pin is on a net other than a tie net.
# Each input of a used spare must still be driven, and an unused one keeps every input on its own tie net.
used = {}
for number in numbers:
    low_name = f"spare_{number}_low"
    for member, inst in sorted(clusters[number].items()):
        if role(member) == "gate":
            outputs = [iterm for iterm in signal_pins(inst) if iterm.isOutputSignal()]
            used[inst.getName()] = any(loads(iterm) for iterm in outputs)
            tied = [iterm.getNet() is not None and iterm.getNet().getName() == low_name
                    for iterm in signal_pins(inst) if iterm.isInputSignal()]
            if used[inst.getName()] and all(tied):
                problem(f"{inst.getName()} drives logic with every input on {low_name}")
        elif role(member) in ("flop", "diode"):
            data = signal_pins(inst)[0].getNet() if role(member) == "diode" else inst.findITerm("D").getNet()
            used[inst.getName()] = data is not None and not re.match(r"^spare_\d{2}_low$", data.getName())
        else:
            used[inst.getName()] = bool(loads(inst.findITerm("HI")))
used_names = sorted(name for name, state in used.items() if state)
log(f"{len(used_names)} spares used" + (": " + ", ".join(used_names) if used_names else ""))
summary.append(f"{len(used_names)} spares used")
for name in used_names:
    inst = block.findInst(name)
    nets = sorted({iterm.getNet().getName() for iterm in signal_pins(inst)
                   if iterm.getNet() is not None and iterm.getMTerm().getName() not in ("CLK", "SCD", "SCE")})
    log(f"used {name} ({inst.getMaster().getName()}) on nets {', '.join(nets)}")

# Check the ties and every input
for number in numbers:
    low_name = f"spare_{number}_low"
    low_net = block.findNet(low_name)
    if low_net is None:
        problem(f"no tie net {low_name}")
    else:
        drivers = [iterm for iterm in low_net.getITerms() if iterm.isOutputSignal()]
        names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in drivers]
        if names != [f"spare_{number}_tie/LO"]:
            problem(f"{low_name} is driven by {', '.join(names) or 'nothing'}, not spare_{number}_tie/LO")
        foreign = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in low_net.getITerms()
                   if not iterm.getInst().getName().startswith(f"spare_{number}_")]
        foreign += [bterm.getName() for bterm in low_net.getBTerms()]
        if foreign:
            problem(f"{low_name} reaches {len(foreign)} pins outside its cluster, first {foreign[0]}")
    for member, inst in sorted(clusters[number].items()):
        for iterm in signal_pins(inst):
            if not iterm.isInputSignal():
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                problem(f"{pin} is unconnected")
            elif not driven(net):
                problem(f"{pin} is on {net.getName()}, which has no driver")
            elif role(member) == "flop" and iterm.getMTerm().getName() != "D":
                continue
            elif not used[inst.getName()] and net.getName() != low_name:
                problem(f"{pin} of an unused spare is on {net.getName()}, not {low_name}")
        if role(member) != "flop" and not used[inst.getName()] and not inst.isDoNotTouch():
            problem(f"{inst.getName()} has lost dont_touch")
log(f"ties checked on {len(numbers)} clusters")

# Find the clock roots
# Each functional clock port feeds A0 of its clock mux, whose output is the root of the domain's tree.
roots = {}
for clock in ("clk_core", "pclk"):
    port = block.findBTerm(clock)
    muxes = [iterm.getInst() for iterm in port.getNet().getITerms()
             if family(iterm.getInst().getMaster().getName()) == "mux2" and iterm.getMTerm().getName() == "A0"] \
        if port is not None and port.getNet() is not None else []
    if len(muxes) != 1 or muxes[0].findITerm("X").getNet() is None:
        problem(f"no clock mux on {clock}")
        continue
    roots[muxes[0].findITerm("X").getNet().getName()] = clock
    log(f"{clock}: root net {muxes[0].findITerm('X').getNet().getName()} at {muxes[0].getName()}")
tree_cells = {"buf": 0, "clkbuf": 0, "clkdlybuf4s15": 0, "clkdlybuf4s18": 0, "clkdlybuf4s25": 0,
              "clkdlybuf4s50": 0, "inv": 1, "clkinv": 1, "clkinvlp": 1}
gate_cells = ("dlclkp", "sdlclkp")


def clock_source(net, through_gates):
    # Walk back from a clock pin's net to a domain root, returning the domain and the number of inversions
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, "an unconnected net", 0
        if net.getName() in roots:
            return roots[net.getName()], None, inversions
        source = driver(net)
        if source is None:
            return None, f"{net.getName()}, which has no driver", 0
        cell = family(source.getInst().getMaster().getName())
        if cell in gate_cells and through_gates:
            net = source.getInst().findITerm("CLK").getNet()
        elif cell in gate_cells:
            return None, f"the clock gate {source.getInst().getName()}", 0
        elif cell in tree_cells:
            inversions += tree_cells[cell]
            net = source.getInst().findITerm("A").getNet()
        else:
            return None, f"{source.getInst().getName()} ({cell})", 0
    return None, "a path of more than 64 cells", 0


# Place each cluster and name its clock domain
# The pclk clusters are the ones nearest to the ungated pclk registers of each pclk unit, as the field was laid.
cluster_centres = {number: numpy.mean([centre(inst) for inst in clusters[number].values()], axis=0)
                   for number in numbers}
domain = {number: "clk_core" for number in numbers}
for unit in settings["spare_pclk_units"].split():
    points = [centre(inst) for inst in block.getInsts()
              if inst.getName().startswith(unit + ".") and inst.getMaster().isSequential()
              and inst.findITerm("CLK") is not None
              and clock_source(inst.findITerm("CLK").getNet(), False)[0] == "pclk"]
    if not points:
        problem(f"no ungated pclk register in {unit}")
        continue
    point = numpy.mean(points, axis=0)
    nearest = min(numbers, key=lambda number: math.dist(point, cluster_centres[number]))
    domain[nearest] = "pclk"
    log(f"pclk cluster {nearest} beside {unit}, {math.dist(point, cluster_centres[nearest]):.1f} um from the "
        f"centre of its {len(points)} ungated pclk registers")

# Check each spare flop's clock and scan connections
rows_by_instance = {row[2]: position for position, row in enumerate(chain_rows)}
scan_cells = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$")
scan_enable = settings["scan_enable_port"]


def scan_source(net):
    # Walk back through the buffers and hold delay cells of a scan net to its driving pin or port
    for _ in range(64):
        if net is None:
            return "nothing"
        ports = [bterm.getName().replace("\\", "") for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return "nothing"
        inst = source.getInst()
        if not scan_cells.search(inst.getMaster().getName()) or inst.getName().startswith("spare_"):
            return f"{inst.getName().replace(chr(92), '')}/{source.getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return "a path of more than 64 cells"


flop_chain = {}
for number in numbers:
    flops = [(member, inst) for member, inst in clusters[number].items() if role(member) == "flop"]
    for member, inst in flops:
        name = inst.getName()
        clock, reason, inversions = clock_source(inst.findITerm("CLK").getNet(), False)
        if clock is None:
            problem(f"{name}/CLK does not reach a clock root: the trace stops at {reason}")
        elif clock != domain[number]:
            problem(f"{name}/CLK is on {clock}, but cluster {number} is a {domain[number]} cluster")
        elif inversions % 2:
            problem(f"{name}/CLK passes {inversions} inverters from the {clock} root")
        enable = scan_source(inst.findITerm("SCE").getNet())
        if enable != scan_enable:
            problem(f"{name}/SCE comes from {enable}, not {scan_enable}")
        if name not in rows_by_instance:
            problem(f"{name} is in no chain of {arguments.chains}")
            continue
        position = rows_by_instance[name]
        chain, order, _, tree = chain_rows[position]
        flop_chain[number] = (chain, order)
        if tree != domain[number]:
            problem(f"{name} lies in a {tree} segment of chain {chain}, not in a {domain[number]} one")
        previous = chain_rows[position - 1] if position > 0 and chain_rows[position - 1][0] == chain else None
        expected = f"{previous[2]}/Q" if previous else f"scan_in[{chain}]"
        found = scan_source(inst.findITerm("SCD").getNet())
        if found != expected:
            problem(f"{name}/SCD comes from {found}, not from the previous element of chain {chain}, {expected}")
        else:
            log(f"{name}: {clock}, chain {chain} position {order}, after {expected}")

# Check the chain balance
lengths = collections.Counter(row[0] for row in chain_rows if row[1] != "-")
if lengths:
    log("chain lengths " + " ".join(f"{chain}:{lengths[chain]}" for chain in sorted(lengths)))
    if max(lengths.values()) - min(lengths.values()) > 1:
        problem(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")

# Report the clusters by type
log("cluster  x_um     y_um     clock     " + " ".join(f"{kind:>6}" for kind in kinds) + "  tie  used  chain")
table = []
for number in numbers:
    counts = collections.Counter(members[member][0] for member in clusters[number])
    used_here = [inst.getName() for inst in clusters[number].values() if used[inst.getName()]]
    chain = "{}:{}".format(*flop_chain[number]) if number in flop_chain else "-"
    x, y = cluster_centres[number]
    log(f"{number}       {x:7.1f}  {y:7.1f}  {domain[number]:8}  " + " ".join(f"{counts[kind]:6d}" for kind in kinds)
        + f"  {counts['tie']:3d}  {len(used_here):4d}  {chain}")
    table.append([number, f"{x:.1f}", f"{y:.1f}", domain[number]] + [str(counts[kind]) for kind in kinds]
                 + [str(counts["tie"]), ",".join(used_here) or "-", chain])
for kind in kinds:
    cells = [inst for number in numbers for member, inst in clusters[number].items() if members[member][0] == kind]
    taken = sum(used[inst.getName()] for inst in cells)
    log(f"{kind}: {len(cells)} spares, {len(cells) - taken} free, {taken} used")

# Read the cells of the synthesized netlist
# A functional cell is one of the design's logic: a cell of the synthesized netlist or a scan cell of the stitch.
# The cells that the flow later puts on an existing net (port, repair, hold and clock-tree buffers, antenna
# diodes) are left out, because a change reaches that net at its logic ends.
try:
    with open(arguments.netlist) as netlist:
        logic_names = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist.read(), re.MULTILINE))
except OSError as error:
    problem(f"cannot read the netlist {arguments.netlist}: {error}")
    finish()
log(f"{len(logic_names)} cells in {arguments.netlist}")

# Check the area share
# The base is every standard cell but spares and fill, taps and tie cells included, which is what the field
# was sized against at global placement.
spare_area = 0.0
base_area = 0.0
functional = []
functional_names = []
others = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if inst.getName().startswith("spare_"):
        spare_area += area
        continue
    if master.getType() == "CORE_SPACER" or re.search(r"__(fill|decap)_", master.getName()):
        continue
    base_area += area
    if master.getType() in ("CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    if master.getName() in (settings["tap_cell"], settings["tie_cell"]):
        continue
    name = inst.getName().replace("\\", "")
    if name in logic_names or name.startswith(("scan_lockup_", "scan_out_gate_")):
        functional.append(centre(inst))
        functional_names.append(name)
    else:
        others.append(centre(inst))
share = spare_area / base_area
low, high = (float(value) for value in settings["spare_share_range"].split())
log(f"area: {spare_area:.0f} um2 of spares against {base_area:.0f} um2 of other standard cells (fill excluded, "
    f"taps and ties included), {100 * share:.2f}% (range {100 * low:.1f}% to {100 * high:.1f}%)")
summary.append(f"area {100 * share:.2f}%")
if not low <= share <= high:
    problem(f"area share {100 * share:.2f}% lies outside {100 * low:.1f}% to {100 * high:.1f}%")

# Measure the reach from every functional cell to the nearest free cluster
# A cluster is free while one of its gates is unused. Flops, diodes and ties do not count.
reach_limit = float(settings["spare_reach"])
functional = numpy.array(functional)
free = [number for number in numbers
        if any(role(member) == "gate" and not used[inst.getName()] for member, inst in clusters[number].items())]
log(f"{len(functional)} functional cells, {len(free)} of {len(numbers)} clusters free")
if not free:
    problem("no cluster has a free gate")
else:
    points = numpy.array([cluster_centres[number] for number in free])
    distance = numpy.hypot(functional[:, 0, None] - points[None, :, 0], functional[:, 1, None] - points[None, :, 1])
    nearest = numpy.argmin(distance, axis=1)
    reach = distance[numpy.arange(len(functional)), nearest]
    worst = int(numpy.argmax(reach))
    x, y = functional[worst]
    message = (f"reach {reach[worst]:.1f} um from {functional_names[worst]} at ({x:.1f}, {y:.1f}) to free cluster "
               f"{free[nearest[worst]]}, limit {reach_limit:.0f} um")
    summary.append(f"reach {reach[worst]:.1f} um")
    if reach[worst] > reach_limit:
        problem(message)
        beyond = numpy.argsort(-reach)[:int(numpy.sum(reach > reach_limit))]
        log(f"{len(beyond)} functional cells beyond {reach_limit:.0f} um: "
            + ", ".join(f"{functional_names[index]} {reach[index]:.1f} um" for index in beyond[:10]))
    else:
        log(message)

    # Give the reach from the cells that the flow added, for information
    if others:
        others = numpy.array(others)
        other_reach = numpy.min(numpy.hypot(others[:, 0, None] - points[None, :, 0],
                                            others[:, 1, None] - points[None, :, 1]), axis=1)
        log(f"reach from the {len(others)} cells that the flow added on existing nets: {other_reach.max():.1f} um, "
            f"{int(numpy.sum(other_reach > reach_limit))} beyond {reach_limit:.0f} um (information)")

    # Give the reach by kind, for information
    for kind in kinds:
        if kind == "diode":
            continue
        spots = numpy.array([centre(inst) for number in numbers for member, inst in clusters[number].items()
                             if members[member][0] == kind and not used[inst.getName()]])
        if len(spots) == 0:
            log(f"reach of {kind}: no free spare")
            continue
        kind_reach = numpy.min(numpy.hypot(functional[:, 0, None] - spots[None, :, 0],
                                           functional[:, 1, None] - spots[None, :, 1]), axis=1)
        log(f"reach of {kind}: {kind_reach.max():.1f} um to the nearest of {len(spots)} free spares")

# Write the cluster table
if arguments.output:
    with open(arguments.output, "w") as output:
        output.write(f"# Spare clusters of {arguments.database}, generated by flow/spare/field_report.py\n")
        output.write("\t".join(["cluster", "x_um", "y_um", "clock"] + kinds + ["tie", "used", "chain"]) + "\n")
        for row in table:
            output.write("\t".join(row) + "\n")
    log(f"wrote {arguments.output}")

finish()
