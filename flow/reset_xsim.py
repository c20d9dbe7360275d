#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="gate-level Verilog, such as the synthesized netlist")
source.add_argument("--rtl", action="store_true", help="simulate the RTL listed in design.json")
parser.add_argument("--work", default="build/scan/reset", help="folder for the testbench and logs")
parser.add_argument("--top", default="sdadc_dbe")
parser.add_argument("--core-period-ns", type=float, default=12.698, help="clk_core period of the release")
parser.add_argument("--reset-ns", type=float,
                    help="length of both resets, by default the specification's minimum of 3 pclk and 2 clk_core cycles")
parser.add_argument("--window-ns", type=float, default=8000.0, help="time checked after the resets end")
parser.add_argument("--zero-delay", action="store_true", help="flops without their unit delay")
arguments = parser.parse_args()
if arguments.reset_ns is None:
    arguments.reset_ns = 3 * 40.0 + 2 * arguments.core_period_ns

pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
cell_models = [pdk / "sky130_fd_sc_hd" / "verilog" / "primitives.v", pdk / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v"]
sram_models = sorted((pdk / "sky130_sram_macros" / "verilog").glob("sky130_sram_*kbyte_1rw1r_32x*_8.v"))
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
started = time.time()

# Outputs that must be known once the resets have ended
control_outputs = [("mod_reset", 1), ("mod_tone", 1), ("mod_trim_fb1", 10), ("mod_trim_fb2", 10), ("mod_trim_fb3", 10),
                   ("mod_trim_eld", 10), ("bb_valid", 1), ("bb_chirp", 1), ("pready", 1), ("pslverr", 1), ("irq", 1),
                   ("scan_out", 8)]

# Start times of the resets, which set their phase against both clocks
phases_ns = [101.3, 117.9, 134.6]


def log(message):
    print(f"reset_xsim: {message}", flush=True)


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

# Collect the sources and the top's port names
if arguments.rtl:
    design = json.loads(pathlib.Path("design.json").read_text())
    sources = [pathlib.Path(name) for name in design["files"]]
    bit_blasted = False
else:
    sources = [pathlib.Path(arguments.netlist)]
    if not sources[0].exists():
        fail(f"no netlist {sources[0]}")
    header = re.search(rf"^module\s+{arguments.top}\b(.*?)^endmodule", sources[0].read_text(), re.MULTILINE | re.DOTALL)
    if header is None:
        fail(f"no module {arguments.top} in {sources[0]}")
    bit_blasted = bool(re.search(r"^\s*input\s+\\\w+\[\d+\]", header.group(1), re.MULTILINE))

ports = [("clk_core", "in", 1), ("mod_data", "in", 32), ("mod_chirp", "in", 1), ("mod_reset", "out", 1),
         ("mod_tone", "out", 1), ("mod_trim_fb1", "out", 10), ("mod_trim_fb2", "out", 10), ("mod_trim_fb3", "out", 10),
         ("mod_trim_eld", "out", 10), ("bb_data", "out", 16), ("bb_valid", "out", 1), ("bb_chirp", "out", 1),
         ("pclk", "in", 1), ("presetn", "in", 1), ("rst_core_n", "in", 1), ("paddr", "in", 12), ("psel", "in", 1),
         ("penable", "in", 1), ("pwrite", "in", 1), ("pwdata", "in", 32), ("pstrb", "in", 4), ("prdata", "out", 32),
         ("pready", "out", 1), ("pslverr", "out", 1), ("irq", "out", 1), ("scan_clk", "in", 1), ("scan_mode", "in", 1),
         ("scan_en", "in", 1), ("scan_in", "in", 8), ("scan_out", "out", 8)]
declarations = []
connections = []
for name, direction, width in ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "in":
        value = "1'b1" if name in ("presetn", "rst_core_n") else "0"
        declarations.append(f"  reg {vector}{name} = {value};")
    else:
        declarations.append(f"  wire {vector}{name};")
    if bit_blasted and width > 1:
        connections.extend(f".\\{name}[{bit}] ({name}[{bit}])" for bit in range(width))
    else:
        connections.append(f".{name}({name})")

checks = "\n".join(f"      if (^{name} === 1'bx) begin $display(\"UNKNOWN %0t {name} %b\", $time, {name}); misses = misses + 1; end"
                   for name, _ in control_outputs)
values = " ".join(f"{name}=%b" for name, _ in control_outputs)
names = ", ".join(name for name, _ in control_outputs)

# Write the testbench
# Every flop starts at X. The clocks run from the start, both resets fall together at +start_ps and rise after
# the minimum length, and the control outputs are checked at every edge of either clock from then on.
bench = work / "reset_xsim_tb.v"
bench.write_text(f"""`timescale 1ns/1ps
module reset_xsim_tb;
{chr(10).join(declarations)}
  integer misses = 0;
  integer checks = 0;
  real start_ns;
  reg checking = 0;

  {arguments.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #{arguments.core_period_ns / 2:g} clk_core = !clk_core;
  always #20.0 pclk = !pclk;

  task check;
    begin
      checks = checks + 1;
{checks}
    end
  endtask

  always @(posedge clk_core) if (checking) check;
  always @(posedge pclk) if (checking) check;

  initial begin
    if (!$value$plusargs("start_ns=%f", start_ns)) start_ns = 100.0;
    #(start_ns);
    rst_core_n = 0;
    presetn = 0;
    #({arguments.reset_ns:.3f});
    rst_core_n = 1;
    presetn = 1;
    $display("RELEASE %0t {values}", $time, {names});
    checking = 1;
    #({arguments.window_ns:.1f});
    $display("END %0t {values}", $time, {names});
    $display("CHECKED %0d MISSES %0d", checks, misses);
    $finish;
  end
endmodule
""")

# Compile
# Give every flop of the kit's models a 1 ns clock-to-Q
# With zero delay, a flop behind a clock gate or buffer samples after its neighbours have changed, and the SRAM
# models take address and select at the same edge that changes them.
unit_delay = "-DUNIT_DELAY=" if arguments.zero_delay else "-DUNIT_DELAY=#1"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", unit_delay, "-s", "reset_xsim_tb", "-o", str(work / "reset_xsim.vvp"),
           str(bench), *map(str, sources), *map(str, cell_models), *map(str, run_models)]
run(command, "compile")
log(f"compiled {'the RTL' if arguments.rtl else sources[0]} in {time.time() - started:.0f} s")

# Run once for each reset phase
failures = 0
for start in phases_ns:
    output = run(["vvp", "-n", str(work / "reset_xsim.vvp"), f"+start_ns={start}"], f"run_{start}")
    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    summary = [line for line in output.splitlines() if line.startswith(("RELEASE", "CHECKED"))]
    if len(summary) != 2:
        failures += 1
        log(f"FAIL resets at {start} ns: the simulation did not finish")
        continue
    for line in summary:
        log(f"resets at {start} ns: {line}")
    first = sorted({line.split()[2] for line in unknown})
    if unknown:
        failures += 1
        log(f"FAIL resets at {start} ns: {len(unknown)} unknown samples of {' '.join(first)}, first: {unknown[0]}")
    else:
        log(f"PASS resets at {start} ns: no control output unknown after reset")
log(f"{time.time() - started:.0f} s")
if failures:
    fail(f"{failures} of {len(phases_ns)} reset phases")
log(f"PASS every control output known after resets of {arguments.reset_ns:.1f} ns at {len(phases_ns)} phases")
