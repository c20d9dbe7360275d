=============================================================
r17: clean rebuild of release 1.0, and release 1.1 signed off
=============================================================

A clean clone with an empty build folder at 8 threads. ``make handoff`` ran at commit f98a67c, then the clone was
brought to commit 0e3b8b3 with ``git pull`` and ``make signoff SIGNOFF_FLAGS=--record`` ran in it. That commit
changes no stage of release 1.0 up to its final database, so ``make signoff`` found release 1.0 up to date by
content, signed it off with its own scripts, and then built and signed off release 1.1 from its final database.
Before the ECO part began, a second pull brought commit ad90d2f, which only removes release 1.1's pending rows
and adds a line to the design review. The run took 47 minutes to release 1.0's views and 92 more for the rest.

Release 1.0
===========

The final database is equal to runs r12 and r15: ``final.def`` and ``synth.v`` match byte for byte, and so does
the SPEF of every corner but for its date line. Sign-off gave the same figures, and ``runs/signoff.csv`` came out
unchanged for ``sdadc_dbe``::

   SIGNOFF PASS sdadc_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Every own script passed. The model check, which now takes its database from make, passed within 23 ps.

Release 1.1
===========

The ECO stages and release 1.1's views took about 46 minutes: synthesis, the netlist patch (419 added, 264
removed), the scan join (371 x5, 370 x3), placement and routing, the repair stage, and two closing rounds::

   eco: closing round 1, func mode, from eco_repair.odb
   timing: ss setup worst slack -0.630 ns, total negative slack -0.63 ns
   eco_close: electrical pass 1 changed 21 nets
   eco_close: electrical pass 2 changed 2 nets
   eco_close: _71661_ resized from sky130_fd_sc_hd__nor2_1 to sky130_fd_sc_hd__nor2_2 in place
   eco_close: 15 added, 8 resized, 0 moved, 58 nets to route again
   eco: closing round 2, func mode, from eco_close1.odb
   timing: ss setup worst slack 0.100 ns, total negative slack 0.00 ns
   eco_close: 1 added, 0 resized, 0 moved, 2 nets to route again

The first round's setup repair resized 9 cells, 6 of them start cells. ``_71661_`` kept a new size in place, 4
went back to their size because the new one does not fit in place, and 1 because it has no changed net. The
round's 8 resized cells are ``_71661_`` and 7 new cells. Every database of the ECO, from the patch to ``eco.odb``, and the final DEF equal run r16's,
which ran the same stages on run r15's build.

Sign-off of release 1.1::

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS sdadc_dbe-1v1: 31 passed; not applicable: lock, levels, record

``runs/signoff.csv`` was recorded anew for ``sdadc_dbe-1v1``. Every own script passed on its build:

==================================  ================  ================
Figure                              release 1.0       release 1.1
==================================  ================  ================
Setup at ss                         +0.379 ns         +0.100 ns
Hold at ff (shift / func)           +0.049 / +0.061   +0.048 / +0.061
clk_core skew at ss / ff            0.449 / 0.191     0.426 / 0.191
clk_core insertion at ss            3.029 ns          3.048 ns
Read registers, margin at ss / ff   0.057 / 0.073     0.055 / 0.072
Placed cells                        46,160            46,416
Standard-cell area                  293,688 um²       295,714 um²
Hold buffers                        0.65%             0.64%
Power at tt                         102.9 mW          103.0 mW
Static IR drop                      0.06%             0.06%
Model check, largest difference     22.5 ps           14.1 ps
Cells added / removed / moved       none              475 / 264 / 0
Nets rerouted                       none              1,151
==================================  ================  ================

The worst setup path of release 1.1 is a FIR path of release 1.0, from ``coefficients[3][14]`` to
``product_high[17]`` in the fourth MAC, at +0.100 ns against +0.393 ns in release 1.0. The scan join moved
``select_delayed2[0][3]`` from the end of chain 5 to the end of chain 6, behind ``coefficients[3][14]``, whose
output then carries 29.9 fF in place of 11.5 fF: the flop's delay rises from 0.785 to 0.982 ns and its buffer's
from 0.475 to 0.572 ns. The patch's own path to ``hit_q`` is no longer among the worst.

Release runs
============

``signoff run --release`` of each configuration on this build, from the project checkout at commit 1fb2004, which
holds the recorded figures::

   SIGNOFF PASS sdadc_dbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe-1v1: 33 passed; not applicable: levels

Each passed the lock, its faults (11 of 11 and 1 of 1) and the record.

Not checked
===========

- The rebuild on another machine.
