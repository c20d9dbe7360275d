#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="gate-level Verilog of the stitched design")
source.add_argument("--database", help="stitched OpenDB database, written out as Verilog first")
parser.add_argument("--chains", required=True, help="chain list from flow/scan_stitch.py")
parser.add_argument("--work", default="build/scan/shift", help="folder for the testbench and logs")
parser.add_argument("--top", default="sdadc_dbe")
parser.add_argument("--extra-cycles", type=int, default=128, help="cycles compared after each chain fills")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--zero-delay", action="store_true", help="flops without their unit delay (races behind a clock tree)")
arguments = parser.parse_args()

pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
cell_models = [pdk / "sky130_fd_sc_hd" / "verilog" / "primitives.v", pdk / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v"]
sram_models = sorted((pdk / "sky130_sram_macros" / "verilog").glob("sky130_sram_*kbyte_1rw1r_32x*_8.v"))

# Give every flop of the kit's models a 1 ns clock-to-Q
# With zero delay, Icarus updates a flop behind a short clock branch before one behind a deeper branch has
# sampled, so after the clock tree is built a chain loses bits that a hold-clean design keeps.
defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=" if arguments.zero_delay else "-DUNIT_DELAY=#1"]
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
started = time.time()


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def run(command, name):
    log(f"running {name}")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{name} exited with {result.returncode}, see {work / (name + '.log')}")
    return result.stdout


for model in cell_models + sram_models:
    if not model.exists():
        fail(f"no model {model}")
if len(sram_models) != 2:
    fail(f"expected two SRAM models, found {len(sram_models)}")

# Read the chain list
lengths = {}
lockups = {}
lockup_names = []
listed = {}
for number, line in enumerate(open(arguments.chains), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5 or not fields[0].isdigit() or not (fields[1] == "-" or fields[1].isdigit()):
        fail(f"{arguments.chains} line {number} is not 'chain order instance clock_tree cell': {line.strip()}")
    chain, order, instance, _, cell = fields
    chain = int(chain)
    if order == "-":
        lockups[chain] = lockups.get(chain, 0) + 1
        lockup_names.append(instance)
    else:
        if int(order) != lengths.get(chain, 0):
            fail(f"{arguments.chains} line {number} gives chain {chain} position {order} after {lengths.get(chain, 0)} flops")
        listed.setdefault(chain, []).append(instance)
        lengths[chain] = lengths.get(chain, 0) + 1
        lockups.setdefault(chain, 0)
if not lengths:
    fail(f"no chains in {arguments.chains}")
count = max(lengths) + 1
log(f"{arguments.chains}: {count} chains, {sum(lengths.values())} flops, {sum(lockups.values())} lockup latches")

# Write the netlist out of the database
if arguments.database:
    netlist = work / f"{arguments.top}_stitched.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {arguments.database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], "write_netlist")
else:
    netlist = pathlib.Path(arguments.netlist)
if not netlist.exists():
    fail(f"no netlist {netlist}")
text = netlist.read_text()
instances = {name.lstrip("\\"): cell for cell, name in
             re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)}
cells_used = set(instances.values())

# Check that every listed flop is in the netlist
missing = [name for chain in listed.values() for name in chain if name not in instances]
if missing:
    fail(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
log(f"{sum(lengths.values())} listed flops found in the netlist")

# Check that each listed lockup latch is open while its clock is low
# A latch of the other phase shifts the same bits in a simulation without skew, so only its cell shows the fault.
for name in lockup_names:
    if not re.match(r"sky130_fd_sc_hd__dlxtn_\d+$", instances.get(name, "")):
        fail(f"lockup latch {name} is {instances.get(name, 'missing')} in the netlist, not a dlxtn")
log(f"{len(lockup_names)} lockup latches are dlxtn cells in the netlist")

# Check the clock gate and lockup latch models in shift mode
gate_cells = sorted(cell for cell in cells_used if re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", cell))
latch_cells = sorted(cell for cell in cells_used if re.match(r"sky130_fd_sc_hd__dlxtn_\d+$", cell))
instances_text = "".join(f"  {cell} gate_{index} (.CLK(clk), .GATE(gate_enable), .SCE(test_enable), .GCLK(gated[{index}]));\n"
                         for index, cell in enumerate(gate_cells))
instances_text += "".join(f"  {cell} latch_{index} (.D(latch_data), .GATE_N(latch_gate_n), .Q(latched[{index}]));\n"
                          for index, cell in enumerate(latch_cells))
gate_count = max(len(gate_cells), 1)
latch_count = max(len(latch_cells), 1)
cell_bench = work / "cell_check_tb.v"
cell_bench.write_text(f"""`timescale 1ns/1ps
module cell_check_tb;
  reg clk = 0;
  reg gate_enable = 1'bx;
  reg test_enable = 1;
  reg latch_gate_n = 0;
  reg latch_data = 0;
  wire [{gate_count - 1}:0] gated;
  wire [{latch_count - 1}:0] latched;

{instances_text}
  task expect_gated(input value, input [8*24-1:0] what);
    if (gated !== {{{gate_count}{{value}}}}) $display("CELLFAIL sdlclkp GCLK %b %0s", gated, what);
  endtask

  task expect_latched(input value, input [8*24-1:0] what);
    if (latched !== {{{latch_count}{{value}}}}) $display("CELLFAIL dlxtn Q %b %0s", latched, what);
  endtask

  initial begin
    #10;
    repeat (4) begin
      #5 clk = 1;
      #1 expect_gated(1, "high, SCE 1, GATE X");
      #4 clk = 0;
      #1 expect_gated(0, "low, SCE 1, GATE X");
      #4;
    end
    test_enable = 0;
    gate_enable = 0;
    #5 clk = 1;
    #1 expect_gated(0, "high, SCE 0, GATE 0");
    #4 clk = 0;
    #5;

    latch_data = 1;
    #1 expect_latched(1, "GATE_N 0, D 1");
    latch_data = 0;
    #1 expect_latched(0, "GATE_N 0, D 0");
    latch_gate_n = 1;
    #1 latch_data = 1;
    #1 expect_latched(0, "GATE_N 1, held 0");
    latch_gate_n = 0;
    #1 expect_latched(1, "GATE_N 0 again");
    $display("CELLDONE");
    $finish;
  end
endmodule
""")
run(["iverilog", "-g2012", *defines, "-o", str(work / "cell_check.vvp"), str(cell_bench), *map(str, cell_models)],
    "cell_check_compile")
cell_text = run(["vvp", "-n", str(work / "cell_check.vvp")], "cell_check")
cell_failures = [line for line in cell_text.splitlines() if line.startswith("CELLFAIL")]
if "CELLDONE" not in cell_text or cell_failures:
    fail("cell models in shift mode: " + "; ".join(cell_failures[:4]))
log(f"cell models pass in shift mode: {' '.join(gate_cells + latch_cells) or 'none in the netlist'}")

# Find the top's ports
header = re.search(rf"^module\s+{arguments.top}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
if header is None:
    fail(f"no module {arguments.top} in {netlist}")
declarations = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", header.group(1), re.MULTILINE)
ports = {}
connections = []
for direction, width, name in declarations:
    bit = re.match(r"\\(\w+)\[(\d+)\]$", name)
    if bit:
        base, index = bit.group(1), int(bit.group(2))
        ports[base] = (direction, max(ports.get(base, (direction, 0))[1], index + 1))
        connections.append(f".{name} ({base}[{index}])")
    else:
        size = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        ports[name.lstrip("\\")] = (direction, size)
        connections.append(f".{name} ({name.lstrip(chr(92))})")
for needed in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
    if needed not in ports:
        fail(f"no port {needed} on {arguments.top}")
if ports["scan_in"][1] < count or ports["scan_out"][1] < count:
    fail(f"{count} chains but {ports['scan_in'][1]} scan inputs")

# Draw the shift pattern
# The flops of every chain are read in the last cycles of the shift, when each holds a bit of the pattern, so that
# each flop's sequence of bits names its position.
if arguments.extra_cycles < 16:
    fail(f"--extra-cycles {arguments.extra_cycles} leaves fewer than 16 cycles to compare")
cycles = max(lengths.values()) + arguments.extra_cycles
read_length = min(64, arguments.extra_cycles)
generator = random.Random(arguments.seed)
pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
(work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

# Write the testbench
# scan_in changes and scan_out is sampled while scan_clk is low, so the value printed in cycle k holds the
# bit that entered k - L edges earlier on a chain of L flops.
declared = []
for name, (direction, size) in sorted(ports.items()):
    vector = f"[{size - 1}:0] " if size > 1 else ""
    if direction == "input":
        value = "1'b1" if name in ("scan_mode", "scan_en", "presetn", "rst_core_n") else "0"
        declared.append(f"  reg {vector}{name} = {value};")
    else:
        declared.append(f"  wire {vector}{name};")
state_wires = []
state_displays = []
for chain in range(count):
    members = ", ".join(f"dut.\\{name} .Q" for name in listed.get(chain, [])) or "1'b0"
    state_wires.append(f"  wire [{max(lengths.get(chain, 0), 1) - 1}:0] chain_{chain}_state = {{{members}}};")
    state_displays.append(f'        $display("STATE %0d {chain} %b", cycle, chain_{chain}_state);')
bench = work / "scan_shift_tb.v"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declared)}
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
{chr(10).join(state_wires)}

  {arguments.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemb("{(work / 'pattern.txt').resolve()}", pattern);
    #10;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $display("SHIFT %0d %b", cycle, scan_out[{count - 1}:0]);
      if (cycle >= {cycles - read_length}) begin
{chr(10).join(state_displays)}
      end
      scan_in[{count - 1}:0] = pattern[cycle];
      #15 scan_clk = 1;
      #25 scan_clk = 0;
      #10;
      if (cycle % 200 == 199) $display("PROGRESS %0d", cycle + 1);
    end
    $display("SHIFTDONE");
    $finish;
  end
endmodule
""")

# Declare each SRAM model's array ahead of its first use
# Icarus reads a memory that is used before its declaration as a scope and stops, so the models are compiled
# from a run-time copy in the work folder with that one line moved up.
run_models = []
for model in sram_models:
    lines = model.read_text().splitlines(keepends=True)
    array = next(index for index, line in enumerate(lines) if re.match(r"\s*reg\s.*\bmem\s*\[", line))
    first_use = next(index for index, line in enumerate(lines) if re.search(r"\bmem\[", line))
    if first_use < array:
        anchor = next(index for index, line in enumerate(lines) if re.match(r"\s*reg\s+csb0_reg", line))
        lines.insert(anchor, lines.pop(array))
    copy = work / model.name
    copy.write_text("".join(lines))
    run_models.append(copy)

# Compile and run
run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"), str(bench), str(netlist),
     *map(str, cell_models), *map(str, run_models)], "compile")
log(f"compiled in {time.time() - started:.0f} s, shifting {cycles} cycles")
process = subprocess.Popen(["vvp", "-n", str(work / "scan_shift.vvp")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True)
observed = {}
states = {}
with open(work / "simulation.log", "w") as simulation_log:
    for line in process.stdout:
        simulation_log.write(line)
        if line.startswith("SHIFT "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits[::-1]
        elif line.startswith("STATE "):
            _, cycle, chain, bits = line.split()
            states[int(cycle), int(chain)] = bits
        elif line.startswith("PROGRESS"):
            log(f"cycle {line.split()[1]} of {cycles}")
        elif line.startswith("SHIFTDONE"):
            log("shift done")
process.wait()
if len(observed) != cycles:
    fail(f"the simulation stopped after {len(observed)} of {cycles} cycles")
if len(states) != read_length * count:
    fail(f"{len(states)} flop states read, expected {read_length * count}")

# Name each position by the bits it holds while the flops are read
# At the start of cycle k, the flop at position p of a chain holds the bit that entered in cycle k - 1 - p.
read_cycles = range(cycles - read_length, cycles)
positions = {}
for chain in range(count):
    for position in range(cycles - read_length):
        bits = "".join(str(pattern[cycle - 1 - position][chain]) for cycle in read_cycles)
        positions.setdefault(bits, (chain, position))


def order_check(chain):
    misplaced = []
    for position, name in enumerate(listed.get(chain, [])):
        bits = "".join(states[cycle, chain][position] for cycle in read_cycles)
        expected = "".join(str(pattern[cycle - 1 - position][chain]) for cycle in read_cycles)
        if bits == expected:
            continue
        if not set(bits) <= set("01"):
            found = "holds unknown bits"
        elif bits in positions:
            found = "shifts as position {1} of chain {0}".format(*positions[bits])
        else:
            found = "matches no position of any chain"
        misplaced.append(f"{name} is listed at position {position} and {found}")
    return misplaced


# Compare each chain
failures = 0
for chain in range(count):
    outputs = [observed[cycle][chain] for cycle in range(cycles)]
    inputs = [str(pattern[cycle][chain]) for cycle in range(cycles)]
    expected = lengths.get(chain, 0)
    known = [cycle for cycle, value in enumerate(outputs) if value in "01"]
    first = known[0] if known else None
    measured = None
    if first is not None:
        for delay in range(1, cycles):
            window = range(max(first, delay), cycles)
            if len(window) >= 16 and all(outputs[cycle] == inputs[cycle - delay] for cycle in window):
                measured = delay
                break
    compared = cycles - expected
    good = (measured == expected and first == expected
            and all(outputs[cycle] == inputs[cycle - expected] for cycle in range(expected, cycles)))
    misplaced = order_check(chain)
    good = good and not misplaced
    failures += not good
    log(f"{'PASS' if good else 'FAIL'} chain {chain}: {expected} flops and {lockups.get(chain, 0)} lockup latches listed, "
        f"first known bit in cycle {first}, measured length {measured}, {compared} bits compared, "
        f"{expected - len(misplaced)} of {expected} flops in the listed order")
    if misplaced:
        log(f"FAIL chain {chain} out of order: the first misplaced flop {misplaced[0]}")
log(f"{time.time() - started:.0f} s")
if failures:
    fail(f"{failures} of {count} chains")
log(f"PASS all {count} chains shift their listed length and order")
