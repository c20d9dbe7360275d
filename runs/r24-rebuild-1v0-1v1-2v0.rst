===================================================
r24: releases 1.0, 1.1 and 2.0 rebuilt to digests
===================================================

``make handoff monitor-eco compact THREADS=8`` from a clean clone of commit 1e1e147, the first commit of release
2.1, then ``make digest-check THREADS=8``. The commits after it change no input of a stage of releases 1.0, 1.1 or
2.0: they add release 2.1's and 2.2's own files and rules, the documents and the generator of the integration
tables. Other runs shared the machine, so the times below are longer than on an idle machine.

Release 1.0 reached its final database at 15:22 and release 1.1 at 16:06, after a start at 14:38. Release 1.1's
hand-off views then stopped:

::

   make --no-print-directory -C build/sdadc_dbe_1v1/project -f /var/cache/sdadc_dbe/r24/repo/Makefile ...
   Makefile:162: eco/metal/metal.mk: No such file or directory
   make[1]: *** No rule to make target 'eco/metal/metal.mk'.  Stop.

Release 1.1's patched tree runs the project's Makefile with only the files of ``eco/`` linked, so the relative
include of release 2.2's rules failed there. Commit 92d99f7 includes them by the Makefile's own folder. The clone
took that commit and ran the same command again, which went on from release 1.1's hand-off views, since no stage
input had changed, and built release 2.0 by 17:39.

::

   digests: PASS release 1.0: every file equal to run r18
   digests: PASS release 1.1: every file equal to run r18
   digests: PASS release 2.0: every file equal to run r22

Every database, from ``synth.v`` to ``final.def``, and the hand-off netlist of all three releases equal the
committed digests, on the host and at the thread count that made them. The check failed on releases 2.1 and 2.2,
whose builds this clone does not hold and whose rows were not yet recorded; run r26 builds them.
