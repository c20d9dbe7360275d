=====================================
r11: trial of the netlist after the RTL change
=====================================

``make place`` and ``make eco`` at 8 threads in a clean clone of commit 6528951, the first after the core's
unused wait for a low request was removed from ``cdc_bridge``. The run decided two fixes in the front end and
was the first to meet the skew limit before the ECO. It was stopped in the ECO once run r12, a clean rebuild of
the commit that followed, had reproduced it stage for stage.

Scan stitching failed twice
===========================

The new netlist placed differently, and the timing-driven repair in global placement put a buffer between the
two stages of three event synchronizers::

   scan_stitch: ERROR synchronizer u_cdc_bridge.g_event_sync\[0\].u_sync_event.stage1$_DFF_P_ has 0 second stages

A buffer there also eats the settling time of the first stage. ``flow/global_place.tcl`` now holds the nine nets
between synchronizer stages dont_touch. The stitch then stopped on them::

   [ERROR ODB-0372] Attempt to disconnect iterm u_cdc_bridge.u_sync_req.stage1$_DFF_P_/SCD of dont_touch net u_cdc_bridge.u_sync_req.stage1

``flow/scan_stitch.py`` now releases the held nets while it stitches and holds them again before it writes the
database. With both fixes the eight chains came out at 370 and 371 flops with one lockup latch.

Clock tree with the macro rule
==============================

The run used the tree of commit 3e8c59f: nodes and leaves clear of the macros on the side of their sinks, twins
for nets over 0.3 pF and the balance at global routing. Setup on the global route estimate started at -2.077 ns
on the FIR multiply-accumulators of ``g_mac[3]``, against -0.636 ns in r06, and the repair at global routing
brought it to +0.020 ns. Before the ECO the routed tree met the limit:

===================================  ==============  ==============  ==============
clk_core at ss                       after the tree  global route    detailed route
===================================  ==============  ==============  ==============
skew outside the schedule (ns)       0.715           0.413           0.461
insertion (ns)                       3.251           3.267           3.029
===================================  ==============  ==============  ==============

The latest routed pins were no longer behind a detour, and every subtree came out faster than its global route
estimate by a similar amount.
