==================================
r08: balance chasing its window end
==================================

``make route`` at 6 threads in a scratch clone with the first twin rule (nodes over 0.3 pF split their loads) and
the balance of r07, starting from the placed database of r06. It was stopped during the repair at global routing,
because the balance log showed the failure that r07 had hinted at::

   clock_tree: clk_core nominal 2.762 ns, spread 2.500 to 3.510 ns, window 2.749 to 3.099 ns
   route: clock balance round 1 added 91 cells
   clock_tree: clk_core nominal 2.853 ns, spread 2.667 to 3.177 ns, window 2.827 to 3.177 ns
   route: clock balance round 2 added 83 cells
   clock_tree: clk_core nominal 2.900 ns, spread 2.767 to 3.442 ns, window 3.092 to 3.442 ns
   route: clock balance round 3 added 215 cells

A pad that overshot the window end in one round set a later end for the next, and the next round then padded
nearly every leaf. The window end was held from the first round in r09 and the pad rule of r07 was added.
