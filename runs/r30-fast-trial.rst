==========================================================
r30: trial of release 2.2's RTL at 11.111 ns, before change
==========================================================

Release 2.2's patched copy, unchanged, was synthesized with release 3.0's settings and placed at 11.111 ns with
release 2.1's floorplan, pins, grid and spare field. The run used
``make fast-trial FAST_PATCHES='$(METAL_PATCHES)' THREADS=8`` and then ``make fast-grt`` with the same patches, from
the working tree that the next commit records. The only synthesis setting that differs from release 2.1 is
``abc_delay_target_ps``, 9,400 ps in ``flow/fast/settings.tcl``, the logic time of an 11.111 ns cycle after
uncertainty, setup and clock-to-output. A target left at 11,000 ps would have let synthesis keep cones of 9.4 to
11 ns slow, and they would have been counted here as RTL misses.

The classes were read by ``flow/fast/path_classes.tcl`` on the saved databases, at ss with placement parasitics for
the placed database and global-routing parasitics for the globally routed one.

Synthesis and placement
=======================

=========================================  =====================  =====================
Figure                                     release 2.1 (r26)      this trial
=========================================  =====================  =====================
synthesis delay target                     11,000 ps              9,400 ps
cells at synthesis                         40,546                 40,594
spare clusters                             44                     41
standard cells in the core outside macros  not reported           27.0% (272,215 um²)
setup at ss after placement                +1.704 ns at 12.698    +0.710 ns at 11.111
setup at ss after the tree and repair      not recorded           +0.361 ns
setup at ss after repair at global route   not recorded           -0.060 ns, TNS -0.18 ns
clk_core insertion, skew at ss (global)    not recorded           2.992, 0.459 ns
=========================================  =====================  =====================

The standard-cell share counts cell area without taps and fill against the core area less the six macros. The
placement report's "72% utilization" counts the macros as cells.

The spare field came out with 41 clusters rather than 44, because the reach clusters follow the placed logic.

Endpoints by class
==================

No endpoint fails at placement. The worst endpoints of each class at ss, with the count under +0.9 ns and under
+2.5 ns:

===============  ==========  ===========  ===========  ==================================================
Class            Worst (ns)  Under 0.9    Under 2.5    Worst path
===============  ==========  ===========  ===========  ==================================================
MAC multiply     +0.710      1            156          ``select_delayed2[0][3]`` to ``g_mac[1].pair[12]``
frame decode     +0.896      1            59           frame counter to ``g_mac[1].accumulator[32]``
LMS recurrence   +2.296      0            17           ``ref_fb1`` to ``coef_fb3[2]``
MAC accumulate   over 2.5    0            0
CIC, half-bands  over 2.5    0            0
macro            over 2.5    0            0
ports            over 2.5    0            0
crossings        over 2.5    0            0
===============  ==========  ===========  ===========  ==================================================

The frame counter's flops carry the names of the decodes that they drive, so the frame-decode start reads
``u_decim_ctrl.hb1_keep``. The MAC multiply class splits into three groups:

::

   0.710   28  u_fir_decim.select_delayed2[][] -> u_fir_decim.g_mac[].u_mac.pair[]
   0.948   71  u_fir_decim.coefficients[][] -> u_fir_decim.g_mac[].u_mac.product_low[]
   1.111   57  u_fir_decim.coefficients[][] -> u_fir_decim.g_mac[].u_mac.product_high[]

The pair path spends 2.3 ns in the select flop's fanout, because each ``select_delayed2`` bit drives the 32-bit
operand mux of a port that feeds two MACs and placement buffers it twice, and 6.6 ns in the 17-bit pre-add.

After global routing and its repair, the same classes hold every endpoint under +0.9 ns:

::

   path_classes: frame_decode        0 failing    31 under 0.9 ns  worst    0.048  u_decim_ctrl.hb1_keep -> u_fir_decim.g_mac[0].u_mac.accumulator[32]
   path_classes: mac_multiply        1 failing   114 under 0.9 ns  worst    -0.02  u_fir_decim.coefficients[0][12] -> u_fir_decim.g_mac[0].u_mac.product_high[23]
   timing: ss setup worst slack -0.020 ns, total negative slack -0.02 ns

The multiply from the coefficient register into ``product_high`` takes 9.3 ns of logic there. Placement to global
routing lost 0.77 ns, close to the 0.84 ns that release 2.0 lost between placement and sign-off.

Conclusion
==========

The trial misses the placed target of +0.9 ns by 0.19 ns, and the MAC multiply and frame decode classes are the
ones that miss. The LMS recurrence keeps 2.3 ns at placement and is left as it is. No accumulate, CIC, half-band,
macro, port or crossing path is within 2.5 ns. Release 3.0's RTL therefore registers the start decode beside each
MAC, gives each MAC its own operand selects, and splits the coefficient three ways behind a register stage that
adds the partial products, so that the accumulator adds one product to itself.

The trial's databases are not kept in the repository. Its detailed routing was not run.
