==================================================
r34: release 3.0 in one make from a clean clone
==================================================

A clean clone of commit 52e5e20 ran ``make fast-signoff SIGNOFF_FLAGS=--record THREADS=8`` uninterrupted from
04:48 to 06:16, 5,275 s, with exit status 0. It ran beside the last attempt of run r32 and three release runs, so
its time is longer than on an idle machine.

::

   SIGNOFF PASS sdadc_dbe_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   field_report: PASS 43 clusters, 0 spares used, area 1.59%, reach 135.5 um

The clone has no locked copy beside it, so sign-off did not judge ``lock``, and ``--record`` writes figures without
comparing them. Every own script of release 2.1 passed on the build: scan shift, the reset X check at 142.2 ns, the
clock report at ss and ff, the hold report, the path report in both modes, the trunk current, the floorplan check,
the abstract check, the model check and the field report. The clock report after the tree, which the flow prints
and does not judge, listed one miss at ss, as in run r32.

The slew stage named its repeaters as run r32's last attempt did, in pin-name order. ``flow/digests.py`` with the
digests of commit 158e4c4 gives every file of the clone's build equal to run r32's:

::

   digests: PASS release 3.0: every file equal to run r32

``make digest-check`` inside the clone compares with the digests committed at 52e5e20, which are those of run r32's
fifth attempt, from before the pin-name order, and so reports eco.odb, final.odb, final.def and the netlist as
different. Release 3.0's committed digests are now those of the sixth attempt, which this clone repeats.
