==============================
r09: twin nodes and pad limit
==============================

``make eco`` at 8 threads in a scratch clone with twin nodes for nets over 0.3 pF, the pad limit and a window end
held from the first balance round, starting from the placed database of r06. The run decided that the balance on
the global route cannot close the routed skew while one subtree detours round a macro.

The tree got six clk_core twins and two pclk twins::

   clock_tree: clk1_clk_core_80 carries 0.424 pF, half of its 4 loads moved to a twin
   clock_tree: clk2_clk_core_81 carries 0.471 pF, half of its 28 loads moved to a twin
   clock_tree: clk2_clk_core_152 carries 0.386 pF, half of its 23 loads moved to a twin
   clock_tree: clk1_pclk_182 carries 1.089 pF, half of its 22 loads moved to a twin

===================================  ==============  ==============  ==============
clk_core at ss                       after the tree  global route    detailed route
===================================  ==============  ==============  ==============
skew outside the schedule (ns)       0.703           0.446           0.706
insertion (ns)                       3.250           3.177           3.180
===================================  ==============  ==============  ==============

The twins took 0.2 ns off the insertion. On the global route the balance reached 0.446 ns. After detailed routing,
every subtree came out 0.14 to 0.38 ns faster than the global route estimate, except the one below
``clk2_clk_core_152``, which came out 0.08 ns slower. Its leaves were the latest pins (3.06 to 3.18 ns), against
2.47 ns for the earliest. The node sat at (2213, 995) um on the north edge of the ``u_delay_b`` macro, the
centroid of its flops having fallen on the macro, while most of those flops lie south and east of it. The global
route ran its wires across the macro, and the detailed route took them round it.

Setup at global routing after repair was -0.127 ns and the ECO padded 183 leaves to follow the late subtree, so
the run was not taken further. The next runs place tree nodes on the side of a macro nearest their sinks.
