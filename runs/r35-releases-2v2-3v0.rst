=====================================================
r35: releases 2.2 and 3.0 with the fixes, from RTL
=====================================================

Run r35 built releases 2.2 and 3.0 from the fixed RTL in the project checkout, side by side: ``make release-2v2
THREADS=7`` and ``make fast THREADS=8`` from commit 7790c17, each from an empty build folder. Both first builds
routed without a DRC and met setup and hold, and each had one kind of miss that a post-route stage then closed. The
stages after the post-route ECO ran again at commit 78eae77, release 3.0's sign-off at 78eae77 and release 2.2's at
4b47ed8, which changes only records.

The fixes
=========

Both faults lie in RTL that every release shares, and both releases take the same patch, ``eco/fixes/rtl.patch``.

``cdc_bridge`` turned each core event into one toggle, and pclk set the status bit when the synchronized toggle
changed between two pclk edges. Two events of one kind between two edges flipped it back. Each kind now steps a
three-bit Gray code, with one synchronizer a bit, and pclk sets the bit on any change of the code. At most four
clk_core cycles fall between two pclk edges, so the code cannot return to the sampled value.

``tone_gen`` gated every reference with the running generator, so the references fell to 0 in the cycle after
``tone_enable``. The reference phases now keep stepping for D_k cycles after a stop, a restart, a modulator reset
or a new TONE or REF_DELAY ends the tail, and a capture saves the cycles since the stop and the delays with its
phases.

==========================================  ==============================  ==============================
Bench run on the patched tree               earlier RTL                     fixed RTL
==========================================  ==============================  ==============================
``monitor,event_pairs``, release 2.2        FAIL (monitor 2 of 40 pairs,    PASS, seeds 1 to 6
                                            re-phase up to 5 of 8)
``monitor,event_pairs``, release 3.0        FAIL (monitor 7 of 40 pairs,    PASS, seeds 1 to 6
                                            re-phase up to 6 of 8)
``tone_restart,tone_stop``, release 2.2     FAIL (40 trim misses)           PASS, seeds 1 to 6
``tone_restart,tone_stop``, release 3.0     FAIL (40 trim misses)           PASS, seeds 1 to 6
==========================================  ==============================  ==============================

::

   monitor events in cycles 26423 and 26426, 0.7 ns after a pclk edge: irq still low 819.3 ns after the first
   trims in cycle 12049 are 516 500 508 508, expected 524 508 516 508 for references 1 1 1 -1, mod_tone low for 2 cycles

The first version of the two tests left three mutants of the new logic alive on release 2.2 (a saved delay taken
from the wrong reference, a capture-abandoned synchronizer stuck at 0, and one bit of the replay's stop count
stuck). The widened runs catch all three, each also applied by hand and run on seeds 1 to 6, and sign-off's
mutation check then leaves only the FIR word-index mutant on both releases (29 of 30, 20 of 20 in control logic).
The gate-level simulation of sign-off ran the bench on both netlists.

Release 3.0: skew
=================

The first build met setup (+0.443 ns) and hold, but the clock report failed at ss:

::

   clock_report: clk_core 3097 sinks, insertion 3.062 ns, nominal 2.609 ns, skew 0.698 ns outside the schedule
   clock_report: MISS clk_core skew 0.698 ns over 0.6 ns

The latest sinks were capture macro 0 and its 32 read registers (3.010 to 3.062 ns), the earliest the MAC2 products
in the east channel (2.364 ns). The balance at global routing had put a ``clkbuf_2`` (``clkpad_grt_179``) ahead of
macro 0's port inverter, so the pad drove the ``clkinv_16`` through the branch that a ``clkbuf_16`` had driven. On
the global route's estimate the branch ended at 3.139 ns, and the window end of the later rounds stood above it, so
no round could pull it in. ``flow/fast/eco_skew.tcl`` now runs after the post-route ECO. It finds the balance pads
ahead of the sinks more than 0.55 ns after the earliest, gives each a ``clkbuf_8`` where that lowers the skew, checks
setup and hold on the extracted wiring, and legalizes and routes the changed nets.

::

   eco_skew: clk_core skew 0.698 ns at ss, 2.364 to 3.062 ns
   eco_skew: clkpad_grt_179 to clkbuf_8, skew 0.568 ns
   eco_skew: 1 pads resized, 2 nets to route again

===========================================  ======================  ======================
Figure                                       first build             with the skew stage
===========================================  ======================  ======================
clk_core skew at ss, ff                      0.698, 0.305 ns         0.568, 0.218 ns
clk_core insertion at ss                     3.062 ns                2.932 ns
macro 0 port clock at ss                     3.036 ns                2.823 ns
setup at ss, func                            +0.443 ns               +0.443 ns
hold at ff                                   +0.058 ns               +0.068 ns
===========================================  ======================  ======================

Against run r32, the earlier layout of release 3.0, the placed slack rose from +1.153 to +1.310 ns, the slack after
the tree fell from +0.826 to +0.572 ns, and sign-off setup from +0.637 to +0.443 ns. The worst path moved from the
multiply into the operand select (``staging_a[1]`` into MAC0's ``pair[14]``). 42,595 cells at synthesis (r32:
42,026), 49,271 placed.

::

   SIGNOFF PASS sdadc_dbe_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own script of release 2.1 and the field report passed on the build (scan shift of 8 chains of 424 and 425
flops, reset X check at 142.2 ns, clock report at ss and ff, hold buffers 0.85%, path report, trunk current worst
94.2%, floorplan check, abstract check, model check within 19 ps, field report 45 clusters 1.62% reach 136.1 um).
``signoff run --release`` on the same build gave ``SIGNOFF PASS sdadc_dbe_fast: 31 passed; not applicable: frozen, rebuilt, levels``.

Release 2.2
===========

The first build met setup (+1.092 ns) and hold, and its clock report passed (skew 0.565 ns at ss), but sign-off
found two misses:

::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net2097 on met1 at place2098/A (ratio 918.89, at most 400.00)
   FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst _44133_/A 1.075 ns (at most 1), _44086_/A 1.074 ns (at most 1)

The two slew misses are the far loads of ``net2585``, whose wire buffer had no stronger size in the post-route ECO.
Release 3.0's slew stage (``flow/fast/eco_slew.tcl``) now runs for release 2.2 too and put a ``buf_8`` halfway to
each. ``net2097`` runs 129 um on met1 from ``prdata[30]`` into a placement buffer beside delay macro A's corner.
The diode repair of the route stage had put six diodes on it, east of the gate, and left the miss in each of its
rounds. A first scratch trial that routed the net again alone kept the miss. A second trial, which checked and repaired
antennas on the fresh global route before the detailed route, ended with none, and so did the build.
``flow/respin/eco_antenna.tcl`` does this for each net that still breaks a rule after the slew stage, and fails if
any miss is left. Why the two trials differ was not traced.

::

   eco_slew: 2 repeaters, 3 nets to route again
   eco_antenna: net2097 routed again
   eco_antenna: 1 nets routed again, no antenna miss left
   SIGNOFF PASS sdadc_dbe_compact-2v2: 31 passed; not applicable: frozen, rebuilt, levels

===========================================  ======================  ======================
Figure                                       release 2.1 (r26)       release 2.2 (this run)
===========================================  ======================  ======================
cells at synthesis                           40,546                  40,845
placed cells, cell area                      46,272, 292,300 um²     46,723, 301,149 um²
setup at ss, hold at ff                      +0.765, +0.064 ns       +1.093, +0.052 ns
clk_core insertion, skew at ss, ff           2.790, 0.463, 0.199 ns  3.004, 0.565, 0.232 ns
read-register margin, ss and ff              0.056, 0.067 ns         0.058, 0.067 ns
hold buffers                                 0.68%                   0.69% (209 cells)
power at tt, workload                        99.7 mW                 100.6 mW
spare field                                  44 clusters, 1.71%      44 clusters, 1.66%
===========================================  ======================  ======================

The ``--record`` run renewed release 2.2's figures in ``runs/signoff.csv`` with the checks that give them, and the
release run above then judged the record against them. Every own script of release 2.0 and the field report
passed on the build.

What was not run
================

Neither release was built again from a clean clone after the post-route stages were added, so the digests that
``runs/digests.tsv`` records for run r35 have not been repeated. Releases 1.0, 1.1, 2.0 and 2.1 were not built in
this run. The skew stage's new nets and the antenna stage's rerouted net are timed by sign-off and the own checks
only.
