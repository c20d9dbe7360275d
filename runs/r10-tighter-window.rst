=======================
r10: window of 0.30 ns
=======================

``make eco`` at 6 threads in a scratch clone with the tree of r09 and a balance window of 0.30 ns recomputed in
every round, starting from the placed database of r06. It was stopped in the ECO once the routed clock report was
in.

===================================  ==============  ==============  ==============
clk_core at ss                       after the tree  global route    detailed route
===================================  ==============  ==============  ==============
skew outside the schedule (ns)       0.703           0.414           0.749
insertion (ns)                       3.250           3.227           3.222
===================================  ==============  ==============  ==============

A tighter window on the estimate made the routed skew worse, because it padded the subtrees that the extraction
makes faster and left the detour of ``clk2_clk_core_152`` (r09) in place. The window stays at 0.30 ns, since
the macro rule removes the detour, but a tighter window alone was no fix.
