==========================
r12: release 1.0 sign-off
==========================

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a clean clone of commit 3e8c59f, with an empty build
folder, from synthesis to the hand-off views, then the sign-off command and the project's own scripts. Every
stage and every own script passed. The sign-off command gave SIGNOFF FAIL on one check, faults, because the build
step of two hold-buffer faults edited the dont_touch nets between synchronizer stages (ODB-0372), which is no
catch. The fault script now leaves those nets alone, and ``signoff run --only faults`` on the same build passed
all nine faults. ``signoff run signoff/sdadc_dbe.toml --release`` then ran on the same build from the project's
own checkout, with the lock and the record compared, and gave SIGNOFF PASS.

From the three sign-off runs on this build::

   SIGNOFF FAIL sdadc_dbe (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record
   PASS  faults       9 of 9 items passed, 174 s
   SIGNOFF PASS sdadc_dbe: 31 passed; not applicable: frozen, rebuilt, levels

The last line is ``signoff run signoff/sdadc_dbe.toml --release --out build/signoff/release`` at commit 5c155f6,
whose design and flow files equal those of 3e8c59f. Its lock, faults and record checks passed, the record
against the ``runs/signoff.csv`` that the first run wrote.

Every figure below is from this build. SRAM timing rests on the kit's typical-only views with a 10% derate, so
every figure that involves an SRAM is an estimate.

Clock tree, stage by stage
==========================

From the clock reports that the flow writes after each stage (``logs/*_clock_*.log``):

======================  ==================  ==================  ==================  ==================
clk_core                after the tree      global route        detailed route      final (after ECO)
======================  ==================  ==================  ==================  ==================
skew at ss (ns)         0.715               0.413               0.461               0.449
skew at ff (ns)         0.284               0.247               0.205               0.191
insertion at ss (ns)    3.251               3.267               3.029               3.029
insertion at ff (ns)    1.299               1.400               1.186               1.185
======================  ==================  ==================  ==================  ==================

The first column rests on placement estimates and the second on the global route estimate. The routed tree meets
the skew limit of 0.6 ns before the ECO. The ECO found four leaves before its window of 0.45 ns and padded them,
which leaves 0.151 ns of the limit at ss::

   clock_tree: clk_core nominal 2.759 ns, spread 2.568 to 3.029 ns, window 2.579 to 3.029 ns
   clock_tree: 0 late gates, 4 early leaves and SRAM ports

The balance at global routing added one ``clkbuf_16`` behind the staging clock gate and 295 ``clkbuf_2`` pads in
three rounds. Its window end rose in each round (3.086, 3.166 and 3.269 ns on the estimate) as earlier pads and
the rerouted clock nets moved the latest pins, so the rounds partly chased the window.

Worst paths
===========

From ``reports/paths_MODE_CORNER.txt`` (``flow/path_report.tcl`` on the final database and the hand-off SPEF):

=========================  ==============================================  ======================================
mode, check, corner        five worst slacks (ns)                          what limits them
=========================  ==============================================  ======================================
func, setup, ss            0.379, 0.393, 0.484, 0.516, 0.547               FIR multiply-accumulators of
                                                                           ``g_mac[3]`` (pair and coefficient
                                                                           into the product registers)
func, hold, ff             0.060, 0.068, 0.071, 0.075, 0.090               scan paths into and out of the
                                                                           delay-line read registers, and the
                                                                           ``u_delay_a`` address pins
shift, setup, ss           20.103 and up                                   APB address input into the transfer
                                                                           registers
shift, hold, ff            0.057, 0.060, 0.062, 0.065, ...                 scan inputs into capture read
                                                                           registers, scan hops, the acknowledge
                                                                           synchronizer
=========================  ==============================================  ======================================

::

   1. fir
      Startpoint: u_fir_decim.g_mac[3].u_mac.pair[12]$_SDFF_PP0_
      Endpoint: u_fir_decim.g_mac[3].u_mac.product_low[19]$_SDFF_PP0_
                  0.379   slack (MET)

The LMS recurrence is not among the five worst setup paths at ss.

SRAM paths
==========

Worst slack per macro, func mode, setup at ss and hold at ff, from the same reports. "Into" covers the address,
data and enable pins (the write masks are tied), "read" the half-cycle path from the macro into its read
registers, and "after" the stage behind the read registers.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
macro                           into, ss    into, ff    read, ss    read, ff    after, ss   after, ff
==============================  ==========  ==========  ==========  ==========  ==========  ==========
``u_capture_buf.g_macro[0]``    9.472       0.258       3.086       6.682       9.129       0.122
``u_capture_buf.g_macro[1]``    9.170       0.144       4.472       6.662       9.772       0.125
``u_capture_buf.g_macro[2]``    8.303       0.248       2.307       7.002       9.017       0.163
``u_capture_buf.g_macro[3]``    9.482       0.128       4.533       6.658       9.542       0.111
``u_fir_decim.u_delay_a``       9.997       0.068       3.289       6.633       3.017       0.182
``u_fir_decim.u_delay_b``       10.395      0.165       1.823       6.617       2.978       0.090
==============================  ==========  ==========  ==========  ==========  ==========  ==========

Every half-cycle read path has 1.8 ns of setup slack or more at ss, and every stage on either side of the macros
has positive slack at ss and ff, so no scheduled clock offset is needed.

Other figures
=============

================================================  ======================================
figure                                            value
================================================  ======================================
cells at synthesis (logic cells), registers       40,431 (39,335), 2,963
placed cells, standard-cell area                  46,160, 293,688 um²
setup slack, func, ss / tt / ff                   +0.379 / +3.618 / +4.380 ns
hold slack, func, ss / tt / ff                    +0.280 / +0.120 / +0.060 ns
hold slack, shift, ss / tt / ff                   +0.280 / +0.120 / +0.049 ns
pclk skew, ss / ff                                0.271 / 0.103 ns
read-register margin, worst, ss / ff              0.057 / 0.073 ns
hold buffers                                      190, 1,897 um², 0.65% of cell area
trunk current, worst segment                      88% of the RMS rule
power, workload run, tt                           102.9 mW (65.7 mW SRAMs)
static IR drop                                    0.06% (1.1 mV)
wire length, vias                                 1.668 m, 288,336
DRC, router markers, antennas                     0, 0, 0
coverage, lines / branches                        98.8% / 98.4%
mutants caught, all / control                     29 of 30 / 20 of 20
timing models against flat timing                 within 23 ps, every port group
================================================  ======================================

Own scripts
===========

All passed on this build: scan shift through all eight chains, four-state reset at three phases, the clock
report at ss and ff, the hold-buffer report, the path report in both modes, the trunk current check, the
floorplan check, the abstract check and the timing-model check.

Left unchecked
==============

- The sign-off record's ``excepted_endpoints`` rose from 550 (r06) to 708 with the same 18 exceptions. On the
  synthesized netlists of r06 and r12 the crossing and reset exceptions reach the same 223, 70 and 3 endpoints, so
  the rise comes from the layout, and its cause was not traced further.
- The scan capture phase of the ``registers`` run was not simulated on the netlists apart from sign-off's own
  gatesim check, which passed.
