# Monitor ECO netlist patch

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--changes", required=True)
arguments = parser.parse_args()

sys.setrecursionlimit(100000)
PREFIX = "eco1v1_"
GROUP_BITS = 2048
ONE_PROBABILITIES = (0.5, 0.1, 0.9, 0.25, 0.75)
WIDTH = GROUP_BITS * len(ONE_PROBABILITIES)
ALL_ONES = (1 << WIDTH) - 1


def plain(name):
    return name.replace("\\", "")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Read the cell functions of the Liberty file
def read_liberty(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as channel:
        for line in channel:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and pin:
                functions[cell][pin] = match.group(1)
    return functions, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(ALL_ONES ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "ALL_ONES"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(ALL_ONES ^ {value})"
        return value

    return eval(f"lambda v: {parse_or()}", {"ALL_ONES": ALL_ONES})


def smt_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"(or {left} {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"(xor {left} {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"(and {left} {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(not {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = "{" + token + "}"
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    return parse_or()


functions, sequential = read_liberty(arguments.liberty)
smt_functions = {cell: {pin: smt_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}
compiled = {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}


# Give every leaf the same random value in both netlists
def leaf_value(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    value = 0
    for group, probability in enumerate(ONE_PROBABILITIES):
        bits = numpy.packbits(generator.random(GROUP_BITS) < probability, bitorder="little")
        value |= int.from_bytes(bits.tobytes(), "little") << (group * GROUP_BITS)
    return value


class Netlist:
    """Cells as {name: (cell, {pin: net})}, with each net's driver and loads."""

    def __init__(self):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}

    def index(self):
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        return pin in functions.get(cell, {}) or pin in OUTPUT_PINS.get(cell, ()) or pin in ("Q", "Q_N", "GCLK", "X", "Y")

    def gate_inputs(self, net):
        name, pin = self.driver[net]
        cell, pins = self.cells[name]
        if cell in sequential or compiled.get(cell, {}).get(pin) is None:
            return []
        return [input_net for input_pin, input_net in pins.items()
                if not self.is_output(cell, input_pin) and input_net is not None]

    def evaluate(self, net, memo):
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return ALL_ONES
        if net in self.inputs:
            return leaf_value("port " + self.inputs[net])
        if net not in self.driver:
            return leaf_value("undriven " + net)
        name, pin = self.driver[net]
        cell, pins = self.cells[name]
        function = compiled.get(cell, {}).get(pin)
        if cell in sequential or function is None:
            if cell in sequential and pin == "Q_N":
                return ALL_ONES ^ leaf_value(f"pin {name}/Q")
            return leaf_value(f"pin {name}/{pin}")
        values = {input_pin: memo[input_net] for input_pin, input_net in pins.items()
                  if not self.is_output(cell, input_pin) and input_net is not None}
        return function(values)

    def signature(self, net, memo):
        if net is None:
            return None
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            pending = [input_net for input_net in (self.gate_inputs(top) if top in self.driver and top not in self.inputs
                                                   else []) if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = self.evaluate(top, memo)
            stack.pop()
        return memo[net]

    def leaf_key(self, net):
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return None
        if net in self.inputs:
            return "port " + self.inputs[net]
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        cell, _ = self.cells[name]
        if cell in sequential or compiled.get(cell, {}).get(pin) is None:
            return f"pin {name}/{pin}"
        return None


class Prover:
    """Proves two nets equal with z3 over the same leaves, defining each net once."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-t:20000"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True)
        self.defined = set()
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def term(self, netlist, tag, net):
        if net in ("1'h0", "1'b0"):
            return "false"
        if net in ("1'h1", "1'b1"):
            return "true"
        stack = [net]
        while stack:
            top = stack[-1]
            symbol = self.symbol(netlist, tag, top)
            if symbol in self.defined or symbol in ("true", "false"):
                stack.pop()
                continue
            key = netlist.leaf_key(top)
            if key is not None:
                self.send(f"(declare-const {symbol} Bool)")
                self.defined.add(symbol)
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            cell, pins = netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if not netlist.is_output(cell, input_pin) and input_net is not None}
            pending = [input_net for input_net in inputs.values()
                       if self.symbol(netlist, tag, input_net) not in self.defined
                       and self.symbol(netlist, tag, input_net) not in ("true", "false")]
            if pending:
                stack.extend(pending)
                continue
            body = smt_functions[cell][pin]
            for input_pin, input_net in inputs.items():
                body = body.replace("{" + input_pin + "}", self.symbol(netlist, tag, input_net))
            self.send(f"(define-fun {symbol} () Bool {body})")
            self.defined.add(symbol)
            stack.pop()
        return self.symbol(netlist, tag, net)

    @staticmethod
    def symbol(netlist, tag, net):
        if net in ("1'h0", "1'b0"):
            return "false"
        if net in ("1'h1", "1'b1"):
            return "true"
        key = netlist.leaf_key(net)
        if key is not None:
            return "|L " + key.replace("|", "_") + "|"
        return f"|{tag} {net}|"

    def equal(self, first, second):
        self.send(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"patch_netlist: FAIL z3 answered {answer}")
        return answer == "unsat"


OUTPUT_PINS = {}


# Read the resynthesized netlist
def read_netlist(path):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            if direction == "input":
                netlist.inputs.update({bit: bit for bit in bits})
            else:
                netlist.outputs.update({bit: bit for bit in bits})
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [re.sub(r"\s+", "", plain(net)) for net in re.findall(token, value)]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = re.sub(r"\s+", "", plain(value))
        netlist.cells[plain(name)] = (cell, pins)
    netlist.index()
    return netlist


# Read the start database as a netlist of plain names
def read_database(block):
    netlist = Netlist()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller():
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[plain(iterm.getMTerm().getName())] = plain(net.getName()) if net else None
            if iterm.isOutputSignal():
                OUTPUT_PINS.setdefault(master.getName(), set()).add(plain(iterm.getMTerm().getName()))
        netlist.cells[plain(inst.getName())] = (master.getName(), pins)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        name = plain(bterm.getNet().getName())
        if bterm.getIoType() == "INPUT":
            netlist.inputs[name] = plain(bterm.getName())
        else:
            netlist.outputs[plain(bterm.getName())] = name
    netlist.index()
    return netlist


print("patch_netlist: reading the start database and the new netlist")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.start)
block = database.getChip().getBlock()
start = read_database(block)
new = read_netlist(arguments.netlist)
print(f"patch_netlist: {len(start.cells)} start cells, {len(new.cells)} new cells")


def is_register(netlist, name):
    return netlist.cells[name][0] in sequential and "Q" in netlist.cells[name][1]


# Find the new registers, and every net of the new netlist that depends on one
added = sorted(name for name in new.cells if is_register(new, name) and name not in start.cells)
new_leaves = {new.cells[name][1]["Q"] for name in added}
depends = {}


def depends_on_new(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in depends:
            stack.pop()
            continue
        if top in new_leaves:
            depends[top] = True
            stack.pop()
            continue
        inputs = new.gate_inputs(top) if top in new.driver and top not in new.inputs else []
        pending = [input_net for input_net in inputs if input_net not in depends]
        if pending:
            stack.extend(pending)
            continue
        depends[top] = any(depends[input_net] for input_net in inputs)
        stack.pop()
    return depends[net]


# Compare every sink: register inputs, macro and clock-gate inputs, output ports
# A sink whose cone reaches a new register is compared by proof, with the new register free. Every other sink is
# compared by simulation only, because every change of the patch is a function of the new bit. The equivalence check
# of the ECO's sign-off proves the whole netlist.
prover = Prover()
start_memo = {}
new_memo = {}
changed = []
simulated_only = []


def sink_differs(new_net, start_net):
    if new.signature(new_net, new_memo) != start.signature(start_net, start_memo):
        if not depends_on_new(new_net):
            simulated_only.append(new_net)
        return True
    if depends_on_new(new_net):
        return not prover.equal(prover.term(new, "new", new_net), prover.term(start, "start", start_net))
    return False


for name, (cell, pins) in sorted(new.cells.items()):
    if name not in start.cells:
        if not is_register(new, name) and (cell in sequential or cell not in compiled):
            sys.exit(f"patch_netlist: FAIL {name} ({cell}) is not in the start database")
        continue
    if not (cell in sequential or cell not in compiled):
        continue
    sinks = ["D"] if is_register(new, name) else [pin for pin in pins if not new.is_output(cell, pin)
                                                  and not re.fullmatch(r"CLK|clk\d", pin)]
    for pin in sinks:
        if pins.get(pin) is not None and sink_differs(pins[pin], start.cells[name][1].get(pin)):
            changed.append((name, pin))
for port in sorted(port for port in new.outputs if not port.startswith("scan_out")):
    if sink_differs(new.outputs[port], start.outputs.get(port)):
        changed.append((None, port))
removed_registers = sorted(name for name in start.cells if is_register(start, name) and name not in new.cells
                           and not name.startswith("scan_lockup"))
print(f"patch_netlist: {len(changed)} changed sinks, {len(added)} new registers, "
      f"{len(removed_registers)} start registers missing")
for name, pin in changed:
    print(f"  changed {name}/{pin}" if name else f"  changed output {pin}")
for net in simulated_only:
    print(f"  differs in simulation without reaching a new register: {net}")
for name in added:
    print(f"  new register {name}")
if removed_registers:
    sys.exit("patch_netlist: FAIL start registers missing from the new netlist: " + " ".join(removed_registers[:10]))

# Index the start nets by function, preferring logic drivers with few loads
for net in start.driver:
    start.signature(net, start_memo)
candidates = defaultdict(list)
for net, value in start_memo.items():
    if value is None or net not in start.driver:
        continue
    candidates[value].append(net)
for value, nets in candidates.items():
    nets.sort(key=lambda net: (start.cells[start.driver[net][0]][0].startswith("sky130_fd_sc_hd__dly")
                               or "clk" in start.cells[start.driver[net][0]][0], len(start.loads[net]), net))

libraries = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}


def odb_net(name):
    net = block.findNet(database_name(name))
    if net is None:
        net = block.findNet(name)
    if net is None:
        sys.exit(f"patch_netlist: FAIL no start net {name}")
    return net


reused = set()
refuted = [0]
touched = set()
created_cells = []
created_nets = {}
copies = {}
counter = [0]


def new_name():
    counter[0] += 1
    return f"{PREFIX}{counter[0]}"


# Create the new registers as scan flops, clocked and enabled like their nearest start register
def reference_register(name):
    module = name.rsplit(".", 1)[0] + "."
    clock = new.cells[name][1]["CLK"]
    best = None
    for other, (cell, pins) in new.cells.items():
        if other == name or not other.startswith(module) or other not in start.cells or pins.get("CLK") != clock:
            continue
        if not is_register(new, other):
            continue
        common = len(next((prefix for prefix in (name[:k] for k in range(len(name), 0, -1)) if other.startswith(prefix)), ""))
        if best is None or common > best[0] or (common == best[0] and other < best[1]):
            best = (common, other)
    return best[1]


register_nets = {}
for name in added:
    reference = reference_register(name)
    reference_inst = block.findInst(database_name(reference))
    inst = odb.dbInst_create(block, libraries["sky130_fd_sc_hd__sdfxtp_1"], database_name(name))
    q_name = new.cells[name][1]["Q"]
    q_net = odb.dbNet_create(block, database_name(q_name))
    inst.findITerm("Q").connect(q_net)
    for pin in ("CLK", "SCE"):
        inst.findITerm(pin).connect(reference_inst.findITerm(pin).getNet())
    register_nets[q_name] = q_net
    created_cells.append((inst, reference_inst))
    print(f"patch_netlist: new register {name} placed by its data pins")


# Copy a net of the new netlist into the database, reusing a start net of the same function
def copy_net(net):
    if net in register_nets:
        return register_nets[net]
    if net in created_nets:
        return created_nets[net]
    if not depends_on_new(net):
        value = new.signature(net, new_memo)
        for candidate in candidates.get(value, [])[:3]:
            if prover.equal(prover.term(new, "new", net), prover.term(start, "start", candidate)):
                reused.add(candidate)
                return odb_net(candidate)
            refuted[0] += 1
    if net not in new.driver:
        sys.exit(f"patch_netlist: FAIL no start net has the function of {net}")
    name, pin = new.driver[net]
    cell, pins = new.cells[name]
    if cell in sequential or cell not in compiled:
        sys.exit(f"patch_netlist: FAIL cannot copy {name} ({cell})")
    inst = odb.dbInst_create(block, libraries[cell], new_name())
    outputs = {}
    for output_pin, output_net in pins.items():
        if new.is_output(cell, output_pin) and output_net is not None:
            created = odb.dbNet_create(block, f"{PREFIX}net_{counter[0]}_{output_pin}")
            inst.findITerm(output_pin).connect(created)
            created_nets[output_net] = created
            outputs[output_pin] = created
    created_cells.append((inst, None))
    for input_pin, input_net in pins.items():
        if not new.is_output(cell, input_pin) and input_net is not None:
            source = copy_net(input_net)
            inst.findITerm(input_pin).connect(source)
            touched.add(source.getName())
    return created_nets[net]


# Reconnect every changed sink and the new registers' inputs
old_drivers = []
for name in added:
    inst = block.findInst(database_name(name))
    source = copy_net(new.cells[name][1]["D"])
    inst.findITerm("D").connect(source)
    touched.add(source.getName())
for name, pin in changed:
    if name is None:
        sys.exit(f"patch_netlist: FAIL output port {pin} changed, which this ECO does not handle")
    inst = block.findInst(database_name(name))
    iterm = inst.findITerm(pin)
    old_drivers.extend(other.getInst() for other in iterm.getNet().getITerms() if other.isOutputSignal())
    touched.add(iterm.getNet().getName())
    iterm.disconnect()
    source = copy_net(new.cells[name][1][pin])
    iterm.connect(source)
    touched.add(source.getName())

# Remove the start gates that no longer drive anything, starting from the drivers of the old sink nets
def is_diode(iterm):
    return iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__diode")


def unloaded(net):
    return not net.getBTerms() and all(iterm.isOutputSignal() or is_diode(iterm) for iterm in net.getITerms())


removed = []
while old_drivers:
    inst = old_drivers.pop()
    if inst.getName() in {line.split()[0] for line in removed}:
        continue
    master = inst.getMaster()
    if master.isBlock() or master.getName() in sequential or inst.getName().startswith(PREFIX):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if not outputs or not all(unloaded(net) for net in outputs):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()
              and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    for net in outputs:
        for iterm in list(net.getITerms()):
            if is_diode(iterm):
                removed.append(f"{iterm.getInst().getName()} {iterm.getInst().getMaster().getName()}")
                odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(net)
    removed.append(f"{inst.getName()} {master.getName()}")
    odb.dbInst_destroy(inst)
    for net in inputs:
        touched.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                old_drivers.append(iterm.getInst())

# Place each new cell at the mean of the cells that it connects to, the new flops by their data pins only
# A flop first placed on its reference flop pulled its whole new cone across the block (5 ns of setup), since the
# reference of the monitor's new bit sits beside the register file and its loads in the monitor.
placed = {}
for _ in range(8):
    for inst, reference in created_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if reference is not None and iterm.getMTerm().getName() in ("CLK", "SCE", "SCD"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() == inst.getName():
                    continue
                if other_inst.getName() in placed:
                    points.append(placed[other_inst.getName()])
                elif not other_inst.getName().startswith(PREFIX) and other_inst.isPlaced():
                    points.append(other_inst.getLocation())
        if points:
            placed[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst, _ in created_cells:
    x, y = placed[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


# Clock each new flop from the clock leaf of the nearest start flop of its clock, with that flop's scan enable
# The reference flop of the monitor's new bit sits beside the register file, and its leaf gave the moved flop
# a clock slew of 169 ps (limit 150).
def nearest_register(inst, name):
    clock = new.cells[name][1]["CLK"]
    x, y = inst.getLocation()
    best = None
    for other, (cell, pins) in new.cells.items():
        if other == name or other not in start.cells or pins.get("CLK") != clock or not is_register(new, other):
            continue
        other_inst = block.findInst(database_name(other))
        if other_inst is None or other_inst.getMaster().getName().startswith("sky130_fd_sc_hd__dl"):
            continue
        other_x, other_y = other_inst.getLocation()
        distance = abs(other_x - x) + abs(other_y - y)
        if best is None or (distance, other) < best[:2]:
            best = (distance, other, other_inst)
    return best


for name in added:
    inst = block.findInst(database_name(name))
    distance, reference, reference_inst = nearest_register(inst, name)
    for pin in ("CLK", "SCE"):
        inst.findITerm(pin).disconnect()
        inst.findITerm(pin).connect(reference_inst.findITerm(pin).getNet())
    print(f"patch_netlist: new register {name} clocked like {reference}, {distance / 1000:.1f} um away")

# Record what changed
with open(arguments.changes, "w") as channel:
    channel.write(f"# Netlist patch of the monitor ECO, written by eco/patch_netlist.py\n")
    for name, pin in changed:
        channel.write(f"changed {name}/{pin}\n")
    for name in added:
        channel.write(f"register {name}\n")
    for inst, _ in created_cells:
        channel.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for line in removed:
        channel.write(f"removed {line}\n")
    for inst, _ in created_cells:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    for name in sorted(touched):
        if block.findNet(name) is not None:
            channel.write(f"net {name}\n")
print(f"patch_netlist: {len(reused)} start nets reused, {refuted[0]} candidates refuted by proof")
print(f"patch_netlist: {len(created_cells)} cells added, {len(removed)} removed")
odb.write_db(database, arguments.output)
print(f"patch_netlist: wrote {arguments.output}")
