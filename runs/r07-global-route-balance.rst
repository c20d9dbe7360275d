=====================================
r07: clock balance at global routing
=====================================

``make route`` and ``make eco`` at 8 threads in a scratch clone of commit 7956514 with the first balance step in
``flow/route.tcl`` and ``flow/clock_tree.tcl``, starting from the placed database of r06. The tree itself was the
one of r06. The run decided that balancing on the global route helps, and that a pad must never overshoot the
window.

Diagnosis before the run
========================

The per-pin clock arrivals of r06 were read three ways: on placement estimates after the tree, on the global route
estimate, and on the extracted parasitics of the detailed route. Against extraction, the placement estimate was off
by -0.37 to +0.18 ns and the global route estimate by -0.37 to +0.05 ns, grouped by subtree. The capture SRAM
ports, fed over a millimetre of sparse area, came out 0.36 ns faster than the global route estimate. The subtree of
``clk2_clk_core_152`` above the delay-line pair came out only 0.08 ns faster. The extracted capacitance of the long
clock nets was 0.50 to 1.25 times the estimate, low in sparse areas and high in the dense logic east of the root.

First attempt
=============

The step added cells with the global router in incremental mode, and the resizer then refused the database::

   clock_tree: clk_core nominal 3.085 ns, spread 2.824 to 3.447 ns, window 3.097 to 3.447 ns
   clock_tree: 1 late gates, 108 early leaves and SRAM ports
   [ERROR EST-0104] inconsistent parasitics state

The same error came with a full global route after the edits. The balance now runs in a session of its own
(``ROUTE_STAGE=balance``) and writes ``balance.odb``, which the repair session reads.

Result
======

===================================  ==============  ==============  ==============
clk_core at ss                       after the tree  global route    detailed route
===================================  ==============  ==============  ==============
skew outside the schedule (ns)       0.622           0.519           0.639
insertion (ns)                       3.460           3.570           3.426
===================================  ==============  ==============  ==============

Before the ECO the routed skew was 0.639 ns, against 0.912 ns in r06. The latest pins were those of the
``u_delay_b`` port 0 inverter (3.402 to 3.425 ns), which a pad in the third round had pushed past the window end
of 3.419 ns. The balance set a new window end in each round, so one overshoot moved the whole window. The ECO then
padded 121 leaves to follow it. After the run, a pad is placed only where the cell's latest sink plus 0.35 ns stays
inside the window.
