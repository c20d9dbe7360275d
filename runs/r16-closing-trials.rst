====================================================
r16: closing rounds of the release 1.1 ECO, trials
====================================================

Trials on run r15's build of release 1.1, at 8 threads, while the closing stage was written. The run decided the
two closing rounds and found the fault of the model check on release 1.1's build. Its figures are not the
release's: run r17 built and signed off both releases from a clean clone.

Closing rounds
==============

Run r15 left setup at ss at -0.630 ns and 75 pins over the slew limit, because the repair stage sizes and
buffers on parasitics extracted before its own routing. ``eco/close.tcl`` is a round on the routed database:
it reads the parasitics extracted from that database, repairs slew and capacitance net by net, repairs setup and
hold on the changed nets, legalizes with the start cells locked and routes what changed.

A first version of the round, on r15's repair database, timed the patch at -0.630 ns like sign-off, and then:

- gave 21 nets a stronger new driver or a ``buf_6`` beside a start driver, whose far loads it takes over;
- repaired setup by resizing 9 cells (estimate +0.155 ns), 6 of them start cells, and put all 6 back to their
  size, since each new size overlapped a neighbour;
- added 15 cells, resized 5, and routed 127 nets again.

Its database timed at +0.100 ns at ss (the worst path is release 1.0's FIR path from
``coefficients[3][14]`` to ``product_high[17]``, which r15's sign-off also reported at +0.094 ns) and 23 pins
over the slew limit. One of them was on a driver that the round had "raised" from ``o21ai_0`` to ``o21ai_0``,
since any size of at least twice 0 passed as stronger. A second round left one net (4 pins) over, loaded by a driver that the
round itself had made stronger. Each round now picks the next size above, repeats its electrical pass up to three
times, and the stage runs two rounds. A resized start cell now takes the largest size between its new and its
release 1.0 one that fits in place, and keeps its size where it has no changed net, since the repair is limited
to the changed nets.

With those changes ``make monitor-eco`` rebuilt the ECO from the repair stage on, which gave the same repair
database as r15::

   eco_close: electrical pass 1 changed 21 nets
   eco_close: electrical pass 2 changed 2 nets
   eco_close: 15 added, 8 resized, 0 moved, 58 nets to route again
   timing: round 2, func mode, before the changes
   timing: ss setup worst slack 0.100 ns, total negative slack 0.00 ns
   eco_close: 1 added, 0 resized, 0 moved, 2 nets to route again

Of the 6 start cells that the first round's setup repair resized, only ``_71661_`` kept a new size, ``nor2_2``
in place of the repair's ``nor2_4``. Sign-off of that build, from the project checkout::

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   FAIL  record       16 of 17 items passed
        fail setup_slack_ns: 0.10002, recorded as -0.62957 (within 0.254)
   SIGNOFF FAIL sdadc_dbe-1v1 (not signed off): 30 passed; failed: slack, electrical, record

Slack and electrical failed only on their pending rows, under which nothing failed any more, and the record
on r15's figure. The frozen figures were 475 cells added, 264 removed, 1 resized, 0 moved and 1,151 nets
rerouted. Every own script passed on that build, the model check included.

Model check
===========

r15 reported three model-check misses on release 1.1's build. Timing every APB input of that build one at a time
gave a worst flat setup slack of 10.185 ns at ss, against 10.264 ns in the check's flat session and 10.190 ns in
the model. The flat session had read the wrong database: ``flow/model_check.py`` runs ``flow/model_check.tcl``
from its resolved path, which in the patched tree is the project checkout, so the flat side timed release 1.0's
database on release 1.1's SPEF. The check now takes the database as an argument. On a trial database of two rounds
(before the electrical passes), with the hand-off views built from it, every comparison passed within 30 ps, and
so it did on the rebuilt ECO above.

``flow/abstract.py``, ``flow/check_abstract.py`` and ``flow/check_floorplan.py`` also read ``settings.tcl`` from the
checkout, but only for the kit's and SRAM views and release 1.0's floorplan outline, which release 1.1 keeps.
Their databases come from make. The other own scripts run in the patched tree by a relative path.

Not checked in this run
=======================

- The faults of release 1.0's configuration, and the release runs of either configuration, ran only in run r17.
