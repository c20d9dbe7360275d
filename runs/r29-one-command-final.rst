=================================================
r29: releases 2.1 and 2.2 in one make, route once
=================================================

``make spare-signoff metal-eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 1aa0c88,
started at 21:47 and ended at 23:33 with exit status 0. Run r28 had repeated release 2.2's route stage inside
``metal-compare``. Since commit 1aa0c88 the route rule writes its stamp again after a pass. Nothing else ran on the
machine.

Release 2.1 passed as in run r28, from synthesis at 21:47 to hand-off views at 22:24, then sign-off and every own
script:

::

   SIGNOFF PASS sdadc_dbe_compact-2v1: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   field_report: PASS 44 clusters, 0 spares used, area 1.71%, reach 136.3 um

Release 2.2 went through the same remap and slew round as run r28, and its route stage ran once:

::

   route: FAIL 1 routing violations
   eco: mapping again without spare_37_mux2
   route: PASS build/sdadc_dbe_2v2/eco_route.odb
   eco: round 1, 1 slew or capacitance misses to mend
   hold_spares: PASS 1 endpoints on spare sky130_fd_sc_hd__buf_4
   compare_layers: PASS via3 met4 via4 met5 equal
   SIGNOFF PASS sdadc_dbe_compact-2v2: 30 passed; not applicable: lock, rebuilt, levels, record
   field_report: PASS 44 clusters, 6 spares used, area 1.71%, reach 136.3 um

``metal-compare`` followed the hand-off views straight away, and ``eco_route.odb`` kept its time of 23:00. A
further ``make metal-compare`` in the clone then ran only the layer comparison, in 12 s. The frozen check passed 9
of 9 items, the goals 8 of 8 and the faults 2 of 2. The only other FAIL lines in the log are the clock report
after the tree (0.668 ns of skew at ss before the balance at global routing) and the first route attempt, both
as in runs r26 and r28.

``make digest-check THREADS=8`` in the clone:

::

   digests: PASS release 2.1: every file equal to run r26
   digests: PASS release 2.2: every file equal to run r26

Releases 1.0, 1.1 and 2.0 are not built by this make, so the same command reports them missing. Run r24 holds their
rebuild.
