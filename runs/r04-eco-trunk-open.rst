=============================================
r04: post-route ECO with the trunk rule lifted
=============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit bee5f97, with 8 threads. This is the first
run with the post-route ECO stage (``flow/eco.tcl``), in which the trunks keep their non-default rule through
routing and lose it for the ECO's incremental detailed route. Every stage up to routing gave the same figures as
r03, which ran with 12 threads. The command gave SIGNOFF FAIL with 22 checks passed. The project's scan-shift,
reset, clock, hold-buffer and floorplan scripts all passed.

Figures
=======

================================================  ======================
figure                                            value
================================================  ======================
worst setup slack, func, ss                       +0.518 ns
worst hold slack, all modes and corners           +0.036 ns (func, ff)
shift-mode hold                                   met at ss, tt and ff
slew and capacitance                              no miss
clk_core insertion, ss / ff                       3.164 / 1.194 ns
clk_core skew outside the schedule, ss / ff       0.559 / 0.198 ns
read-register margin, worst, ss / ff              0.060 / 0.081 ns
hold buffers                                      251, 0.86% of cell area
power, workload run, tt                           101.6 mW
================================================  ======================

From ``build/signoff/sdadc_dbe/report.json`` and the flow's logs::

   eco: pclk tree 0.694 ns after clk_core in shift mode at ss, 17 buffers of 0.224 ns in the chain
   eco: u_fir_decim.u_staging_gate.u_gate takes 0.944 ns and drives 4 leaves up to 3.215 ns, now through a clkbuf_16
   eco: clkinv_sram_capture_buf_g_macro_0_u_sram_port0_272 from 2.480 ns, delayed by 1 clkbuf_2
   fail opens: clk2_clk_core_110_clock is in 2 pieces, the smallest with clkleaf_clk_core_132/A, ANTENNA_1071/DIODE
   fail rule/m4.4a: 2 of 'm4.4a : min. m4 area : 0.240um²' at (1838.62, 998.58), (1838.62, 1010.14)
   clock_report: clk_core 2691 sinks, insertion 3.164 ns, nominal 2.805 ns, skew 0.559 ns outside the schedule

Diagnosis
=========

The ECO closed what r03 left open in timing: shift-mode hold, the slew and capacitance limits and the clk_core
skew at ss. It broke one clock trunk. With the non-default rule on, an incremental detailed route on the routed
block rerouted all 17 trunks on narrow wires, and a trial of that doubled the skew at ss to 1.47 ns. With the
rule lifted, the router read the wide trunk wires as default wires, found two met4 area misses on
``clk2_clk_core_110_clock`` beside a rerouted net, and left the trunk open there. Two trials held the trunks
fixed during the route instead. Special wiring on the trunk nets themselves stopped the router (DRT-0053), and a
copy of their shapes on a special net without pins left met1 spacing misses that the router did not clear in 48
iterations.

The trunks lose their non-default rule after this run. Routing then treats them like every other net, and the
ECO needs no special handling of them.
