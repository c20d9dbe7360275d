# sdadc_dbe: sigma-delta ADC digital back end

`sdadc_dbe` is the digital back end of one receive channel of a 24 GHz corner-radar receiver. It takes the
eight 4-bit samples per clk_core cycle of a third-order continuous-time modulator, decimates them by 128
through a CIC, two half-bands and a 120-tap FIR, and delivers one 16-bit sample every 16 cycles (4.92 MS/s)
to the baseband FFT block. Beside the decimator it calibrates the modulator's four loop coefficients with a
test tone and a sign-sign LMS engine, resets the modulator when it overloads, and captures CIC samples into
two ping-pong buffers for replay or readout over APB4. The block is one flat level on sky130hd, clocked at
78.75 MHz, with six SRAM macros. Release 3.0 is the same function at 90 MHz (5.625 MS/s) for a faster receiver.

![Routed layout of run r12](runs/r12-routed.png)

| release 1.0, 2538.28 x 1588.48 um (run r19) | release 2.0, 2039.64 x 1272.96 um (run r22) |
|---|---|
| ![Release 1.0 routed](runs/r19-release-1v0-scaled.png) | ![Release 2.0 routed](runs/r22-release-2v0.png) |

Both pictures are drawn with `IMAGE_RESOLUTION=2.8` (`flow/image.tcl`), so they compare at one scale.

| release 1.0, cells that the ECO removes in red (run r17) | release 1.1, cells that the ECO added in red (run r17) |
|---|---|
| ![Release 1.0 with the removed cells](runs/r17-release-1v0-removed.png) | ![Release 1.1 with the added cells](runs/r17-release-1v1-added.png) |

| release 2.1, routed (run r26's database) | release 3.0, routed (run r36) |
|---|---|
| ![Release 2.1 routed](runs/r32-release-2v1-scaled.png) | ![Release 3.0 routed](runs/r36-release-3v0.png) |

Both are drawn with `IMAGE_RESOLUTION=2.8`, in the same outline.

| release 2.1, the 44 spare clusters in blue (run r26) | release 2.2, routed (run r36) |
|---|---|
| ![Release 2.1 spare field](runs/r26-release-2v1-spares.png) | ![Release 2.2 routed](runs/r36-release-2v2.png) |

## Releases

| release | what it is | commit of its figures | run |
|---|---|---|---|
| 1.0 | the block as frozen and signed off | 3e8c59f (r12), rebuilt equal in r15, r17, r18, r19 and r24, rebuilt and signed off in r38 with one pin order changed | r12, r15, r17, r18, r19, r24, r38 |
| 1.1 | release 1.0 with CTRL.monitor_any_sign, made as an ECO on release 1.0's final database and signed off | ad90d2f (r17), rebuilt equal in r18, r19 and r24, rebuilt and signed off in r38 on r38's release 1.0 | r17, r18, r19, r24, r38 |
| 2.0 | release 1.1's function built again from RTL in a compact outline of at most 2.60 mm² | 42e6d12 (r22), rebuilt equal in r24 and r38 | r20, r22, r24, r38 |
| 2.1 | release 2.0 with a field of 44 spare-cell clusters in its base layers, built again from RTL in release 2.0's outline | cc93b6e (r26), rebuilt equal in r28, r29 and r38 | r23, r25, r26, r28, r29, r38 |
| 2.2 | release 2.1 with the tone held at a modulator reset and ID 0x44424502, and the fixes of the event crossing and the tone references, built from RTL in release 2.1's outline with its spare field | 2923d24 and df39e70 (r36) | r35, r36 |
| 3.0 | release 2.2's function at 90 MHz with ID 0x44424503 and L = 285, built from RTL in release 2.0's outline with release 2.1's spare field | 2923d24 and df39e70 (r36) | r35, r36 |

Releases 2.2 and 3.0, as laid out in run r36, are the releases offered for use, one for each speed grade.
Releases 1.0, 1.1, 2.0 and 2.1, and the earlier layouts of releases 2.2 and 3.0 (up to commit 32e7d74), keep three
faults that the fixes of `eco/fixes/` mend. Two core events of one kind less than a pclk period apart can leave
their IRQ_STATUS bit clear, every tone reference drops to 0 in the cycle after CTRL.tone_enable is cleared, where
it should carry the old tone for D_k more cycles, and the replay of a capture during which the tone stops keeps
the old tone after the stop. The layouts of run r35 (commit 78eae77) mend the first two faults and keep the third.
Releases 1.0 to 2.1 stay in the tree as the bases of the two releases offered for use, and their one-command
sign-off targets run from a clean clone (run r38).

### Release 1.0

Release 1.0 is the block that run r12 built and signed off: `make signoff` from an empty build folder in a clean
clone of commit 3e8c59f (record in `runs/r12-release.rst`). Its RTL (`rtl/`) and testbench (`tb/`) are frozen and
lie in the locked copy that `signoff lock` compares. The RTL and the outline were frozen at commit 82280a0. One RTL
change followed, in commit 6528951: the core's wait for a low request, which acts at no reset length that the
specification allows, was removed and every check was run again.

Runs r15 and r17 rebuilt release 1.0 from an empty build in a clean clone, and each final database is equal to
r12's: `final.def` and `synth.v` match byte for byte, and so do the SPEF files but for their date line. The flow
after the final database (hand-off views, own scripts and their faults) has changed since r12, and the stages up
to the final database have not, so release 1.0 keeps its number.

### Release 1.1

Release 1.1 adds one change of function: CTRL[3], monitor_any_sign. While it is 1, every sample at +7 or -8
continues a run of the stability monitor whatever its sign, so a modulator that swings between the two full-scale
codes is caught. While it is 0 the block behaves exactly as release 1.0. `doc/interface.rst` (Registers) and
`doc/specification.rst` (Stability monitor) describe it.

The change is an ECO on release 1.0's routed database. The RTL, testbench and model changes are patches in `eco/`
that `make eco-source` applies to a copy in `build/sdadc_dbe_1v1/project`, and `make monitor-eco` runs these
stages on `build/sdadc_dbe/final.odb`, each saving its database in `build/sdadc_dbe_1v1/work/sdadc_dbe`:

| stage | script | what it does |
|---|---|---|
| synthesis | `flow/synth.tcl` in the copy | resynthesizes the patched RTL with release 1.0's script and settings |
| netlist patch | `eco/patch_netlist.py` | finds the changed sinks and new registers, copies their cones into the database, reusing every start net that z3 proves equal, and removes the gates left without loads |
| scan | `eco/scan_join.py` | joins each new flop to a chain of its clock tree without a lockup latch and rebalances the chains (design review E1) |
| placement and routing | `eco/route.tcl` | places the new cells with every start cell locked, routes the changed nets globally and in detail, repairs antennas |
| repair | `eco/repair.tcl` | on the extracted patch, sizes new drivers, buffers new loads of start drivers, repairs setup and hold on new and changed nets only, in both modes |
| closing, two rounds | `eco/close.tcl` | on the parasitics extracted from the last database, repairs slew and capacitance net by net, then setup and hold on the changed nets, with start cells resized only where the new size fits in place, and routes what changed |
| final | `flow/finish.tcl` in the copy | fill, final database and netlists, then release 1.0's hand-off rules in the copy |

`signoff/sdadc_dbe-1v1.toml` signs release 1.1 off with the same locked limits. Its `[frozen]` table
(`eco/frozen.toml`, generated from the patch's record) starts from release 1.0's final database and keeps pins, pin
order, outline, placement and the clock tree, with each removed cell and each new flop named. `make eco-signoff`
runs that sign-off and every own script of release 1.0 again in the patched copy, whose build folder is the
ECO's.

### Release 2.0

Each receive channel of the chip holds one copy of the block, and the cost-down receiver needs each copy in at most
2.60 mm² of die, against release 1.0's 4.03 mm². Release 2.0 is release 1.1's function, the patched copy that
`make eco-source` writes, synthesized, placed, clocked, routed and signed off again in a die of 2039.64 x 1272.96 um
(2,596,380 um², 1.602:1). Every target but the outline is release 1.0's, and so are the port edges and pin order.
The pin positions are release 2.0's own, given in `doc/interface.rst` (Pin positions of release 2.0), and the
integration notes require them of the modulator in the compact chip.

The flow is release 1.0's. It reads release 2.0's settings, `flow/compact/settings.tcl`, through `FLOW_SETTINGS`,
and builds in `build/sdadc_dbe_compact`. The settings turn on what release 2.0 does differently:

| stage | release 2.0 | why |
|---|---|---|
| floorplan | die sized from the 2.60 mm² target at 1.6:1; capture macros in two rows at the west, delay-line macros stacked in an east column (A in R0 above B in MX) across a 60.26 um channel; west pins in release 1.0's order at 4.389 um about `clk_core`; APB and scan pins over the channels | `doc/specification.rst`, Floorplan of release 2.0 (design review C2, C4) |
| global placement | soft blockages over the bands beyond the column's port-1 edges, and `flow/compact/read_registers.py` puts the 64 port-1 read registers beside `dout1` | run r20's first global route overflowed by 774 over macro A (`runs/r20-compact-trials.rst`) |
| clock balance | window end 20 ps after the latest flop of the first round, held for the later rounds; no leaf within 5 ps of an edge decides a pad | design review C3 |
| checks | `flow/compact/check_floorplan.py` in place of release 1.0's floorplan check, and named path groups for the port-1 words into MAC2 and MAC3 and the APB nets | design review C1, C5 |

`signoff/sdadc_dbe_compact.toml` signs release 2.0 off with `signoff/sdadc_dbe_compact.limits.toml`, the locked copy
of release 1.0's limits with the die goal of at most 2,600,000 um². Releases 1.0 and 1.1 keep their settings,
stages and windows.

### Release 2.1

Release 2.0 has no spare cells, so once its base layers are made, any change of function needs a new mask set.
Release 2.1 is release 2.0 with a field of spare cells and nothing else changed. It builds release 1.1's function
from RTL in release 2.0's outline, pins and flow, with its own settings, `flow/spare/settings.tcl`, in
`build/sdadc_dbe_2v1`. `flow/spare/spares.py` adds the spares after global placement, as the last global placement
hook: 44 clusters of 18 cells, each with a scan flop, two each of nand2, nor2 and inverter, one each of and2, or2,
xnor2, mux2, a21oi, o21ai, buf_4 and dlygate4sd3, two antenna diodes and a tie cell for every spare input. The
clusters stand on a staggered 240 um grid, with more wherever logic lies beyond 135 um, channels and edge strips
included, and two for pclk beside the APB logic. Spare gates, ties and tie nets are dont_touch and held in place;
the spare flops are free, hang on ungated leaves of their domain's tree and sit in its chains with their data input
tied (design review M1, M5). `flow/spare/field_report.py` checks the field on the final database.
`signoff/sdadc_dbe_compact-2v1.toml` signs release 2.1 off with release 2.0's locked limits.

### Release 2.2

Release 2.2 is release 2.1's function with the tone held at a modulator reset and ID 0x44424502. `mod_tone` is 0
while `mod_reset` is high and in the cycle after it falls, and the tone generator restarts at phase 0 in every
cycle of a modulator reset, as after a change of TONE (specification, Function of release 2.2; design review M3,
M4). It also carries these fixes, which release 3.0 takes too:

| fix | rule it meets |
|---|---|
| each kind of core event steps a Gray code of three toggles, each through its own synchronizer, and any change of the code sets the IRQ_STATUS bit | every core event sets its bit within 3 Tp + Tc, or 4 Tp on a late synchronizer, however closely events of one kind follow each other (interface, Interrupts) |
| the reference phases keep stepping after CTRL.tone_enable falls, so each reference carries the old tone for D_k more cycles, and a capture whose first sample falls in that tail saves it for its replay | r_k(n) is the `mod_tone` pin in cycle n + 1 - D_k, and only a restart counts the earlier tone as 0 (specification, Tone generator) |
| a capture keeps the index of the sample in whose cycle the tone first stops, and its replay starts the tail there | during replay each sample meets the references that it met live, unless the tone restarted during the capture (interface, Capture and replay) |

Release 2.2 is built from RTL in release 2.1's outline, pins, power grid and spare field, with release 2.1's flow
and settings. `make metal-source` applies release 1.1's patches, release 2.2's of `eco/metal/` and the fixes of
`eco/fixes/` (RTL, model and testbench) to a copy in `build/sdadc_dbe_2v2/project`, and `make release-2v2` builds
it under `flow/respin/settings.tcl`, which names only the build folder and the RTL, in `build/sdadc_dbe_2v2`.
After the post-route ECO it runs release 3.0's skew and slew repeater stages and `flow/respin/eco_antenna.tcl`, which
routes each net that still breaks an antenna rule again from a fresh global route.
`signoff/sdadc_dbe_compact-2v2.toml` signs it off with release 2.0's locked limits.

Up to commit 32e7d74, release 2.2 was a metal-only ECO on release 2.1's final database, and that layout keeps both
faults. The ECO's scripts stay in `eco/metal/`, with their make rules in `eco/metal/metal_eco.mk`, outside the
build and CI. They run at commit 32e7d74 (`make metal-eco-signoff`).

### Release 3.0

Release 3.0 is the 90 MHz grade of release 2.2, for a receiver whose modulators run at 720 MHz: clk_core is
11.111 ns, the east port carries 5.625 MS/s, and ID reads 0x44424503. It is built again from RTL in release 2.0's
outline, pins and power grid, with release 2.1's spare field, so the compact chip takes either grade in the same
place (specification, Speed grade of release 3.0; design review G1 to G8). The port budgets keep their figures in
ns, so the logic of a cycle shrinks from about 11 to about 9.5 ns. `make fast-source` applies the design, RTL,
model and testbench patches of `eco/fast/` on top of release 2.2's and its fixes in a copy of their own, and the flow runs under
`flow/fast/settings.tcl` (synthesis delay target 9,400 ps, and clock tree rules for the RMS current at 90 MHz) with
the constraints of `constraints/fast/` in `build/sdadc_dbe_3v0`.

A trial of release 2.2's unchanged RTL at 11.111 ns placed at +0.710 ns, short of the +0.9 ns that the placement
must keep, with the MAC multiply and frame decode classes short (run r30). Release 3.0's RTL therefore gives each
MAC its own start register and operand selects, splits each coefficient three ways and adds the partial products
in a register stage of their own, so that the accumulator adds one product to itself. The FIR output comes one
cycle later, so L is 285 cycles. `make fast-formal` proves the FIR stage equal to release 2.2's one cycle later,
with the multipliers compared by exhaustive simulation. After the post-route ECO, `flow/fast/eco_skew.tcl` gives a
balance pad on the latest clock branches a stronger buffer while the skew at ss exceeds 0.55 ns, and
`flow/fast/eco_slew.tcl` gives each far load of a net still over its slew limit a repeater halfway to it. `signoff/sdadc_dbe_fast.toml` signs
release 3.0 off with the locked limits of the 90 MHz grade.

## Targets and measured results

### Release 1.0

Every figure comes from run r12 at commit 3e8c59f, and runs r15 and r17 rebuilt the same final database. SRAM
timing rests on the kit's typical-only views with a 10% derate, so every figure that involves an SRAM is an
estimate.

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
| timing models against flat timing | within 30 ps | within 23 ps, every port group and insertion arc, ss, tt and ff | `flow/model_check.py` |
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

### Release 1.1

Every figure comes from run r17 (`runs/r17-release-1v1.rst`), whose `make signoff` built release 1.1 from release
1.0's final database at commit ad90d2f. SRAM timing rests on the same typical-only views as release 1.0.

| target | limit | measured (run r17) | source |
|---|---|---|---|
| sign-off of release 1.1, func and shift, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff run signoff/sdadc_dbe-1v1.toml` |
| setup at ss with 5% OCV | slack at least 0 | +0.100 ns | signoff slack |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.048 ns (shift, ff), +0.061 ns (func, ff) | signoff slack |
| slew, capacitance, fanout | Liberty and 1 ns | no miss | signoff electrical |
| start cells moved by the ECO | 0 | 0 | signoff frozen, goal `cells_moved` |
| cells added by the ECO | at most 600 | 475 (264 removed, 1 start cell resized in place, 1,151 nets rerouted) | signoff frozen, goal `cells_added` |
| pins, pin order, outline, placement, clock tree | kept, with the listed exceptions | kept | signoff frozen |
| equivalence with the resynthesized patch | proved | proved | signoff equiv |
| clk_core skew at ss, insertion | at most 0.6 ns, at most 3.5 ns | 0.426 ns (ff 0.191 ns), 3.048 ns | `flow/clock_report.tcl` on the ECO's build |
| read registers after their macro clock | at most 0.1 ns, ss and ff | margin 0.055 ns (ss), 0.072 ns (ff) | `flow/clock_report.tcl` on the ECO's build |
| latency and interval | 284 cycles and 16, after every reset | 284 and 16 | testbench workload run |
| hold buffers | under 8% of cell area | 0.64% (190 cells) | `flow/hold_report.py` on the ECO's build |
| scan chains | within one flop, order as listed | 371 x5, 370 x3, 2,965 flops, every position as listed | `flow/check_floorplan.py`, `flow/scan_shift_sim.py` |
| timing models against flat timing | within 30 ps, port and insertion arcs | within 15 ps, every port group and insertion arc, ss, tt and ff | `flow/model_check.py` on the ECO's build |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| cells | reported | 40,546 at synthesis, 46,416 placed, 295,714 um² | signoff size, placement |
| coverage, mutants | 90% lines and branches | 98.8% and 98.4%, 29 of 30 and 20 of 20 mutants | signoff coverage, mutants |
| power, workload at tt; static IR drop | reported; 2% | 103.0 mW; 0.06% | signoff power, ir |

### Release 2.0

Every figure comes from run r22 (`runs/r22-release-2v0.rst`), one `make compact-signoff` from a clean clone of
commit 42e6d12. SRAM timing rests on the same typical-only views as release 1.0.

| target | limit | measured (run r22) | source |
|---|---|---|---|
| sign-off of release 2.0, func and shift, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff run signoff/sdadc_dbe_compact.toml` |
| die area, ratio | at most 2.60 mm², 1.5 to 1.7, long west to east | 2,596,380 um², 2039.64 x 1272.96 um (1.602) | signoff goals, `flow/compact/check_floorplan.py` |
| setup at ss with 5% OCV | slack at least 0 | +0.871 ns | signoff slack |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.059 ns (func and shift, ff) | signoff slack |
| port-1 words into MAC2 and MAC3, setup at ss | slack at least 0 | +2.565 ns (MAC2), +3.345 ns (MAC3) | `flow/path_report.tcl`, groups `port1_mac2`, `port1_mac3` |
| APB inputs and outputs through the north channel, setup at ss | slack at least 0 | +10.545 ns, +18.353 ns | `flow/path_report.tcl`, groups `apb_inputs`, `apb_outputs` |
| clk_core insertion delay at ss | at most 3.5 ns | 2.980 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.490 ns at ss, 0.225 ns at ff | `flow/clock_report.tcl` |
| scheduled offsets | within 1.5 ns | none scheduled | `flow/clock_report.tcl` |
| read registers after their macro clock | at most 0.1 ns | margin 0.043 ns (ss), 0.073 ns (ff) | `flow/clock_report.tcl` |
| clock balance at global routing | converged | 96 pads, converged in round 3 (release 1.0: 295) | `logs/grt_balance.log` |
| hold buffers | under 8% of cell area | 0.56% (165 cells) | `flow/hold_report.py` |
| clock trunk current | the kit's average and RMS rules | every segment within them | `flow/trunk_current.tcl` |
| timing models against flat timing | within 30 ps, port and insertion arcs | within 18 ps, ss, tt and ff | `flow/model_check.py` |
| latency and interval | at most 320 cycles, fixed; 16 | 284 and 16 after every reset | testbench workload run |
| static IR drop | 2% per rail | 0.06% (1.1 mV) | signoff ir |
| slew, capacitance, fanout | Liberty and 1 ns | no miss | signoff electrical |
| scan chains | 8, within one flop | 370 to 371 flops, 1 lockup latch, every position as listed | `flow/scan_stitch.py`, `flow/scan_shift_sim.py` |
| layers | signals met1 to met4, power met4 and met5 | as stated | `flow/compact/check_floorplan.py`, signoff routing |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| cells | reported | 40,546 at synthesis, 45,672 placed, 287,525 um², 28.6% of the 1,007,094 um² of core outside the macros (72.1% of the whole core, macros counted) | signoff size, placement |
| coverage, mutants | 90% lines and branches | 98.8% and 98.4%, 29 of 30 and 20 of 20 mutants | signoff coverage, mutants |
| power, workload at tt | reported | 99.4 mW, of which 65.6 mW in the SRAMs | signoff power |

### Release 2.1

Every figure comes from run r26 (`runs/r26-releases-2v1-2v2.rst`), one make of releases 2.1 and 2.2 from a
clean clone of commit cc93b6e. Runs r28 and r29 built it again in one uninterrupted make from clean clones of
commits 2bfd2ea and 1aa0c88, and every database equals run r26's. Every target of release 2.0 holds, and so do the
spare field's own targets.

| target | limit | measured (run r26) | source |
|---|---|---|---|
| sign-off of release 2.1, func and shift, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock and record judged by the release run) | `signoff run signoff/sdadc_dbe_compact-2v1.toml` |
| die area | at most 2.60 mm² | 2,596,380 um², release 2.0's outline | signoff goals |
| setup at ss with 5% OCV | slack at least 0 | +0.765 ns | signoff slack |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.064 ns (func and shift, ff) | signoff slack |
| clk_core insertion delay at ss | at most 3.5 ns | 2.790 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.463 ns at ss, 0.199 ns at ff | `flow/clock_report.tcl` |
| read registers after their macro clock | at most 0.1 ns | margin 0.056 ns (ss), 0.067 ns (ff) | `flow/clock_report.tcl` |
| hold buffers | under 8% of cell area | 0.68% (203 cells) | `flow/hold_report.py` |
| timing models against flat timing | within 30 ps | within 22 ps, ss, tt and ff | `flow/model_check.py` |
| static IR drop | 2% per rail | 0.06% | signoff ir |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| spare area | 1.5% to 2.5% of standard-cell area | 1.71% (5,185 um² in 44 clusters of 18 cells) | `flow/spare/field_report.py` |
| spare reach | at most 150 um from any logic cell to a free cluster | 136.3 um | `flow/spare/field_report.py` |
| spare inputs | none floating | every input on its cluster's tie net | `flow/spare/field_report.py` |
| spare flops | clocked on an ungated leaf, data tied, in a chain | 42 on clk_core, 2 on pclk, all tied and chained | `flow/spare/field_report.py`, `flow/scan_shift_sim.py` |
| scan chains | within one flop | 376 to 377 flops, 3,009 in all, 1 lockup latch | `flow/scan_stitch.py`, `flow/scan_shift_sim.py` |
| latency and interval | at most 320 cycles, fixed; 16 | 284 and 16 after every reset | testbench workload run |
| cells | reported | 40,546 at synthesis, 46,272 placed, 292,300 um² | signoff size, placement |
| power, workload at tt | reported | 99.7 mW | signoff power |

### Release 2.2

Every figure comes from run r36 (`runs/r36-releases-2v2-3v0.rst`), `make release-2v2 THREADS=7` in the project
checkout with the RTL of commit 2923d24 and the post-route stages of commit aaf9a17, signed off at commit df39e70.
Every target of release 2.0 holds, and so do the spare field's own targets.

| target | limit | measured (run r36) | source |
|---|---|---|---|
| sign-off of release 2.2, func and shift, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `--release` | `signoff run signoff/sdadc_dbe_compact-2v2.toml --release` |
| die area | at most 2.60 mm² | 2,596,380 um², release 2.0's outline and pins | signoff goals, `flow/compact/check_floorplan.py` |
| setup at ss with 5% OCV | slack at least 0 | +1.098 ns (`hb1_keep` into MAC2's accumulator) | signoff slack, `flow/path_report.tcl` |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.066 ns (ff) | signoff slack |
| port-1 words into MAC2 and MAC3, APB inputs and outputs, setup at ss | slack at least 0 | +2.056, +2.743, +9.794 and +18.307 ns | `flow/path_report.tcl` |
| half-cycle macro read at ss | reported | +2.824 ns, `u_capture_buf.g_macro[2]` | `flow/path_report.tcl` |
| clk_core insertion delay at ss | at most 3.5 ns | 2.881 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.433 ns at ss, 0.182 ns at ff | `flow/clock_report.tcl` |
| read registers after their macro clock | at most 0.1 ns | margin 0.052 ns (ss), 0.081 ns (ff) | `flow/clock_report.tcl` |
| clock trunk current | the kit's rules | every segment within them, worst 93.8% | `flow/trunk_current.tcl` |
| hold buffers | under 8% of cell area | 0.71% (218 cells) | `flow/hold_report.py` |
| timing models against flat timing | within 30 ps | within 16 ps, ss, tt and ff | `flow/model_check.py` |
| spare field | 1.5% to 2.5%, reach 150 um, none floating, flops clocked, tied, chained | 44 clusters, 1.64%, reach 133.9 um, every input tied, every flop on an ungated leaf and in a chain | `flow/spare/field_report.py`, `flow/scan_shift_sim.py` |
| scan chains | within one flop | 403 to 404 flops, 3,231 in all, 1 lockup latch | `flow/scan_stitch.py`, `flow/scan_shift_sim.py` |
| latency and interval | 284 and 16 after every reset | 284 and 16 | testbench workload run |
| ID | 0x44424502 | 0x44424502 | bench runs `registers`, `tone_gate` |
| static IR drop | 2% per rail | 0.06% | signoff ir |
| slew, capacitance, fanout | Liberty and 1 ns | no miss | signoff electrical |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| cells | reported | 41,180 at synthesis, 47,073 placed, 304,780 um² | signoff size, placement |
| coverage, mutants | 90% lines and branches | 98.9% and 98.6%, 30 of 30 and 20 of 20 mutants | signoff coverage, mutants |
| power, workload at tt | reported | 101.1 mW | signoff power |

### Release 3.0

Every figure comes from run r36 (`runs/r36-releases-2v2-3v0.rst`), `make fast THREADS=8` in the project checkout
with the RTL of commit 2923d24, and `make fast-signoff THREADS=8` with its release run at commit df39e70.

| target | limit | measured (run r36) | source |
|---|---|---|---|
| sign-off of release 3.0, func and shift, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 checks | `signoff run signoff/sdadc_dbe_fast.toml` |
| clk_core | 11.111 ns, uncertainty 0.40 / 0.05 ns | 11.111 ns, 0.40 / 0.05 ns | `constraints/fast/func.sdc`, signoff clocks |
| setup at ss with 5% OCV, func and shift | slack at least 0 | +0.154 ns (func, delay macro A's `read_data1[17]` into MAC3's operand `pair[14]`) | signoff slack, `flow/path_report.tcl` |
| hold, func and shift, at ss, tt and ff | at least 0 | +0.045 ns (shift, ff), +0.048 ns (func, ff) | signoff slack |
| placed setup slack at ss | at least +0.9 ns | +1.053 ns | placement stage |
| path groups at ss | reported | `port1_mac3` +0.154, `port1_mac2` +1.269, `lms_update` +2.531, `mac_accumulate` +1.532, `mac_multiply` +0.612, `frame_decode` +3.364, west inputs +2.520, west outputs +3.604, east outputs +2.909 ns | `flow/path_report.tcl` |
| half-cycle macro read at ss | reported (about 1.0 ns expected) | +2.357 ns, `u_fir_decim.u_delay_b` | `flow/path_report.tcl` |
| crossings | `set_max_delay` at most 11.0 ns, each with its reason | 11.0 ns, 18 exceptions | signoff exceptions, crossings |
| clk_core insertion delay at ss | at most 3.5 ns | 3.071 ns | `flow/clock_report.tcl` |
| skew among flops outside the schedule | at most 0.6 ns | 0.518 ns at ss, 0.225 ns at ff; no offset scheduled | `flow/clock_report.tcl` |
| read registers after their macro clock | at most 0.1 ns | margin 0.017 ns (ss), 0.049 ns (ff) | `flow/clock_report.tcl` |
| clock trunk current | the kit's rules | 52 segments within them, worst 92.0% | `flow/trunk_current.tcl` |
| hold buffers | under 8% of cell area | 1.11% (361 cells) | `flow/hold_report.py` |
| latency and interval | fixed, at most 320 cycles; 16 | 285 and 16 after every reset | testbench workload run |
| minimum reset length | 3 pclk + 2 clk_core | 142.2 ns in the bench's reset tests and the reset X check | testbench, `flow/reset_xsim.py` |
| ID | 0x44424503 | 0x44424503 | bench runs `registers`, `resets`, `tone_gate` |
| die area | at most 2.60 mm² | 2,596,380 um², release 2.0's outline and pins | signoff goals, `flow/compact/check_floorplan.py` |
| spare field | 1.5% to 2.5%, reach 150 um, none floating, flops clocked, tied, chained | 45 clusters, 1.59%, reach 135.7 um, every input tied, every flop on an ungated leaf and in a chain | `flow/spare/field_report.py`, `flow/scan_shift_sim.py` |
| static IR drop | 2% per rail, with 9.2 and 5.8 mW macros | 0.07% | signoff ir |
| layers | met1 to met4 signals, met4 and met5 power | as required | signoff routing, grid |
| timing models against flat timing | within 30 ps | within 17 ps, ss, tt and ff | `flow/model_check.py` |
| DRC, LVS, antennas | none | 0, clean, 0 | signoff drc, lvs, antenna |
| scan chains | within one flop | 432 to 433 flops, 3,457 in all, 1 lockup latch | `flow/scan_stitch.py`, `flow/scan_shift_sim.py` |
| cells | below 72,000 | 42,876 at synthesis, 49,508 placed, 321,983 um² | signoff size, synthesis |
| coverage, mutants | 90% lines and branches | 98.9% and 98.6%, 30 of 30 and 20 of 20 mutants | signoff coverage, mutants |
| power, workload at tt | reported (about 113 mW expected) | 118.8 mW | signoff power |

## What is closed and what is open

Releases 2.2 and 3.0, the releases offered for use, carry the fixes of `eco/fixes/` and are **signed off** from
the builds of run r36 (`runs/r36-releases-2v2-3v0.rst`). Release 2.2 gave SIGNOFF PASS on
`signoff/sdadc_dbe_compact-2v2.toml` with `--release` and 31 checks. Release 3.0 gave SIGNOFF PASS on
`signoff/sdadc_dbe_fast.toml` with 30 checks, and `signoff run --release` gave SIGNOFF PASS with 31 checks on the same build. Every own script of release
2.1 and the field report pass on both builds, and `flow/digests.py` records both builds' digests in
`runs/digests.tsv`. Run r37 built both again from a clean clone of commit c593812 (`runs/r37-clean-rebuild.rst`).
Release 3.0 equals run r36 at every stage. Release 2.2 equals it up to the scan stitch, and then differs, because
the place stage mirrored two cells the other way. Its clock figures stayed within 3 ps, and its skew stage acted
as in run r36.

Releases 1.0, 1.1, 2.0 and 2.1 keep their sign-offs of runs r12 to r29. Run r38
(`runs/r38-clean-signoff-1v0-2v1.rst`) ran `make signoff`, `make spare-signoff` and `make compact-signoff` from
clean clones of commit c2df33b, and each exited with status 0. Release 1.0 gave SIGNOFF PASS with 30 checks
(setup +0.357 ns, hold +0.048 ns), release 1.1 with 32 (+0.086 ns, +0.047 ns), release 2.0 with 30 and release 2.1
with 30, and every own script passed on each build. Releases 2.0 and 2.1 equal their recorded digests at every
stage. Release 1.0 differs from run r18's digests from the clock tree on, through one pin order (listed under
known weaknesses), and release 1.1, built on it, differs too. They keep the three faults named under Releases. No sign-off item is open, so the repository has no `signoff/pending`.
What remains open is the list of known weaknesses at the end of this section.

CI runs `make test`, which now takes releases 2.2 and 3.0, not release 1.0, through the flow to the stitched
global placement, their checks and `signoff run --early`, side by side, and runs the benches of those two releases
only. A clean clone of commit 20655e8 ran `.ci/run` with an empty HOME on an idle machine in 906 s, within CI's aim
of 20 minutes. A clean clone of commit 0914d72, which adds `make eco-make-check`, passed in 757 s beside run r38's
sign-off of release 1.1. With the benches of releases 1.0 and 1.1 as well, an idle clean clone of commit 8f19718 took
1,365 s.

The figures of releases 2.2 and 3.0 come from run r36, with the RTL of commit 2923d24 and sign-off at commit
df39e70. The figures of release
1.0 come from run r12 at commit 3e8c59f, those of release 1.1 from run r17 at commit ad90d2f, those of release 2.0
from run r22 at commit 42e6d12, and those of release 2.1 from run r26 at commit cc93b6e.

Closed with the fixes of releases 2.2 and 3.0:

- Each kind of core event steps a three-bit Gray code into pclk, so two events of one kind closer than a pclk
  period set their IRQ_STATUS bit within 3 Tp + Tc, or 4 Tp on a late synchronizer. The bench's `event_pairs`
  run sends monitor and re-phase pairs 1 to 3 cycles apart at many phases of pclk, and four events of every kind
  between core resets, and checks `irq`, IRQ_STATUS and EVENT_COUNT for each. It fails on the earlier RTL of
  both releases (up to 7 of 40 monitor pairs and 6 of 8 re-phase pairs set nothing) and passes on the fixed RTL.
- Each tone reference keeps the old tone for D_k cycles after CTRL.tone_enable falls, a capture that starts in
  that tail saves it for its replay, and a capture during which the tone stops keeps the sample of the stop, where
  its replay starts the tail. The bench's `tone_stop` run predicts every trim from the `mod_tone` pin's history
  across 12 stops, replays captures in both buffers whose first samples lie 1 to 14 cycles after a stop, and
  replays captures whose tone stops about 1,000 samples in, in the first sample's own cycle and 1 to 10 samples
  after it, with H of 8 and 10 and delays from 0 to 122. It fails on the earlier RTL of both releases and passes
  on the fixed RTL, seeds 1 to 6. The reference model has the same fixes, with 39 tests of them.
- Sign-off's mutation check catches 30 of 30 mutants and 20 of 20 in control logic on both releases. Mutants and
  hand-made probes of the fixes' logic that survived earlier versions of the `tone_stop` and `event_pairs` runs
  led to their present form.
- Release 2.2 is built from RTL, so its base layers are its own. After the post-route ECO, both releases run
  `flow/fast/eco_skew.tcl`, which gives a balance pad on the latest clock branches a stronger buffer while the skew
  at ss exceeds 0.55 ns, and `flow/fast/eco_slew.tcl`. Release 2.2 then runs `flow/respin/eco_antenna.tcl`.
- `make test` holds releases 2.2 and 3.0 to their own constraints, settings and floorplan check in CI.

Closed with release 3.0:

- A trial of release 2.2's RTL at 11.111 ns with the 9,400 ps synthesis target sorted the placed endpoints by class
  and found the MAC multiply and frame decode classes short of +0.9 ns, the LMS update at +2.296 ns and no
  accumulate, CIC, half-band, macro, port or crossing path within 2.5 ns (design review G1, G6, G8, run r30).
- Release 3.0's RTL keeps the LMS update and the MAC accumulators as one-cycle recurrences and adds the partial
  products in a stage of their own (G3). It placed at +1.053 ns (G2) and signed off at +0.154 ns (run r36).
- The testbench expects ID 0x44424503 and L = 285, derives the minimum reset length (142.2 ns) and a 30-step
  reset sweep over 320 ns from the period (G4), and fails only those two checks on release 2.2's RTL. Two checks of
  release 2.2's bench that failed at the new period on release 2.2's RTL through timing alone were corrected
  (specification, Speed grade of release 3.0, Verification). `make fast-test` runs the model tests, bench,
  coverage (98.9% of lines, 98.6% of branches in run r36) and mutants (30 of 30, and 20 of 20 in control logic) in `make test`.
- `make fast-formal` proves by k-induction that release 3.0's FIR stage gives release 2.2's outputs and chirp tag
  one cycle later, from any state after a reset, across restarts and for any samples and memory contents, and sees
  a copy with the start one cycle late fail. The multipliers are cut in the proof, and a simulation of both
  releases' MACs compares every pair with each of the 61 coefficient values and 4 million random coefficients.
- At 90 MHz the clock RMS current passed the kit's rule on three nets and the `scan_mode` net's slew passed 1 ns
  (run r31). Release 3.0's settings lower the twin limit of the tree and add twin and repeater rules, and a scripted
  stage after the post-route ECO gives each far load of a net over its slew limit a repeater (run r32). The changed
  `flow/cts.tcl` gives the committed `cts.odb` of releases 1.0, 2.0 and 2.1 from their placed databases.
- Standard-cell utilization is stated as a share of the core outside the macros (G7).

Closed with releases 2.1 and 2.2:

- Release 2.1's field of 44 clusters (1.71% of cell area, reach 136.3 um) is laid after global placement and kept
  through the tree, repair and routing. A trial at placement ran equiv, structure, crossings, size, gatesim and rtl
  with the spares in place, and none needed an entry (run r23). Spare flops stay free of dont_touch and of the
  placement hold, so the stitch, the tree and repair can reconnect and resize them (design review M1, run r25).
- `flow/spare/field_report.py` reports clusters, free and used spares, area, reach, ties and every spare flop's
  clock and chain, and fails on a removed cluster or a floating spare input (faults in sign-off).
- Release 2.2's function is specified, modelled and tested: the tone gate at every `mod_reset` edge, the restart
  at phase 0, a capture armed in the freeze with hold-offs 0 and 7 and its replay, the ID, and latency 284 with
  interval 16 after every reset. The new tests fail on release 2.0's RTL and pass on the patched RTL (M3, M4).
- The earlier layout of release 2.2, a metal-only ECO up to commit 32e7d74, took five spares for the change and
  one spare buffer for slew, routed 21 nets on met1 to met3 and kept via3 to met5, every cell, fill cell and tap of
  release 2.1; sign-off's [frozen] check and the project's own layer comparison agree (M2). The
  mapping failed on a field with no free spare within reach, and the comparison on a changed met4 wire (faults in
  that layout's sign-off).
- The generated tables of the integration notes (pins, clock arrivals, models, straps, power, scan chains) are
  written for releases 2.0, 2.1 and 2.2 from their own builds.
- Release 1.1's patched tree runs the Makefile from its own folder and links only the files at the top of `eco/`,
  so the Makefile includes the rules of releases 2.2 and 3.0 by the checkout's folder. `make eco-make-check`, part
  of `make test`, parses the Makefile in that tree as `make monitor-eco` does and lists its hand-off commands
  without running them. It fails with "No rule to make target 'eco/fast/fast.mk'" when release 3.0's rules are
  included by a relative path.
- Release 2.1 and the earlier layout of release 2.2 built and signed off in one uninterrupted make from a clean
  clone (runs r28 and r29). The route
  stage writes its stamp again after a pass that followed a new mapping, so the next make does not route the same
  database once more (run r28, fixed in commit 1aa0c88).

Closed with release 2.0:

- The flow reads its settings from `FLOW_SETTINGS`, with `flow/settings.tcl` as the default, and the build folder
  is named apart from the top module (design review C1). Run r19 rebuilt releases 1.0 and 1.1 from a clean clone
  after that change, and every database of both equals run r18's digests (`runs/r19-settings-apart.rst`).
- Release 2.0's floorplan meets the die-area goal with 60.26 um between SRAMs and no row under 15 um, and its own
  floorplan check, with a fault that moves macro A into the channel, covers spacing, orientation, row widths, used
  macro edges, the port-1 read registers, pin sides, order and ranges, the die area and the ratio (C2, C4).
- The port-1 words into MAC2 and MAC3 and the APB nets through the north channel are reported as named path groups
  (C5), and the global route of the channels has no overflow.
- `make digest-check` compares each release's databases and netlists, in flow order, with `runs/digests.tsv`, which
  records the CPU model and thread count of the host that made them, and reports both builds' clock figures when
  a release differs. `make digest-fault` sees it fail on a copy of the final DEF with one cell moved (C3).
- Release 2.0's clock balance sets its window from its own tree's spread with a margin, keeps the window end of its
  first round, and converged in three rounds with 96 pads.
- Release 2.0 rebuilt exactly on this host: run r20's build at 6 threads in the project checkout and run r22's at
  8 threads in a clean clone have equal databases at every stage, from `synth.v` to `final.def`. A rebuild of
  release 1.0 on another host of the same kind matched run r12 to the last printed picosecond before the post-route
  ECO and then differed by 22 ps of setup slack (run r13), which is the variation to expect of a rebuild elsewhere.

Closed with release 1.1:

- CTRL.monitor_any_sign is specified, modelled, tested and built as an ECO on release 1.0's routed database
  (design review E1 to E4). The patched tests fail on release 1.0's RTL in the resets, registers and monitor runs
  and pass on the patched RTL.
- The clock insertion arcs of the timing models carry the block's derates like the port arcs, and the model check
  compares them with flat timing (72 rows a build, within 6 ps on release 1.0's views).
- The stand-alone SDC generator uses documented timer commands only, and gives release 1.0's constraint files
  byte for byte.
- The scan shift simulation checks the position of every flop in every chain against the chain list, and a fault
  that swaps two flops of one chain is caught (`[[fault]]` swap_chain_flops).
- The rise of excepted endpoints from 550 (r06) to 708 (r12) is traced: the scan input bound in
  `constraints/func.sdc` has no `-to`, so every antenna diode on a scan input net is an endpoint of both its
  commands, and r12's routing put 121 diodes on four scan input nets where r06 had 42 on one. No functional
  register, port or macro pin entered any exception, so no constraint was changed.
- The specification states that the core side sees the request low after its own reset because of the reset
  lengths (3 pclk + 2 clk_core cycles), now that no flop enforces it.
- Release 1.0 rebuilds exactly on this machine: the final databases of runs r15 and r17 equal r12's, and two
  reruns of the post-route ECO from r12's routed database gave byte-identical databases
  (`runs/r13-eco-repeat.rst`).
- The ECO closes in two rounds on the routed database, each on the parasitics extracted from the last one
  (`eco/close.tcl`, `runs/r16-closing-trials.rst`). Run r15's setup miss at `hit_q` (-0.630 ns) and its slew and
  capacitance misses are gone.
- The model check times the database that make gives it. On run r15's build of release 1.1 it had timed release
  1.0's database against release 1.1's views. With the right database its three misses there are gone.

Known weaknesses:

- `sram_read_registers` in `flow/sram_clocks.tcl` sorts the read registers by their OpenDB object handles, whose
  text holds a memory address. With address-space randomization their order, and with it the pin order of a
  read-register leaf net, can change from run to run. Run r38's release 1.0 differs from run r18's digests from
  `cts.odb` on, where one pin order is the only difference, and its later stages then signed off 22 ps lower in
  setup (+0.357 against +0.379 ns). Six runs of the search on one placed database gave two orders. The flow keeps the sort,
  because a sort by name would change the databases of every release.
- Release 3.0's worst setup path runs from delay macro A's port-1 read registers into MAC3's operands (+0.154 ns at
  ss, `read_data1[17]` into `pair[14]`). The post-route ECO's balance put a pad (`clkpad_eco_165`) ahead of the
  port-1 branch, so those registers launch about 0.74 ns after the MAC3 registers capture. The MAC operands and
  partial products follow at +0.612 ns. Synthesis maps each cone to the 9,400 ps target and then recovers area up
  to it, and the target takes no account of OCV or wires.
- The balance at global routing settles on its estimate of the wiring, and on the extracted wiring a pad that it
  placed can make one macro branch the latest of the tree (0.680 ns of skew at ss on release 2.2 and 0.563 ns on
  release 3.0 after routing in run r36). `flow/fast/eco_skew.tcl` only strengthens such pads on the latest
  branches, to 0.433 and 0.518 ns; it does not delay early leaves. The twin limit of 0.25 pF rests on an estimate
  that reads about 30% under the extracted load.
- The skew stage times its pad swap on the extracted wiring of every other net, and checks setup and hold then.
  The two nets it routes again are timed only by sign-off and the clock report.
- The slew stage after the skew stage times on the parasitics extracted before the skew stage, so the two nets that
  the skew stage routes again are judged for slew by sign-off alone. The same holds for release 2.2's antenna
  stage after its slew stage.
- Release 3.0's read registers after their macro clock keep a margin of 0.017 ns at ss against the 0.1 ns rule
  (capture macro 0 in run r36).
- `make test` takes 906 s on an idle machine, close to CI's aim of 20 minutes, because the two short flows run
  side by side at 8 threads each. The benches of releases 1.0 and 1.1 are left to `make function-test` and
  `make eco-test`, outside CI.
- Release 2.2's antenna stage routes a net again from a fresh global route, with an antenna repair on that route
  before the detailed route. A scratch trial without that repair kept the miss, and why the two differ was not
  traced, so a later build could end the stage with its FAIL line.
- Release 2.2's digests were recorded at 7 threads and release 3.0's at 8, and `make digest-check` takes one
  THREADS, so it names the other release's thread count as different. Each release was checked with
  `flow/digests.py` at its own count.
- A replay follows the live references through a stop but not through a restart during its capture, as the
  interface allows (Capture and replay). A new TONE or REF_DELAY counts as a restart also while the tone is
  stopped, so such a write in a reference's tail during a capture leaves the replay on the old tail.
- The bench's sweeps of stops during a capture place each stop inside a high half of the tone, where the pin
  shows it exactly. Each buffer must reach a first sample in the cycle in which tone_enable first reads 0 and one
  3 to 10 cycles before the stop, so each seed covers only one or two of those far distances, and only fb1 has a
  delay of 0, in the H = 10 sweep.
- Releases 2.2 and 3.0 keep the IDs 0x44424502 and 0x44424503 of their earlier layouts, so software cannot tell
  the fixed builds from those layouts by ID.
- The crossing check of sign-off judges the structure of the twelve event synchronizers only. That each event
  flips one toggle of its Gray code rests on the bench's `event_pairs` run and on the mutation check, not on a proof.
- The bench runs have no metastability, so the late-synchronizer bound of 4 Tp is never approached: the slowest
  `irq` in `event_pairs` came 180 ns after its event, against 220 ns.
- The `tone_restart,tone_stop` run has 212,661 cycles at 12.698 ns, 42% more than before the test of stops during a
  capture. In run r36's sign-off of release 2.2 it took up to 4.6 s in the mutation step and up to 31.6 s in the
  gate-level simulation of the final netlist (run r35: 13.3 s), where no other run took over 8.5 s.
- If the core reset asserts in the cycle in which release 3.0's `bb_valid` would load a sample, that sample is
  dropped, where release 2.2 still delivered it one cycle earlier. This follows from the added stage.
- `make fast-formal` covers functional mode only and assumes a regular clock, and it takes the equality of the
  MAC products from the simulation beside it, since no solver decided the 17 by 18 bit multiply within minutes.
- With read_slang, the free read data of the kit model in `tests/formal/models.sv` came out undriven until the
  release 3.0 proof drove it with `setundef -anyseq`. The proof of the FIR word-index mutant uses the same model
  and may see only zero read data; this was not checked.
- Release 3.0's path report has no group of its own for the partial-sum stage; its paths are in the five worst
  paths and the class table only when they are among the worst.
- The reset sweep of release 3.0's bench spans a fixed 320 ns, with its step count derived from the period.


- Release 2.0's balance moves its window start earlier until no leaf lies within 5 ps of it. The leaves lie about
  a picosecond apart, so the start moved by 75 ps at global routing (2.585 to 2.510 ns) and by 70 ps in the
  post-route ECO, and the window is that much wider than the 0.30 and 0.45 ns it is given.
- Release 2.0's port-1 read registers are put beside `dout1` by a script after global placement, not by a fence:
  an exclusive region made the global placer diverge (GPL-0304, run r20). Detailed placement and repair may still
  move them, and the floorplan check holds each of the 64 to its band.
- The place stage's `optimize_mirroring` gave two cells of release 2.2 another orientation in run r37 than in run
  r36, on the same host and thread count, so a rebuild of release 2.2 may not reproduce run r36's databases. The
  cause was not traced.
- The digests hold for this host's CPU and thread count. A rebuild on another host is expected to differ below a
  picosecond before the post-route stage (run r13) and is then reported with both builds' figures.
- Release 2.1's reach is measured from the logic cells. The antenna diodes, clock leaves and wire buffers that the
  flow adds at the macro edges lie up to 358 um from a cluster (run r26), so a change that had to start at one of
  them would tap its net at the logic instead.
- Release 2.1's clock balance at global routing added 14 cells and did not settle in its three rounds in run r26
  (17 cells, settled in round 3, in run r23); the routed tree met its targets with 0.137 ns to spare on skew.
- The bench allows twelve runs, so release 2.2's patch merges `data_random` with `data_steps` and `lms` with
  `rephase` in one run each, and the fixes add `event_pairs` to the `monitor` run and `tone_stop` to the
  `tone_restart` run. `mod_tone` in the first cycle after `scan_mode` falls is checked only for the tone's
  phase.
- Release 2.0's worst setup path runs from `u_decim_ctrl.frame_cycle[1]` to MAC3's accumulators across the centre
  band (+0.871 ns at ss in run r22).

- On another machine of the same kind a rebuild of release 1.0 padded 2 early leaves in the post-route ECO instead
  of 4, and gave setup +0.357 ns (r12 +0.379), skew 0.450 / 0.193 ns at ss / ff (0.449 / 0.191), hold +0.0484 ns
  (+0.0492) and 46,162 placed cells (46,160). The padding of `clock_tree::balance` decides on leaves that lie 0.26
  and 0.45 ps from its window start, so a sub-picosecond difference before the ECO flips it. That machine's
  databases were not available, so the first difference was not found, and a rebuild elsewhere can vary by that
  much.
- The netlist patch treats a sink whose cone does not reach a new register as unchanged when random simulation
  agrees, because every change of this patch is a function of the new bit. The sign-off equivalence check proves
  the whole netlist against the resynthesized patch.
- Release 1.0's post-route ECO, release 1.1's repair stage and each closing round time the nets that they change
  on the parasitics extracted before them, and the buffers that they add on wire-load estimates, so their repair is
  an estimate that the next round's extraction or the sign-off timing then checks. The ECO runs a fixed two rounds,
  so a miss that the second round leaves stands until sign-off reports it.
- A closing round puts a start cell that its setup repair resized back to the largest size that fits in place,
  or to its release 1.0 size if it has no changed net. Of the 6 start cells that run r17's first round resized,
  one kept a new size.
- The scan join moves `select_delayed2[0][3]` from the end of chain 5 to the end of chain 6, behind
  `coefficients[3][14]`, and that flop's output then carries 29.9 fF in place of 11.5 fF. It lies on release 1.0's
  worst FIR path, which falls from +0.393 to +0.100 ns and is release 1.1's worst setup path.
- The new clk_core flop joins chain 2 where it adds the least wire among the shortest chains, which is 816 um of
  scan wire, since the chains must stay within one flop.
- The comment above the scan input bound in `constraints/func.sdc` says that it reaches only the chain heads' scan
  inputs. It also reaches the antenna diodes on those nets. Editing the constraints would rebuild release 1.0, so
  the comment stays until the next change of the constraints.
- The balance at global routing adds 295 `clkbuf_2` pads. Its window end rose in each of its three rounds (3.086
  to 3.269 ns on the estimate), so the rounds partly chase the latest pin rather than converge on a fixed window.
  Placement estimates and the global route estimate misjudge routed clock subtrees by up to 0.36 ns, low in sparse
  areas and high in dense logic, and the 0.3 ns window is set from the runs r07 to r12.
- The proof of the FIR word-index mutant starts both copies from zeros and assumes that their delay-line macros
  return the same data 8 words apart. That power-up memory contents never reach an output rests on the fill
  counter and on the gate-level runs with random memory contents.
- The kit's SRAM models print every access, and the bench cannot turn that off. Four-state simulation runs on
  the synthesized netlist with a run-time copy of the SRAM models, since Icarus cannot compile the kit's files
  as shipped.

## Hand-off views

`make handoff` builds every view of release 1.0 under `build/sdadc_dbe/`, `make monitor-eco` builds the same
views of release 1.1, with the same names, under `build/sdadc_dbe_1v1/work/sdadc_dbe/`, `make compact` builds
them for release 2.0 under `build/sdadc_dbe_compact/`, `make spare` for release 2.1 under `build/sdadc_dbe_2v1/`,
`make release-2v2` for release 2.2 under `build/sdadc_dbe_2v2/` and `make fast` for release 3.0 under
`build/sdadc_dbe_3v0/`. `doc/integration.rst`
lists each with its path and what the chip's integrators need to know: pin positions, keep-outs, the clock
reference of the port budgets with the pin-to-register insertion per corner, power, resets and scan. Take every
view of one release together, since the timing models, SPEF, netlists and chain list follow the database.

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
| `constraints/` | `func.sdc` and `shift.sdc` of releases 1.0 to 2.2 |
| `flow/` | Yosys and OpenROAD stages, Python on OpenDB for floorplan, scan and checks, and the digest check |
| `flow/compact/` | release 2.0: its settings, its floorplan check and the placement of the port-1 read registers |
| `flow/spare/` | release 2.1: its settings, the spare field, its check after legalization and the field report |
| `signoff/` | sign-off configurations of the six releases, their shared settings and locked limits, and the list of open items (`pending`) while any is open |
| `eco/` | release 1.1: RTL, model and testbench patches, ECO stage scripts and the generated frozen table |
| `eco/metal/` | release 2.2: RTL, model and testbench patches on top of release 1.1's, and the make rules of its patched copy and its build; the metal-only ECO's settings, scripts and make rules (`metal_eco.mk`), which the build no longer uses |
| `eco/fixes/` | releases 2.2 and 3.0: the fixes of the event crossing and the tone references, as RTL, model and testbench patches on top of release 2.2's |
| `flow/respin/` | release 2.2: its settings, release 2.1's with its own build folder and RTL |
| `eco/fast/`, `flow/fast/`, `constraints/fast/` | release 3.0: design, RTL, model and testbench patches on top of release 2.2's, make targets, settings, path classes, the slew repeater stage, and its constraints |
| `doc/` | specification, interface, review table, integration notes and skew schedule |
| `runs/` | table of runs, run records, layout pictures, release digests (`digests.tsv`, generated by `flow/digests.py`) |

## Tools

The flow needs the tools installed on this machine: Yosys with read_slang, SymbiYosys, z3, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

| command | what it does | time on 8 threads |
|---|---|---|
| `make test` | release 1.0's model tests and filter check, `make eco-make-check`, `--only design,bench,coverage,mutants` with the model tests for release 2.2's patched copy, `--only lock,design,bench,coverage,mutants` with the model tests for release 3.0's, then for releases 2.2 and 3.0 side by side the flow through global placement and scan stitching with its checks and release 2.0's floorplan check, and `signoff run --early` on that database; this is what CI runs. `make function-test` and `make eco-test` run the bench of releases 1.0 and 1.1 | about 18 min |
| `make place` | synthesis, floorplan, global placement, scan stitching, placement | about 10 min |
| `make handoff` | clock tree, routing, post-route ECO, fill, GDS, checked LEF, early and late Liberty of both modes at ss, tt and ff, netlists with and without supplies, SPEF, stand-alone SDC of both modes; the integration notes list each view | about 35 min more |
| `make monitor-eco` | release 1.1: the patched copy, its synthesis and the ECO stages on release 1.0's final database, then its hand-off views and the pictures of its added and removed cells | about 45 min after `make handoff` |
| `make eco-make-check` | the Makefile parsed in release 1.1's patched tree as `make monitor-eco` runs it, with its hand-off commands listed and none run; part of `make test` | under 1 s |
| `make eco-signoff` | `signoff run signoff/sdadc_dbe-1v1.toml` and every own script of release 1.0 again on release 1.1's build | about 25 min |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/sdadc_dbe.toml` and the project's own scan-shift, reset, clock, hold-buffer, path, trunk-current, floorplan, abstract and timing-model scripts, then `make eco-signoff`; fails on any miss. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for both releases | about 2 h 20 min alone, 3 h 29 min in run r38 beside two other sign-offs |
| `make compact` | release 2.0: the patched copy, then synthesis through the hand-off views under `flow/compact/settings.tcl` in `build/sdadc_dbe_compact`; `make compact-STAGE` runs one stage or view, for example `make compact-place` | about 50 min |
| `make compact-signoff` | `make compact` from a clean checkout, then `signoff run signoff/sdadc_dbe_compact.toml` and every own script of release 1.0 on release 2.0's build, with release 2.0's floorplan check; fails on any miss | about 1 h 10 min |
| `make spare` | release 2.1: the patched copy of release 1.1, then synthesis through the hand-off views under `flow/spare/settings.tcl` in `build/sdadc_dbe_2v1`, with the spare field laid after global placement; `make spare-STAGE` runs one stage or view | about 45 min |
| `make spare-signoff` | `make spare`, then `signoff run signoff/sdadc_dbe_compact-2v1.toml`, every own script of release 2.0 and the field report on release 2.1's build; fails on any miss | about 1 h 05 min |
| `make release-2v2` | release 2.2: the patched copy (`make metal-source`), then synthesis through the hand-off views under `flow/respin/settings.tcl` in `build/sdadc_dbe_2v2`, with release 2.1's floorplan and spare field; `make release-2v2-STAGE` runs one stage or view | about 55 min |
| `make release-2v2-signoff` | `make release-2v2`, then `signoff run signoff/sdadc_dbe_compact-2v2.toml`, every own script of release 2.0 and the field report on release 2.2's build; fails on any miss | about 1 h 20 min |
| `make fast` | release 3.0: the patched copy of release 2.2 with release 3.0's patches (`make fast-source`), then synthesis through the hand-off views at 11.111 ns under `flow/fast/settings.tcl` and `constraints/fast/` in `build/sdadc_dbe_3v0`, with release 2.1's floorplan and spare field and the slew repeater stage after the post-route ECO; `make fast-STAGE` runs one stage or view | about 55 min |
| `make fast-signoff` | `make fast`, then `signoff run signoff/sdadc_dbe_fast.toml`, every own script of release 2.1 and the field report on release 3.0's build; fails on any miss | about 1 h 20 min |
| `make fast-trial` | release 3.0 through placement, then its endpoints at ss sorted by path class (`flow/fast/path_classes.tcl`) | about 12 min |
| `make fast-test` | release 3.0's model tests and `signoff run --only lock,design,bench,coverage,mutants` on its patched copy; part of `make test` | about 3 min |
| `make fast-formal` | proof that release 3.0's FIR stage equals release 2.2's one cycle later, the copy with a late start seen to fail, and every product of both releases' MACs compared | about 4 min |
| `make digest-check` | each release's databases and netlists against `runs/digests.tsv`; `make digest-record RUN=rNN RELEASES="2.0"` renews rows, and `make digest-fault` shows the check failing on a moved cell | under 1 min |
| `make formal` | proof that the FIR word-index mutant changes no FIR output, and the unchanged copy seen to fail | about 1 min |

Results land in `build/`, which you can make a link to a cache folder; every stage reruns only when the
content of its inputs changes.
