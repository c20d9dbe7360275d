===================================================
r18: one make signoff of both releases, clean clone
===================================================

``make signoff`` in a clean clone of commit db78261 with an empty build folder, at 8 threads. It built release
1.0, signed it off with its own scripts, built release 1.1 by ECO from release 1.0's final database, and signed
that off with the same scripts. It ended with status 0 after 2 h 16 min::

   SIGNOFF PASS sdadc_dbe: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe-1v1: 32 passed; not applicable: lock, levels

The record check ran in both and passed against ``runs/signoff.csv``. Release 1.0's ``final.def`` and ``synth.v``
equal run r12's byte for byte, and release 1.1's ``eco.odb`` and ``final.def`` equal run r17's. Every own script
passed on both builds: scan shift with chain order, reset simulation, clock report at ss and ff, hold buffers,
path report, trunk current, floorplan, abstract and model check.

The lock is not applicable in a clone, which has no locked copy beside it. The release runs of run r17 compared
it from the project checkout.
