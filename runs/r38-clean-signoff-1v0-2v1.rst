=================================================
r38: releases 1.0 to 2.1 from clean clones
=================================================

Run r38 ran the one-command sign-off targets of releases 1.0, 1.1, 2.0 and 2.1 from clean clones of commit
c2df33b, at the default 8 threads, in two clones side by side:

==================  ==============================  ======  =========
clone               command                         status  time
==================  ==============================  ======  =========
first               ``make signoff``                0       3 h 29 min
second              ``make spare-signoff``          0       1 h 28 min
second, then        ``make compact-signoff``        0       1 h 35 min
==================  ==============================  ======  =========

``make signoff`` built release 1.0, signed it off with its own scripts, then built release 1.1 as the ECO on
that database (``make monitor-eco``) and signed it off (``make eco-signoff``). At commit e6db81c it had stopped
there, because release 1.1's patched tree could not find release 3.0's rules:

::

   Makefile:313: eco/fast/fast.mk: No such file or directory
   make: *** No rule to make target 'eco/fast/fast.mk'.  Stop.

Sign-off
========

==============================  ==============================  ==========  ==========  ========
release                         ``signoff run``                 setup (ns)  hold (ns)   power
==============================  ==============================  ==========  ==========  ========
1.0 (``sdadc_dbe``)             SIGNOFF PASS, 30 checks         +0.357      +0.048      102.9 mW
1.1 (``sdadc_dbe-1v1``)         SIGNOFF PASS, 32 checks         +0.086      +0.047      103.0 mW
2.0 (``sdadc_dbe_compact``)     SIGNOFF PASS, 30 checks         +0.871      +0.059      99.4 mW
2.1 (``sdadc_dbe_compact-2v1``) SIGNOFF PASS, 30 checks         +0.765      +0.064      99.7 mW
==============================  ==============================  ==========  ==========  ========

The clean clones hold no locked copy beside them, so ``lock`` was not applicable, and the ``record`` check passed
against ``runs/signoff.csv``. Every own script passed on each build (scan shift, reset, clock, hold buffers, paths,
trunk current, floorplan, abstract, timing models), and the field report passed on release 2.1 (44 clusters,
1.71%, reach 136.3 um).

Digests
=======

``flow/digests.py`` compared each build with ``runs/digests.tsv``. Releases 2.0 and 2.1 equal runs r22 and r26 at
every stage, from ``synth.v`` to ``final.def`` and the hand-off netlist. Release 1.0 equals run r18 up to
``place.odb`` and differs from ``cts.odb`` on, with every clock figure equal to the picosecond and four more
components in ``final.def`` (348,874 against 348,870). Release 1.1, built on that database, differs from
``eco_patch.odb`` on.

The only difference in ``cts.odb``, written out as DEF, is the order of two pins on one read-register leaf net:

::

   - clkleaf_sram_capture_buf_g_macro_1_u_sram_port0_279_clock ( ...dout\[11\]$_DFF_P_ CLK ) ( ...dout\[12\]$_DFF_P_ CLK ) ...   (run r38)
   - clkleaf_sram_capture_buf_g_macro_1_u_sram_port0_279_clock ( ...dout\[12\]$_DFF_P_ CLK ) ( ...dout\[11\]$_DFF_P_ CLK ) ...   (repeat)

``sram_read_registers`` in ``flow/sram_clocks.tcl`` returns ``lsort -unique`` of OpenDB object handles, whose text
holds the object's memory address. With address-space randomization the order changes from run to run. Six runs of
that search on release 1.0's placed database gave two different orders, and three runs under ``setarch -R`` gave
one. Repeats of the clock tree stage on run r38's placed database, three of its first step and four of its
second, each gave one database, so the difference is rare and was not traced further. The flow was not changed, since a sort by name would change the
databases of every release.

CI
==

``.ci/run`` on a clean clone of commit 0914d72, which adds ``make eco-make-check`` to ``make test``, with an empty
HOME, passed in 757 s while release 1.1's sign-off of the first clone ran beside it.
