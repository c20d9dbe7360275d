# Netlists, proofs and spare cells of the metal-only ECO

import hashlib
import math
import re
import subprocess
from collections import defaultdict

import numpy
import odb

GROUP_BITS = 2048
ONE_PROBABILITIES = (0.5, 0.1, 0.9, 0.25, 0.75)
RANDOM_BITS = GROUP_BITS * len(ONE_PROBABILITIES)
COUNTEREXAMPLE_BITS = 256
WIDTH = RANDOM_BITS + COUNTEREXAMPLE_BITS
ALL_ONES = (1 << WIDTH) - 1
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}
UPPER_LAYERS = ("met4", "met5")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Parse a Liberty function into a tree of ("var", pin), ("const", bit), ("not", a) and binary and, or, xor
def parse_function(text):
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
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = ("not", parse_unary())
        elif token == "(":
            value = parse_or()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    return parse_or()


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v['{tree[1]}']"
    if kind == "const":
        return "ONES" if tree[1] else "0"
    if kind == "not":
        return f"(ONES ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, symbols):
    kind = tree[0]
    if kind == "var":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], symbols)})"
    return f"({kind} {smt_text(tree[1], symbols)} {smt_text(tree[2], symbols)})"


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ones ^ evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Liberty:
    """Output functions of every cell, its sequential cells, and the output pins of every master in the database."""

    def __init__(self, path, database):
        self.functions = {}
        self.sequential = set()
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.functions[cell] = {}
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    self.sequential.add(cell)
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and pin:
                    self.functions[cell][pin] = parse_function(match.group(1))
        self.compiled = {cell: {pin: eval(f"lambda v: {python_text(tree)}", {"ONES": ALL_ONES})
                                for pin, tree in pins.items()}
                         for cell, pins in self.functions.items()}
        self.outputs = defaultdict(set)
        for library in database.getLibs():
            for master in library.getMasters():
                for mterm in master.getMTerms():
                    if mterm.getIoType() == "OUTPUT":
                        self.outputs[master.getName()].add(mterm.getName())
        for cell, pins in self.functions.items():
            self.outputs[cell].update(pins)

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, ()) or pin in ("Q", "Q_N", "GCLK", "X", "Y")

    def is_leaf(self, cell, pin):
        return cell in self.sequential or pin not in self.functions.get(cell, {})


# Give every leaf the same random value in both netlists
# The top bits hold the counterexamples that z3 returned, one bit each, and random values until they are used.
counterexamples = []
random_values = {}


def leaf_value(key):
    if key not in random_values:
        seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        value = 0
        for group, probability in enumerate(ONE_PROBABILITIES + (0.5,)):
            count = GROUP_BITS if group < len(ONE_PROBABILITIES) else COUNTEREXAMPLE_BITS
            bits = numpy.packbits(generator.random(count) < probability, bitorder="little")
            value |= int.from_bytes(bits.tobytes(), "little") << (group * GROUP_BITS)
        random_values[key] = value
    value = random_values[key]
    for index, assignment in enumerate(counterexamples):
        if key in assignment:
            bit = 1 << (RANDOM_BITS + index)
            value = value | bit if assignment[key] else value & ~bit
    return value


class Netlist:
    """Cells as {name: (cell, {pin: net})}, with each net's driver and loads, simulated from their leaves."""

    def __init__(self, liberty):
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.memo = {}

    def index(self):
        self.driver.clear()
        self.loads.clear()
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.liberty.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def input_pins(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.liberty.is_output(cell, pin) and net is not None}

    def leaf_key(self, net):
        if net in CONSTANTS:
            return None
        if net in self.inputs:
            return "port " + self.inputs[net]
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        cell, _ = self.cells[name]
        if self.liberty.is_leaf(cell, pin):
            if cell in self.liberty.sequential and pin == "Q_N":
                return f"pin {name}/Q"
            return f"pin {name}/{pin}"
        return None

    def gate_inputs(self, net):
        if net in CONSTANTS or self.leaf_key(net) is not None:
            return []
        return list(self.input_pins(self.driver[net][0]).values())

    def evaluate(self, net):
        if net in CONSTANTS:
            return ALL_ONES if CONSTANTS[net] else 0
        key = self.leaf_key(net)
        if key is not None:
            value = leaf_value(key)
            if self.driver.get(net, (None, None))[1] == "Q_N":
                value ^= ALL_ONES
            return value
        name, pin = self.driver[net]
        cell, _ = self.cells[name]
        values = {input_pin: self.memo[input_net] for input_pin, input_net in self.input_pins(name).items()}
        return self.liberty.compiled[cell][pin](values)

    def signature(self, net):
        if net is None:
            return None
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = [input_net for input_net in self.gate_inputs(top) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.evaluate(top)
            stack.pop()
        return self.memo[net]

    def leaves(self, net):
        """Leaf keys of the combinational cone of a net."""
        seen = set()
        keys = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top in CONSTANTS:
                continue
            seen.add(top)
            key = self.leaf_key(top)
            if key is not None:
                keys.add(key)
            else:
                stack.extend(self.gate_inputs(top))
        return keys

    def cone(self, net):
        """Gates of the combinational cone of a net, down to its leaves."""
        seen = set()
        gates = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            inputs = self.gate_inputs(top)
            if top in self.driver and self.leaf_key(top) is None and top not in CONSTANTS:
                gates.add(self.driver[top][0])
            stack.extend(inputs)
        return gates


# Read a netlist that Yosys wrote
def read_verilog(path, liberty):
    netlist = Netlist(liberty)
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


# Read a database as a netlist of plain names
def read_database(block, liberty):
    netlist = Netlist(liberty)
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


class Prover:
    """Proves equalities over the leaves that both netlists share, with z3, defining each net once."""

    def __init__(self, seconds=60):
        try:
            self.process = subprocess.Popen(["z3", "-in", f"-t:{seconds * 1000}"], stdin=subprocess.PIPE,
                                            stdout=subprocess.PIPE, text=True)
        except OSError as error:
            raise Failure(f"cannot start z3: {error}")
        self.defined = set()
        self.found = []
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    @staticmethod
    def symbol(netlist, tag, net):
        if net in CONSTANTS:
            return "true" if CONSTANTS[net] else "false"
        key = netlist.leaf_key(net)
        if key is not None:
            return "|L " + key.replace("|", "_") + "|"
        return f"|{tag} {net}|"

    def term(self, netlist, tag, net):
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
            cell, _ = netlist.cells[name]
            inputs = netlist.input_pins(name)
            pending = [input_net for input_net in inputs.values()
                       if self.symbol(netlist, tag, input_net) not in self.defined
                       and input_net not in CONSTANTS]
            if pending:
                stack.extend(pending)
                continue
            symbols = {input_pin: self.symbol(netlist, tag, input_net) for input_pin, input_net in inputs.items()}
            self.send(f"(define-fun {symbol} () Bool {smt_text(netlist.liberty.functions[cell][pin], symbols)})")
            self.defined.add(symbol)
            stack.pop()
        return self.symbol(netlist, tag, net)

    def holds(self, first, second, leaves=()):
        """True when the two terms are proved equal, False when z3 finds a difference or gives up.

        A difference is kept as a counterexample over the given leaves, for the next round of simulation. Asking
        for those leaves alone is much faster than asking for the whole model.
        """
        self.send(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise Failure(f"z3 answered {answer}")
        symbols = [symbol for symbol in ("|L " + key.replace("|", "_") + "|" for key in sorted(leaves))
                   if symbol in self.defined]
        if answer == "sat" and symbols and len(counterexamples) + len(self.found) < COUNTEREXAMPLE_BITS:
            self.send(f"(get-value ({' '.join(symbols)}))")
            self.process.stdin.flush()
            text = ""
            depth = 0
            while True:
                line = self.process.stdout.readline()
                if not line:
                    raise Failure("z3 stopped while giving a counterexample")
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            self.found.append({symbol[3:-1]: value == "true"
                               for symbol, value in re.findall(r"\((\|L [^|]*\|) (true|false)\)", text)})
        self.send("(pop 1)")
        return answer == "unsat"


# Spare cells
# A spare gate or delay cell is free while its output has no net and every input sits on a spare tie net. A spare
# flop is free while its data input sits on a spare tie net, since its other pins belong to the clock and the chain.
SPARE_NAME = re.compile(r"spare_(\d+)_")


def is_tie_net(net):
    return net is not None and re.fullmatch(r"spare_\d+_low", net.getName()) is not None


def is_free_spare(inst):
    if not SPARE_NAME.match(inst.getName()):
        return False
    master = inst.getMaster()
    if master.getType() == "CORE_ANTENNACELL" or master.getName().endswith("conb_1"):
        return False
    signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    if master.isSequential():
        data = inst.findITerm("D")
        return data is not None and is_tie_net(data.getNet())
    outputs = [iterm for iterm in signal if iterm.isOutputSignal()]
    inputs = [iterm for iterm in signal if iterm.isInputSignal()]
    return all(iterm.getNet() is None for iterm in outputs) and all(is_tie_net(iterm.getNet()) for iterm in inputs)


def free_spares(block):
    return [inst for inst in block.getInsts() if is_free_spare(inst)]


def tie_nets(block):
    return {net.getName(): net for net in block.getNets() if is_tie_net(net)}


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return (x, y)
    return centre(iterm.getInst())


def bterm_point(bterm):
    for pin in bterm.getBPins():
        box = pin.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return None


def net_points(net):
    points = [pin_point(iterm) for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    points += [point for point in (bterm_point(bterm) for bterm in net.getBTerms()) if point is not None]
    return points


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# Read a net's routing: its length in um and whether any of it lies on met4 or above, vias to met4 included
def wiring(net, dbu):
    wire = net.getWire()
    if wire is None:
        return 0.0, False, set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operations = odb.dbWireDecoder
    while True:
        operation = decoder.next()
        if operation == operations.END_DECODE:
            break
        if operation == operations.TECH_VIA:
            via = decoder.getTechVia()
            layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
        elif operation == operations.VIA:
            via = decoder.getVia()
            layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
        elif decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return wire.getLength() / dbu, any(layer in UPPER_LAYERS for layer in layers), layers


# Lift dont_touch for an edit and give it back afterwards
class Untouched:
    def __init__(self, *objects):
        self.objects = [item for item in objects if item is not None and item.isDoNotTouch()]

    def __enter__(self):
        for item in self.objects:
            item.setDoNotTouch(False)

    def __exit__(self, *_):
        for item in self.objects:
            item.setDoNotTouch(True)
