==================================================
r28: releases 2.1 and 2.2 in one uninterrupted make
==================================================

``make spare-signoff metal-eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 2bfd2ea,
started at 20:04 and ended at 21:45 with exit status 0. Nothing else ran on the machine. It repeats run r26 with
the three fixes that r26 needed between its commands (commits b689053, 06cfa0e and the copied floorplan outline
of the map stage) in place from the start.

Run r27, a clean clone of commit fd3f2e1 started with the same command at 18:35, was stopped at 19:53 by the end
of its session. Its release 2.1 part had passed sign-off with 29 checks and every own script, and its release 2.2
part had remapped, routed and mended the slew as below. It was in release 2.2's hand-off views when it stopped, so
it decided nothing beyond what this run shows.

Release 2.1
===========

The clock report after the tree read 0.668 ns of ``clk_core`` skew at ss against the 0.6 ns target of that stage,
as in run r26, and the flow goes on by design. The balance at global routing then acted on it, and the routed tree
passed its report at ss and ff. The build took 33 minutes to its hand-off views and sign-off 9 minutes:

::

   route: clock balance added 14 cells, not converged after 3 rounds
   SIGNOFF PASS sdadc_dbe_compact-2v1: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   field_report: PASS 44 clusters, 0 spares used, area 1.71%, reach 136.3 um

The scan shift simulation, reset X simulation, clock report at ss and ff, hold report, floorplan check, abstract
check and model check passed as in run r26.

Release 2.2
===========

The route stage failed on the held clock wire at ``spare_37_mux2``, mapped the change again without that spare and
routed it, and the timing stage mended the slew at the remapped mux2 with a spare buffer, all inside the one make:

::

   map_spares: PASS 6 sinks, 4 units on 5 spares, 0 gates swept, 17 nets changed, 43 s
   route: FAIL 1 routing violations
   eco: mapping again without spare_37_mux2
   map_spares: PASS 6 sinks, 4 units on 5 spares, 0 gates swept, 17 nets changed, 40 s
   route: PASS build/sdadc_dbe_2v2/eco_route.odb
   eco: round 1, 1 slew or capacitance misses to mend
   hold_spares: spare_18_mux2/A0: spare_37_buf at 25.7 um, from _34813_ to spare_37_buf_x
   hold_spares: PASS 1 endpoints on spare sky130_fd_sc_hd__buf_4
   eco_timing: func ss setup 0.765 ns, hold 0.356 ns, 0 hold misses, 0 slew or capacitance misses
   eco_timing: func ff setup 4.691 ns, hold 0.064 ns, 0 hold misses, 0 slew or capacitance misses
   compare_layers: PASS via3 met4 via4 met5 equal
   SIGNOFF PASS sdadc_dbe_compact-2v2: 30 passed; not applicable: lock, rebuilt, levels, record
   field_report: PASS 44 clusters, 6 spares used, area 1.71%, reach 136.3 um

The frozen check passed 9 of 9 items and the goals 8 of 8. Every own script of release 2.0 passed on the build.

Digests
=======

``make digest-check THREADS=8`` in the clone compared both builds with the rows of run r26:

::

   digests: PASS release 2.1: every file equal to run r26
   digests: PASS release 2.2: every file equal to run r26

The same command reported releases 1.0, 1.1 and 2.0 as missing, since this make does not build them. Run r24
holds their rebuild.

A repeated route
================

``metal-compare`` routed release 2.2 once more after the hand-off views. The route rule maps the change again
inside its own recipe, so ``eco_map.odb`` no longer matched the digest in the route stamp, and the next make
called the stage again. The repeat gave an equal ``eco_route.odb``, so the timing stamp and everything after it
stood, and the cost was one route session. Since commit 1aa0c88 a pass writes the route stamp again. Run r29
repeats the whole command on that commit.
