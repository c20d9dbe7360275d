==========================================
r13: repeatability of the post-route ECO
==========================================

A ``make signoff`` of commit 9cfdb90 on another machine of the same kind, at the default 8 threads, passed sign-off
but did not give run r12's figures. Its clock reports after the tree, the global route and detailed routing
matched r12 to the last printed digit (1 ps). The post-route ECO then padded 2 early leaves instead of 4, and the
results moved as the table shows.

=========================  ================  ================
Figure                     r12               other machine
=========================  ================  ================
Setup at ss                +0.379 ns         +0.357 ns
clk_core skew at ss / ff   0.449 / 0.191 ns  0.450 / 0.193 ns
Hold                       +0.0492 ns        +0.0484 ns
Placed cells               46,160            46,162
=========================  ================  ================

Run r13 repeated the ECO on this machine from r12's own route.odb, to find the step whose result depends on more
than its inputs and the thread count.

What was run
============

Two clean clones of 9cfdb90 each got a copy of r12's build up to route.odb, with the ECO's databases, SPEF and
stamps removed. The kept stamps were checked with ``sha1sum -c``. Each clone then ran ``make eco THREADS=8``
(5 min 43 s), one after the other, and ``make final THREADS=8``. The SPEF files (without their date line), the
ECO logs (without times) and ``write_def`` of each database were compared. A DEF with one coordinate changed was
seen to compare as different.

==================  ==================================  ==============  ==============
Output              r12                                 clone a         clone b
==================  ==================================  ==============  ==============
route SPEF          reference                           equal           equal
eco_shift.log       -2 pclk delay buffers, 2 hold       equal           equal
eco_shift.odb       reference                           byte-identical  byte-identical
eco_func.log        4 early leaves padded, 5 cells      equal           equal
eco.odb             reference                           byte-identical  byte-identical
final.def           reference                           byte-identical  byte-identical
==================  ==================================  ==============  ==============

The ECO was then run again from the same inputs with extraction at 1, 8 and 15 threads, on two CPUs and on one,
without address randomization, with another allocator, with a long environment, and with the CPU's AVX and FMA
features turned off in the C library. Every output was equal to clone a. Detailed routing from r12's grt.odb
gave a route.odb byte-identical to r12's. A trace of the shift stage shows that it reads only its stamped inputs,
the kit's files and the installed constraint helper.

Cause
=====

On this machine every step of the ECO depends only on its inputs. The step that turns a tiny difference into a
different layout is the leaf padding of ``clock_tree::balance`` in the functional stage. Printed at full
precision, its inputs on r12's database are::

   latest {u_fir_decim.staging_a[14]$_SDFF_PP0_/CLK} 3.029272
   window start 2.579272
   clkleaf_clk_core_42 earliest 2.579011
   clkleaf_clk_core_34 earliest 2.578823
   clkleaf_clk_core_28 earliest 2.580337

Two leaves lie 0.26 ps and 0.45 ps before the window start, so a shift of that size in the routed database or its
extraction turns 4 pads into 2. The clock reports print 1 ps, so "equal to the last digit" cannot rule out such a
shift on the other machine. Its databases were not available, so the difference was not located.

Outcome
=======

No flow script was changed. A dead band or a rounded window only moves the edge of the same decision, and any
change to the balance would rebuild release 1.0 differently from r12. The README states by how much a rebuild on
another machine can vary (the table above). Run r15 rebuilt release 1.0 from a clean clone on this machine and
compared its final database with r12's.

Not checked
===========

- The other machine's route.odb, its SPEF and its eco_shift.odb, against r12's by DEF and SPEF.
- The functional stage under a trace of the files it opens.
