# sdadc_dbe: sigma-delta ADC digital back end

`sdadc_dbe` is the digital back end of one receive channel of a 24 GHz corner-radar receiver. It takes the
eight 4-bit samples per clk_core cycle of a third-order continuous-time modulator, decimates them by 128
through a CIC, two half-bands and a 120-tap FIR, and delivers one 16-bit sample every 16 cycles (4.92 MS/s)
to the baseband FFT block. Beside the decimator it calibrates the modulator's four loop coefficients with a
test tone and a sign-sign LMS engine, resets the modulator when it overloads, and captures CIC samples into
two ping-pong buffers for replay or readout over APB4. The block is one flat level on sky130hd, clocked at
78.75 MHz, with six SRAM macros.

![Routed layout of run r12](runs/r12-routed.png)

## Release 1.0

Release 1.0 is the block that run r12 built and signed off: `make signoff` from an empty build folder in a clean
clone of commit 3e8c59f (record in `runs/r12-release.rst`). The commits after 3e8c59f change only documents, run
records, generated tables and one fault script, so they leave every stage of the flow as r12 built it. On that
build, `signoff run signoff/sdadc_dbe.toml --release` gives SIGNOFF PASS from this checkout, with the lock and the
record compared, and every script of the project's own passes. The RTL and the outline were frozen at commit
82280a0. One RTL change followed, in commit 6528951: the core's wait for a low request, which acts at no reset
length that the specification allows, was removed and every check was run again.

## Targets and measured results

Every figure comes from run r12 at commit 3e8c59f. SRAM timing rests on the kit's typical-only views with a 10%
derate, so every figure that involves an SRAM is an estimate.

| target | limit | measured (run r12) | source |
|---|---|---|---|
| clk_core period, setup at ss with 5% OCV | 12.698 ns, slack at least 0 | +0.379 ns | signoff slack |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.049 ns (shift, ff) | signoff slack |
| clk_core insertion delay at ss | at most 3.5 ns | 3.029 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.449 ns at ss, 0.191 ns at ff | `flow/clock_report.tcl` |
| skew of the routed tree before the ECO | at most 0.6 ns | 0.461 ns at ss | `flow/clock_report.tcl` after detailed routing |
| scheduled offsets | within 1.5 ns | none needed, SRAM half-cycle reads at least 1.8 ns of slack | `doc/skew_schedule.rst` |
| read registers after their macro clock | at most 0.1 ns | margin 0.057 ns (ss), 0.073 ns (ff) | `flow/clock_report.tcl` |
| hold buffers | under 8% of cell area | 0.65% (190 cells) | `flow/hold_report.py` |
| clock trunk current | the kit's average and RMS rules | 88% of the RMS rule at most | `flow/trunk_current.tcl` |
| port budgets (west, east, APB, scan) | per the specification | met in both modes | signoff sdc, slack, clocks |
| timing models against flat timing | within 30 ps | within 23 ps, every port group, ss, tt and ff | `flow/model_check.py` |
| latency, west to east | at most 320 cycles, fixed | 284 cycles after every reset | testbench workload run |
| output interval | 16 cycles | 16 | testbench workload run |
| static IR drop | 2% per rail | 0.06% (1.1 mV) | signoff ir |
| slew, capacitance, fanout | Liberty and 1 ns | no miss | signoff electrical |
| starting utilization, outline | 45%, 1.6:1, die fixed at freeze | 44.9%, 2538.28 x 1588.48 um (1.598) | `flow/check_floorplan.py`, signoff goals |
| layers | signals met1 to met4, power met4 and met5 | as stated | `flow/check_floorplan.py`, signoff routing |
| cells | about 36,000 planned | 40,431 at synthesis, 46,160 placed | signoff size, placement |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| coverage, mutants | 90% lines and branches | 98.8% and 98.4%, 29 of 30 and 20 of 20 mutants | signoff coverage, mutants |
| power, workload at tt | reported | 102.9 mW, of which 65.7 mW in the SRAMs | signoff power |

## What is closed and what is open

The block is **signed off** at release 1.0, and `signoff/pending` is empty. Closed with this release:

- The routed clk_core tree meets the skew limit before the post-route ECO (0.461 ns at ss), and the ECO trims it
  to 0.449 ns with four pads, which leaves 0.151 ns of the limit for later changes. Tree nodes keep clear of the
  macros on the side of their sinks, heavy nodes have twins, and the tree is balanced again on the global route.
  `runs/r07-global-route-balance.rst` to `runs/r12-release.rst` record how.
- Every clock trunk, feeder and first-level net is within the kit's current rules at default width
  (specification, section Clock tree).
- The worst paths of each mode and the setup and hold slack around every SRAM are on record
  (`runs/r12-release.rst`, `make path-report`).
- Two of the three earlier surviving mutants are killed by the bench. The third, a FIR word-index reset value of
  8, stays a listed survivor, because `make formal` proves that it changes no FIR output.
- Each own sign-off script is seen to fail on a planted fault (`[[fault]]` in `signoff/sdadc_dbe.toml`).
- The hand-off views, their checks and the integration notes are complete (`doc/integration.rst`).

Known weaknesses:

- The balance at global routing adds 295 `clkbuf_2` pads. Its window end rose in each of its three rounds (3.086
  to 3.269 ns on the estimate), so the rounds partly chase the latest pin rather than converge on a fixed window.
  Placement estimates and the global route estimate misjudge routed clock subtrees by up to 0.36 ns, low in sparse
  areas and high in dense logic, and the 0.3 ns window is set from the runs r07 to r12.
- The ECO's choices rest on the flow's own extraction. Nets that the ECO touches are timed without parasitics
  until the next extraction, so its hold repair is an estimate that the sign-off timing then checks.
- The proof of the FIR word-index mutant starts both copies from zeros and assumes that their delay-line macros
  return the same data 8 words apart. That power-up memory contents never reach an output rests on the fill
  counter and on the gate-level runs with random memory contents.
- The scan stitch and the floorplan check hold chain length and continuity, but not the order within a chain that
  `scan_chains.txt` lists.
- The timing models carry no derate on their clock-insertion arcs, and the hand-off SDC generator calls internal
  procedures of the installed sign-off constraint helper, so a change of that helper can stop it.
- The sign-off record's count of excepted endpoints rose from 550 (r06) to 708 with the same 18 exceptions, whose
  reach on the synthesized netlist is unchanged. The cause in the layout was not traced.
- The kit's SRAM models print every access, and the bench cannot turn that off. Four-state simulation runs on
  the synthesized netlist with a run-time copy of the SRAM models, since Icarus cannot compile the kit's files
  as shipped.

## Hand-off views

`make handoff` builds every view under `build/sdadc_dbe/`, and `doc/integration.rst` lists each with its path and
what the chip's integrators need to know: pin positions, keep-outs, the clock reference of the port budgets with
the pin-to-register insertion per corner, power, resets and scan.

| view | path under `build/sdadc_dbe/` |
|---|---|
| GDS | `final.gds` |
| LEF abstract | `handoff/sdadc_dbe.lef` |
| Liberty, early and late, func and shift, ss, tt and ff | `handoff/sdadc_dbe_*_{early,late}.lib` |
| Verilog netlist, and with supply pins | `handoff/sdadc_dbe.v`, `handoff/sdadc_dbe_power.v` |
| SPEF at ss, tt and ff | `handoff/sdadc_dbe_{ss,tt,ff}.spef` |
| stand-alone SDC of each mode | `handoff/sdadc_dbe_func.sdc`, `handoff/sdadc_dbe_shift.sdc` |
| scan chain list | `scan_chains.txt` |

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

The flow needs the tools installed on this machine: Yosys with read_slang, SymbiYosys, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

| command | what it does | time on 8 threads |
|---|---|---|
| `make test` | model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its checks, and `signoff run --early` on that database; this is what CI runs | about 20 min |
| `make place` | synthesis, floorplan, global placement, scan stitching, placement | about 10 min |
| `make handoff` | clock tree, routing, post-route ECO, fill, GDS, checked LEF, early and late Liberty of both modes at ss, tt and ff, netlists with and without supplies, SPEF, stand-alone SDC of both modes; the integration notes list each view | about 35 min more |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/sdadc_dbe.toml` and the project's own scan-shift, reset, clock, hold-buffer, path, trunk-current, floorplan, abstract and timing-model scripts; fails on any miss. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 75 min |
| `make formal` | proof that the FIR word-index mutant changes no FIR output, and the unchanged copy seen to fail | about 1 min |

Results land in `build/`, which you can make a link to a cache folder; every stage reruns only when the
content of its inputs changes.
