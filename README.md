# sdadc_dbe: sigma-delta ADC digital back end

`sdadc_dbe` is the digital back end of one receive channel of a 24 GHz corner-radar receiver. It takes the
eight 4-bit samples per clk_core cycle of a third-order continuous-time modulator, decimates them by 128
through a CIC, two half-bands and a 120-tap FIR, and delivers one 16-bit sample every 16 cycles (4.92 MS/s)
to the baseband FFT block. Beside the decimator it calibrates the modulator's four loop coefficients with a
test tone and a sign-sign LMS engine, resets the modulator when it overloads, and captures CIC samples into
two ping-pong buffers for replay or readout over APB4. The block is one flat level on sky130hd, clocked at
78.75 MHz, with six SRAM macros.

![Routed layout](runs/r05-routed.png)

## Targets and measured results

Figures come from run r06 (`make signoff` at commit f030ddd, record in `runs/r06-signoff-repeat.rst`), which
repeated run r05 figure for figure. SRAM timing rests on the kit's typical-only views with a 10% derate, so every
figure that involves an SRAM is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period, setup at ss with 5% OCV | 12.698 ns, slack at least 0 | +0.436 ns | signoff slack |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.049 ns (ff) | signoff slack |
| clk_core insertion delay at ss | at most 3.5 ns | 3.322 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.570 ns at ss, 0.249 ns at ff | `flow/clock_report.tcl` |
| scheduled offsets | within 1.5 ns | no offset needed | `doc/skew_schedule.rst` |
| read registers after their macro clock | at most 0.1 ns | margin 0.055 ns (ss), 0.079 ns (ff) | `flow/clock_report.tcl` |
| hold buffers | under 8% of cell area | 0.87% | `flow/hold_report.py` |
| port budgets (west, east, APB, scan) | per the specification | met in both modes | signoff sdc, slack, clocks |
| latency, west to east | at most 320 cycles, fixed | 284 cycles after every reset | testbench workload run |
| output interval | 16 cycles | 16 | testbench workload run |
| static IR drop | 2% per rail | 0.06% (1.1 mV) | signoff ir |
| slew, capacitance, fanout | Liberty and 1 ns | no miss | signoff electrical |
| starting utilization, outline | 45%, 1.6:1 | 44.9%, 2538.28 x 1588.48 um (1.598) | `flow/check_floorplan.py` |
| layers | signals met1 to met4, power met4 and met5 | as stated | `flow/check_floorplan.py`, signoff routing |
| cells | about 36,000 planned, 72,000 locked | 40,366 at synthesis, 46,131 placed | signoff size, placement |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| coverage, mutants | 90% lines and branches | 98.8% and 97.3%, 28/30 and 19/20 mutants | signoff coverage, mutants |
| power, workload at tt | reported | 101.8 mW, of which 65.6 mW in the SRAMs | signoff power |

## What is closed and what is open

The block is **signed off**: `signoff run signoff/sdadc_dbe.toml` gives SIGNOFF PASS on the build of commit
f030ddd (run r06), with the record check compared against `runs/signoff.csv`, and the lock check passes on the
same build. `signoff/pending` is empty. The project's own scripts pass on the same build: the scan shift
simulation of all eight chains, the four-state reset simulation, the clock report (insertion, skew, offsets and
the read-register rule at ss and ff), the hold-buffer share and the floorplan checks. The RTL and the outline are
frozen at commit 82280a0 (core 2518.04 x 1566.72 um, die 2538.28 x 1588.48 um, scan-netlist standard-cell area
252,963 um², macro area 1,519,579 um²).

After detailed routing, an ECO stage (`flow/eco.tcl`) times the routed block on extracted parasitics. It
rebalances the pclk tree against clk_core for shift mode, repairs shift-mode hold, buffers a heavily loaded late
clock gate, delays the leaves and SRAM ports that arrive early into a 0.55 ns window, and repairs slew and
capacitance, then routes the changes incrementally. The clock trunks are routed at default width, because the
incremental router cannot keep a wide non-default rule (run r04).

Nothing is open. Known weaknesses:

- The skew at ss is 0.570 ns against 0.6 ns, and the ECO gets there by delaying 60 leaves and SRAM ports with a
  `clkbuf_2` each. The routed tree before the ECO has 0.912 ns of skew at ss. The ECO's thresholds (a gate
  0.25 ns late with 0.8 ns of its own delay, a 0.55 ns window, one `clkbuf_2` of 0.25 to 0.35 ns) were set from
  this layout's reports, and a different routing may need them again.
- The ECO's choices rest on the flow's own extraction, with the kit's rules and cut resistances. Nets that the
  ECO touches are timed without parasitics until the next extraction, so its hold repair is an estimate that
  the sign-off timing then checks.
- Three mutants survive the bench. One is the scan clock input of the pclk mux, which shows only in scan mode;
  the bench runs no scan mode, and the scan shift simulation, which clocks the pclk flops through that input,
  has not been run on the mutant. One is the reset value of the FIR word index, an address offset that no port
  shows; one makes a stale LMS_STEP transfer register apply after a core reset, which the resend overwrites
  while every enable is clear.
- At the minimum reset length the core's wait for a low request and the 4-cycle event-mask tail are redundant,
  so no bench run shows them.
- The kit's SRAM models print every access, and the bench cannot turn that off. Four-state simulation runs on
  the synthesized netlist with a run-time copy of the SRAM models, since Icarus cannot compile the kit's files
  as shipped.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dbe_filter_pkg.sv` is generated by `model/filter_design.py` |
| `model/` | Python reference model, filter design and their pytest tests |
| `tb/`, `tests/cases/` | self-checking testbench and the test vectors it reads, generated by `tests/cases/generate.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD stages, Python on OpenDB for floorplan, scan and checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `doc/` | specification, interface, review table, integration notes and skew schedule |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The flow needs the tools installed on this machine: Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

| command | what it does | time on 8 threads |
|---|---|---|
| `make test` | model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its checks, and `signoff run --early` on that database; this is what CI runs | about 20 min |
| `make place` | synthesis, floorplan, global placement, scan stitching, placement | about 10 min |
| `make handoff` | clock tree, routing, post-route ECO, fill, GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC | about 35 min more |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/sdadc_dbe.toml` and the project's own scan-shift, reset, clock, hold-buffer and floorplan scripts; fails on any miss. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 60 min |

Results land in `build/`, which you can make a link to a cache folder; every stage reruns only when the
content of its inputs changes.
