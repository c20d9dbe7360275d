============================================
r20: release 2.0 in the compact outline
============================================

Release 2.0 built in the project checkout with ``make compact-STAGE THREADS=6``, stage by stage, while the
release 2.0 scripts were written. Each stage was judged before the next one started. The figures below are the
flow's own reports.

Floorplan
=========

The outline comes from the die-area target at 1.6:1: core 2019.40 x 1251.20 um, die 2039.64 x 1272.96 um
(2,596,380 um², ratio 1.602) and a starting utilization of 70.2%. A first floorplan placed the second macro of
each capture row at the site nearest to 60 um from the first, which left the two macros 59.80 um apart, as in
release 1.0. Each east macro and the column now round up from their west neighbour's edge, which gives 60.26 um.

First global route
==================

The first placement put the APB logic and A's port-1 read registers where the placer's wire model wanted them.
The north band above macro A filled with 593 cells of ``apb_regs`` and its buffers, and A's 32 port-1 read
registers went to the middle band below the macro (y 609 to 704 um), next to MAC2 and MAC3. Global routing
then stopped with overflow:

::

   met1            171228         77025           44.98%             2 /  0 / 188
   met2            176133         66660           37.85%             0 /  2 / 487
   met3            168673         60299           35.75%             3 /  0 / 59
   met4            109825         17142           15.61%             0 /  1 / 40
   Total           625859        221126           35.33%             5 /  3 / 774
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 774, 653 lay over macro A on capacity 0, on 22 nets that ran straight from the north band to the middle
band, among them ``bridge_data[28]`` and a pclk leaf. The rest lay in the north band and the north channel.

An exclusive region for the read registers made the global placer diverge (GPL-0304, after GPL-0302 on both
regions). The floorplan now puts soft blockages over the bands beyond the column's port-1 edges, and
``flow/compact/read_registers.py`` moves each port-1 read register beside its ``dout1`` pin after global placement,
in the first two rows clear of the halo. Detailed placement legalizes them.

Second placement and global route
=================================

The north band then holds A's 32 read registers and 37 buffers, the south band B's 32 and 14 other cells, and the
APB logic sits in the centre band behind the north channel. The second global route had no overflow.

========================================  =====================  =====================
Figure                                    first placement        second placement
========================================  =====================  =====================
setup at ss after placement               +1.376 ns              +1.707 ns
hold at ff after placement                +0.116 ns              +0.114 ns
global route overflow                     774                    0
clock balance pads, rounds                not reached            96, converged in round 3
setup at ss after repair at global route  not reached            +0.116 ns
hold at ff after repair at global route   not reached            +0.041 ns
========================================  =====================  =====================

The balance window ended at 2.885 ns, 20 ps after the latest flop outside the schedule, and its start moved from
2.585 to 2.510 ns to stay 5 ps clear of every leaf. The first round padded 89 leaves and buffered one late gate,
the second padded 6, and the third found none.

The worst setup path after the global route runs from ``u_decim_ctrl.frame_cycle[1]`` to the accumulators of
MAC3 (+0.12 ns), through three placement buffers across the centre band.

Routing, post-route ECO and a first sign-off
============================================

Detailed routing ended with 0 violations and one antenna pin left for the ECO. On the extracted parasitics the
routed design had +0.876 ns of setup at ss and +0.059 ns of hold at ff before the ECO, and a clk_core skew of
0.598 ns at ss. The ECO padded 5 early leaves into a window of 2.480 to 3.000 ns and changed 11 cells in both modes.

The hand-off stopped at the abstract check, which failed on the four end pins of the APB and scan ranges: their
shapes reached 0.07 um past ranges that named the end pins' centres. The ranges now hold the shapes, and the
floorplan keeps the centres half a pin width inside them, so every pin keeps its track. A sign-off of this build
passed every check but two:

::

   ERROR faults       0 of 1 items passed, 7 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sdadc_dbe_compact (not signed off): 29 passed; failed: faults, record

The fault compact_macro_spacing failed on the clean copy, because the floorplan check counted only the registers
on the dout1 nets themselves and found 31 of 32 where repair had buffered one net. The check now follows repair
buffers. The record had no row for the new configuration yet. Every own script but the abstract check passed on
this build, which run r22 then rebuilt from a clean clone.
