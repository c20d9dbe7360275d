==================================================
r32: release 3.0 closed with clock and slew rules
==================================================

Release 3.0 built again in the project checkout after run r31, with ``make fast-signoff THREADS=8
SIGNOFF_FLAGS=--record``, six times in a row. Each make took up the stages whose inputs had changed.

=======  ===================  ==================================================================================
Attempt  Commit               Outcome
=======  ===================  ==================================================================================
1        66b2c81 (working)    the clock tree rules of ``flow/fast/settings.tcl`` in place; the slew stage stopped
                              on a net that it looked up by the name given to ``insert_buffer``
2        66b2c81 (working)    the stage looked the repeater up by that name, which ``insert_buffer`` extends by a
                              number, and stopped again
3        66b2c81 (working)    the stage took the repeater from the load's new net and then crashed in the antenna
                              repair, on an antenna diode that it had removed
4        66b2c81 (working)    the diodes moved with the loads; sign-off failed ``electrical`` with 1.283 ns at the
                              clk_core mux, behind one ``buf_8`` for three far loads
5        8375f21              one repeater for each far load; sign-off passed
6        52e5e20              the loads taken in name order (run r33); sign-off passed again
=======  ===================  ==================================================================================

The post-route stages of attempt 5 ran inside attempt 4's own checks: the repeater fix was saved while those checks
ran, and the first check's make took up the stages whose inputs had changed. Attempt 4 was then stopped, and
attempt 5 took up the final database and the views from there. The second attempt also synthesized again,
because a path group had been added to the settings file while the first ran. The netlist came out equal, and
the stages after it had already taken the new settings.

Clock tree at 90 MHz
====================

The rules of release 3.0 twinned 20 clock nodes, the last trunk inverter and two feeders, and the trunk current
passed at attempt 4:

::

   cts: clk_core root inverter clkinv_trunk_clk_core_2 twinned
   cts: clkbuf_feed_349 carries about 0.265 pF of wire, split by a repeater
   cts: clkbuf_feed_351 carries about 0.265 pF of wire, split by a repeater
   trunk_current: PASS, 53 segments within the kit's rules at ss and ff

The worst segment is the last trunk inverter's net at 94.0% of the rule at ss (99.9% in run r31). The balance at
global routing added 419 cells and had not settled after its three rounds (226 in run r31), and the skew at global
routing was 0.577 ns against 0.475 ns in run r31.

Before the old releases' stamps could take the changed ``flow/cts.tcl``, the clock tree stage of releases 1.0, 2.0
and 2.1 was run again with it at 8 threads, from their own placed databases, in scratch folders. Each
``cts.odb`` equals its committed digest:

::

   cts_repeat: release 1.0 cts.odb EQUAL c8ce4362b1f74002def62244e9c40ca2e68efa64fba42cd71281b76628ec9efd
   cts_repeat: release 2.0 cts.odb EQUAL dc5a0510170e4acf67dedb97d543cf06ba86c2b8be2d3eb11a93176a01a040e2
   cts_repeat: release 2.1 cts.odb EQUAL 6ad889bde60c741bd488d7623ce2fdc4929afa471757a7b1068e0f715dc094a3

Slew repair
===========

Attempt 4 put one ``buf_8`` halfway to the centroid of the three far loads of the ``scan_mode`` net, the two
clock muxes and a wire buffer. It then drove 0.46 pF of wire to three places, and sign-off found 1.283 ns at the
clk_core mux. Attempt 5 gives each far load a repeater of its own, halfway to it and off the macros, with the
antenna diodes within 50 um of it:

::

   eco_slew: u_clk_core_mux.u_mux/S of net net4574 behind eco_slew_05241 at (750.8, 330.5) with 9 diodes
   eco_slew: u_pclk_mux.u_mux/S of net net4574 behind eco_slew_15242 at (1475.5, 643.3) with 0 diodes
   eco_slew: wire4734/A of net net4574 behind eco_slew_25243 at (1400.7, 455.3) with 0 diodes
   eco_slew: 3 repeaters, 4 nets to route again

The detailed route of the four nets ended with no violation, and the antenna repair added one diode.

Result
======

The figures are those of attempt 6, whose database the digests of release 3.0 record. Attempt 5 gave the same
figures but for setup, +0.639 ns, and its repeaters were named in another order.

::

   SIGNOFF PASS sdadc_dbe_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

=========================================  ======================  ======================
Figure                                     run r31                 this run
=========================================  ======================  ======================
sign-off                                   FAIL (electrical)       PASS, 30 checks
setup at ss, func                          +0.539 ns               +0.637 ns
hold at ff                                 +0.052 ns               +0.064 ns
worst slew at ss                           1.108 ns (limit 1)      within the limit
clk_core insertion at ss                   2.989 ns                3.093 ns
skew at ss, ff                             0.414, 0.211 ns         0.514, 0.231 ns
read-register margin, ss and ff            0.066, 0.083 ns         0.068, 0.085 ns
trunk current, worst segment               101.3% (FAIL)           94.0%
hold buffers                               0.55%                   0.70% (216 cells)
placed cells, cell area                    48,325, 307,619 um²     48,222, 308,729 um²
power at tt, workload                      116.9 mW                117.6 mW
=========================================  ======================  ======================

Every own script of release 2.1 passed on this build: scan shift (8 chains of 404 and 405 flops), the reset X
check at 142.2 ns, the clock report at ss and ff, the hold report, the path report with the new groups in both
modes, the trunk current, the floorplan check, the abstract check, the model check (within 12 ps) and the field
report (43 clusters, 0 used, 1.59%, reach 135.5 um). ``make digest-record RUN=r32 RELEASES=3.0 THREADS=8`` wrote
release 3.0's digests, and ``make digest-check`` passes on all six builds.

Against run r31 the setup slack rose by 0.10 ns and the skew by 0.10 ns, and the balance at global routing added
419 cells where it had added 226. Which of the tree's changes moved the skew was not traced.
