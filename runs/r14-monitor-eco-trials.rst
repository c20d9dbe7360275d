=======================================
r14: first builds of the monitor ECO
=======================================

``make monitor-eco`` at 6 and 8 threads in the project checkout, on release 1.0's final database of run r12, while
the ECO stages were written. Each trial ran from the stage that had changed. The run decided the ECO's routing,
its electrical repair and the picture of its changes. Its figures are not the release's: run r15 built release
1.1 again from a clean clone.

Netlist patch
=============

The patched RTL resynthesized with the release's script gives 40,546 cells against 40,431. ABC's result moves
outside the changed modules too (the CIC's area changed by 489 um²), so no start gate can be found by name or by
structure. ``eco/patch_netlist.py`` therefore compares functions. Random simulation alone was not enough: the
monitor's run windows are almost always 0 on random words, and 126 of the candidates that simulation matched
were refuted by a proof. The stage now proves every reuse with z3, and proves every sink whose cone reaches a new
register::

   patch_netlist: 12 changed sinks, 2 new registers, 0 start registers missing
   patch_netlist: 158 start nets reused, 64 candidates refuted by proof
   patch_netlist: 419 cells added, 264 removed

The changed sinks are the eight ``run_length`` bits and ``hit_q`` of the monitor, ``prdata[3]`` and
``pending_data[3]`` of the register file (CTRL now merges its bit 3 under ``pstrb``) and the transfer register
``request_data[3]``. Seven further bit-3 registers of the register file reach the new flop through logic that
synthesis shared, and the proof shows their functions unchanged, so they are not patched.

Routing
=======

The first route stopped in the incremental global route::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With overflow allowed the detailed router finished with no violation, but sign-off then found 202 nets of the
patch open. The incremental global route gives guides only to nets that change in its own session, and the
patch had created them in an earlier one. Reconnecting their pins inside the session did not change that. The
route stage now routes every net globally and leaves the detailed router to keep the other nets' wires.

Electrical repair
=================

Synthesis sized the patch without its placed loads, and sign-off found 86 pins over the slew limit and 5 over
the capacitance limit at ss, the worst 2.651 ns (limit 1 ns). ``repair_design`` could not serve, because it
buffers in front of held start cells::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'wire6066/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _12945_

The repair stage now gives a new driver over its limit twice the strength, and moves the new loads of a held start
driver behind a ``buf_4`` of their own. A first version buffered the same start net again in each round, because
the timer keeps a net's extracted parasitics after an edit, so each net is now buffered once. Setup at ss was
-0.809 ns at ``u_stab_mon.hit_q`` before the repair and met after it.

Other findings
==============

- ``with_output_to_variable`` captured nothing of ``report_check_types``, so the repair reads the report from a
  file.
- The hand-off rules run in the patched tree with the final database held old, so a rebuilt database left the
  GDS of the previous one in place, and LVS failed on 1,208 wire shapes. The final-database rule now removes the
  views first.
- The GUI's highlight does not show in a batch picture, so ``eco/image.py`` draws the cells from the database and
  marks the added ones (and, on release 1.0's database, the removed ones).

Not checked in this run
=======================

Power, IR drop, DRC and the project's own scripts on the ECO's build ran only in run r15.
