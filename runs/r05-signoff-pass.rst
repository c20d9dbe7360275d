=============================
r05: sign-off pass after ECO
=============================

``make signoff SIGNOFF_FLAGS=--record`` at commit 0210697, with 8 threads, in a clean checkout. The stages up to
the clock tree came from the clean build of r04, whose inputs this commit leaves unchanged, and make found them
current. Global routing, detailed routing and the ECO were built with the files of this commit, and make found
them current as well, so it ran the final database, the GDS, the hand-off views, the sign-off command and the
project's scripts. The command gave **SIGNOFF PASS** with 28 checks passed and wrote ``runs/signoff.csv``. Every
script passed. A second ``make signoff`` on the same build, from the project's own checkout with that file in
place, gave SIGNOFF PASS with 30 checks passed, the lock check and the record among them, and every script passed
again.

Figures
=======

================================================  ======================
figure                                            value
================================================  ======================
cells at synthesis (logic cells)                  40,366 (39,276)
placed cells, standard-cell area                  46,131, 292,693 um²
worst setup slack, func, ss / tt / ff             +0.436 / +3.597 / +4.349 ns
worst hold slack, func, ss / tt / ff              +0.415 / +0.141 / +0.049 ns
worst hold slack, shift, ss / tt / ff             +0.415 / +0.141 / +0.049 ns
slew, capacitance, fanout                         no miss
clk_core insertion, ss / ff                       3.322 / 1.277 ns
clk_core skew outside the schedule, ss / ff       0.570 / 0.249 ns
pclk skew, ss / ff                                0.183 / 0.071 ns
read-register margin, worst, ss / ff              0.055 / 0.079 ns
hold buffers                                      257, 0.87% of cell area
power, workload run, tt                           101.8 mW (65.6 mW SRAMs)
static IR drop                                    0.06% (1.1 mV)
wire length, vias                                 1.640 m, 287,417
DRC, router markers, antennas                     0, 0, 0
LVS, equivalence, rtl, gate simulation            pass
coverage, lines / branches                        98.8% / 97.3%
mutants caught, all / control                     28 of 30 / 19 of 20
================================================  ======================

From the ECO's log and ``build/signoff/sdadc_dbe/report.json``::

   eco: pclk tree 0.750 ns after clk_core in shift mode at ss, 17 buffers of 0.225 ns in the chain
   eco: pclk delay chain changed by -3 buffers
   eco: clk_core nominal 2.843 ns, earliest 2.503 ns, latest 3.415 ns at ss
   eco: clk_core window 2.777 to 3.327 ns at ss, 1 late gates, 60 early leaves and SRAM ports
   eco: u_fir_decim.u_staging_gate.u_gate takes 1.050 ns and drives 4 leaves up to 3.415 ns, now through a clkbuf_16
   eco: _33707_ driver _70929_ from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
   SIGNOFF PASS sdadc_dbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sdadc_dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_report: clk_core 2691 sinks, insertion 3.322 ns, nominal 2.894 ns, skew 0.570 ns outside the schedule

Diagnosis
=========

With the trunks at default width the routed tree came out 0.2 ns later at its east end than in r03, and the
routed skew at ss before the ECO was 0.912 ns (2.503 to 3.415 ns). The ECO brought it to 0.570 ns. One clock gate
drove its four leaves over a long wire and took 1.05 ns. A buffer beside it took that load. The 60 leaves and SRAM
ports that arrived before the window each took one ``clkbuf_2``. A trial that cloned the late level-2 inverters
instead loaded their parent nets and made the skew worse (0.808 ns), and it was dropped.

Setup slack at ss was +0.443 ns before the ECO and +0.436 ns after it. The shift stage moved the pclk tree 0.67
ns earlier in shift mode and added 14 hold buffers, and the functional hold repair found nothing to mend. One net
was over its slew limit after routing, and it got a driver of twice the strength. In this routing no SRAM output
was over its capacitance limit. The read-register margin of every SRAM port stayed above 0.05 ns.
