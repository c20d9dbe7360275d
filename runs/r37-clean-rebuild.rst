==============================================
r37: releases 2.2 and 3.0 from a clean clone
==============================================

Run r37 built releases 2.2 and 3.0 again from a clean clone of commit c593812, side by side, each in one
uninterrupted make: ``make release-2v2 THREADS=7`` (1 h 55 min) and ``make fast THREADS=8`` (1 h 59 min). Each stage
was compared with run r36's digests in ``runs/digests.tsv`` by ``flow/digests.py``.

Release 3.0 equals run r36 at every stage, from ``synth.v`` to ``final.def`` and the hand-off netlist.

Release 2.2 equals run r36 up to the scan stitch and differs from the placed database on. In the place stage,
``optimize_mirroring`` mirrored the same 17,318 instances but gave two cells the other orientation (the nand3
``_53011_`` and delay macro A's read register ``read_data0[13]``), and every later database differs:

::

   [INFO DPL-0022] HPWL after           1143603.5 u    (run r36)
   [INFO DPL-0022] HPWL after           1143602.8 u    (run r37)
   digests: DIFFER release 2.2 place.odb: cc307aeb5248776a against 4a20476720482e45 of r36

The clock figures after the tree and global routing are equal to the picosecond, and the build then took the same
path as run r36, now in one make with the skew stage in place:

::

   eco_skew: clk_core skew 0.677 ns at ss, 2.448 to 3.125 ns
   eco_skew: clkpad_grt_170 to clkbuf_8, skew 0.487 ns
   eco_slew: no slew or capacitance miss, database left as it is
   eco_antenna: no antenna miss, database left as it is

=====================================  ======================  ======================
Figure of release 2.2                  run r36                 run r37
=====================================  ======================  ======================
skew after routing, ss and ff          0.680, 0.279 ns         0.677, 0.276 ns
final skew, ss and ff                  0.433, 0.182 ns         0.432, 0.181 ns
final insertion at ss                  2.881 ns                2.880 ns
setup at ss, hold at ff, after ECO     +1.098, +0.066 ns       +1.105, +0.066 ns
components in the final database       155,822                 155,841
=====================================  ======================  ======================

What was not run
================

Run r37's build of release 2.2 was not signed off, since run r36's layout is the one offered for use. Only its
clock report was run, and passed at ss and ff. The cause of the different mirroring was not traced.
