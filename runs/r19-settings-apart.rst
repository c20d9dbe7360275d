======================================================
r19: releases 1.0 and 1.1 rebuilt with settings apart
======================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit f7ff160, with an empty build
folder, on an AMD EPYC (family 25, model 1, stepping 1). The commit holds the change that reads the flow's
settings from ``FLOW_SETTINGS`` and names the build folder apart from the top module (commit a2feedc), and release
2.0's column arrangement, balance rule and settings, each behind a setting whose default leaves release 1.0 as it
was. The run checks that none of it changes releases 1.0 and 1.1.

Digests
=======

``flow/digests.py`` compared the clone's build with the digests that run r18 recorded in ``runs/digests.tsv``:

::

   digests: PASS release 1.0: every file equal to run r18
   digests: PASS release 1.1: every file equal to run r18

Every database in flow order is equal, from ``synth.v`` and ``place.odb`` to ``final.def`` and the hand-off
netlist for release 1.0, and from ``synth.v`` and ``eco_patch.odb`` to ``final.def`` for release 1.1. Release
1.0's ``final.def`` is also equal to run r12's.

Sign-off
========

::

   SIGNOFF PASS sdadc_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS sdadc_dbe-1v1: 31 passed; not applicable: lock, levels, record

Record was not applicable because the run recorded, and lock because a clone in the cache folder has no locked limits beside it to compare. Every own
script passed on both builds. The clock report after the tree stage gave release 1.0 a skew of 0.715 ns at ss on
placement estimates, over the 0.6 ns target. The flow reports such a miss and goes on, and the balance at global
routing brings it to 0.449 ns on the final database.

Later commits changed ``flow/floorplan.py`` again, inside release 2.0's column branch only. Release 1.0's floorplan
script still writes ``floorplan_macros.odb`` byte for byte equal to this run's, so make reruns the floorplan stage
alone and stops at its unchanged output.
