==============================================
r26: releases 2.1 and 2.2 from a clean clone
==============================================

``make spare-signoff metal-eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit cc93b6e,
started at 15:41. Release 2.1 was built and signed off in one go. Release 2.2's route stage then failed. After
commit b689053 the same clone ran ``make metal-eco-signoff SIGNOFF_FLAGS=--record THREADS=8``, which took release
2.1 as built, since none of its inputs had changed, and ran release 2.2 from its map stage to a sign-off that
failed on slew. After commit 06cfa0e the same command ran release 2.2 again from its timing stage. Other runs
shared the machine throughout, so the times are longer than on an idle machine.

Release 2.1
===========

The spare grid gave 30 clusters, two pclk clusters and 14 more for the reach, 44 in all:

::

   spares: 14 clusters added for reach; largest distance 134.9 um (target 135)
   spares: 44 clusters, 5175 um2, 1.86% of standard-cell area
   scan_stitch: total 3009 flops in 8 chains, lengths 376 to 377, 1 lockup latches, 61.2 mm

Repair upsized two spare flops again, and both moved off the taps in legalization now that only the spare gates
are held. The clock balance at global routing added 14 cells and did not settle in its three rounds (run r23: 17
cells, settled in round 3); the routed tree then met its targets with room. Global routing had no overflow. The
build took 41 min to its hand-off views, and sign-off 12 min:

::

   SIGNOFF PASS sdadc_dbe_compact-2v1: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Lock does not apply in a clone, and record does not apply to a run that records; both were judged by the release
run. Every own script of release 2.0 passed on the build, and so did the field report:

::

   field_report: reach 136.3 um from u_apb_regs.prdata[18]$_SDFFE_PN0P_ at (1454.1, 809.2) to free cluster 21, limit 150 um
   field_report: reach from the 5932 cells that the flow added on existing nets: 357.5 um, 395 beyond 150 um (information)
   field_report: PASS 44 clusters, 0 spares used, area 1.71%, reach 136.3 um

=======================================  ==============  ==============  ==============
Figure                                   release 2.0     release 2.1     release 2.1
                                         (run r22)       (run r23)       (this run)
=======================================  ==============  ==============  ==============
sign-off setup at ss                     +0.871 ns       +0.868 ns       +0.765 ns
sign-off hold at ff                      +0.059 ns       +0.076 ns       +0.064 ns
clk_core insertion at ss                 2.980 ns        2.794 ns        2.790 ns
clk_core skew at ss, ff                  0.490, 0.225    0.471, 0.209    0.463, 0.199
read-register margin at ss, ff           0.043, 0.073    0.048, 0.063    0.056, 0.067
hold buffers                             0.56%           0.70%           0.68% (203)
timing models against flat timing        18 ps           20 ps           22 ps
power at tt                              99.4 mW         99.8 mW         99.7 mW
placed cells, cell area                  45,672          46,108          46,272, 292,300 um²
=======================================  ==============  ==============  ==============

The worst setup path is release 2.0's, ``u_decim_ctrl.frame_cycle[1]`` into MAC3's accumulators.

Release 2.2
===========

The map stage chose the same rectifications as in run r23, on the spares that this field puts nearest:

::

   map_spares: PASS 6 sinks, 4 units on 5 spares, 0 gates swept, 17 nets changed, 46 s

The first route left one violation that its second round could not clear:

::

   violation type: Metal Spacing
       srcs: net:clkbuf_feed_336_clock net:spare_37_mux2_x
       bbox = (745.7450, 694.2250) - (746.0350, 694.3200) on Layer met1
   route: the router's violations name clkbuf_feed_336_clock, which stays held
   route: FAIL 1 routing violations

The clock net's wiring reaches met4, so it cannot be routed again, and the route stage had no other way out.
Commit b689053 lists the spares on the violating nets, and the route rule maps the change again without them:

::

   eco: mapping again without spare_37_mux2
   map_spares:     mux2_1 on spare_18_mux2, 110.0 um from (723.8, 724.2)
   route: round 1 left violations with 1 held nets, routed again: _32205_
   route: 0 violations left by the detailed router
   route: PASS build/sdadc_dbe_2v2/eco_route.odb

=========================  =============================  =====================================
Changed sink               Spares                         Rewired nets
=========================  =============================  =====================================
``mod_tone_q/D``           ``spare_17_a21oi``,            ``_33747_``, ``_33748_``,
                           ``spare_17_and2``              ``u_mod_if.mod_reset_q``
``active/D``               ``spare_18_mux2``              ``_34813_``, ``mod_reset_active``
ID bit 0, two registers    ``spare_00_or2``               ``_07100_``, ``_07309_``
ID bit 1, two registers    ``spare_00_and2``              ``_07280_``, ``_08226_``
=========================  =============================  =====================================

With the five spare outputs, the three tie nets and the neighbour ``_32205_``, 18 nets were routed, all on met1 to
met3 and 1,604 um in all, the longest ``u_mod_if.mod_reset_q`` at 218.5 um. The timing stage then found no hold
miss, and the sign-off that followed failed on slew alone:

::

   FAIL  electrical   17 of 19 items passed, 138 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst spare_18_mux2/A0 1.036 ns (at most 1), _74707_/Y 1.036 ns (at most 1)

The remapped mux2 stands 110 um from ``_74707_``, a nor2_1 that had driven only the 2 um to ``active``'s data pin.
The stage's own timing reported no slew, so commit 06cfa0e makes it list the slew and capacitance misses on the
rewired nets, and a repair round puts the nearest free spare ``buf_4`` beside the driver in front of the farthest
load:

::

   eco: round 1, 1 slew or capacitance misses to mend
   hold_spares: spare_18_mux2/A0: spare_37_buf at 25.7 um, from _34813_ to spare_37_buf_x
   route: round 1 left violations with 1 held nets, routed again: _35092_
   route: PASS build/sdadc_dbe_2v2/eco_timing.odb
   compare_layers: PASS via3 met4 via4 met5 equal

Release 2.2 then uses six spares and 21 rerouted nets, all below met4, and needs no hold fix. Slacks in ns from
``eco/metal/timing.tcl`` after the repair:

======  ==========  =========  ===========  ==========
Corner  func setup  func hold  shift setup  shift hold
======  ==========  =========  ===========  ==========
ss      +0.765      +0.356     +20.598      +0.176
tt      +4.166      +0.154     +22.328      +0.120
ff      +4.691      +0.064     +22.789      +0.044
======  ==========  =========  ===========  ==========

Sign-off of release 2.2
=======================

::

   SIGNOFF PASS sdadc_dbe_compact-2v2: 30 passed; not applicable: lock, rebuilt, levels, record

The frozen check kept base layers, pins, pin order, outline, clock tree and via3 to met5, with 0 cells added,
moved, removed or resized and 21 nets rerouted, and equivalence with the resynthesized patch was proved. Setup and
hold are release 2.1's (+0.765 and +0.064 ns), since the worst paths do not pass the rewired nets. The path report
names them:

::

   path_report: setup mod_tone_input      5.248 ns  u_core_reset_sync.u_sync.data_out$_DFF_P_/Q -> u_mod_if.mod_tone_q$_SDFF_PN0_/D
   path_report: setup tone_restart        6.446 ns  u_core_regs.cfg_tone_half_period[0]$_SDFFE_PN0P_/Q -> u_tone_gen.active$_SDFF_PN0_/D
   path_report: setup id_read            12.170 ns  paddr[7] -> u_apb_regs.prdata[0]$_SDFFE_PN0P_/D
   path_report: hold mod_tone_input      0.484 ns  u_tone_gen.tone_bit$_SDFF_PN0_/Q -> u_mod_if.mod_tone_q$_SDFF_PN0_/D

Of the own scripts, the floorplan check failed, because release 2.2's build folder had no copy of the floorplan
outline that release 2.1's floorplan stage writes:

::

   check_floorplan: FAIL core size: .../build/sdadc_dbe_2v2/reports/floorplan_outline.txt is missing

The map stage now copies it with the chain list, and the check, run again on the same database with the file in
place, passed every item. Every other own script passed on the first run, and so did the field report:

::

   field_report: PASS 44 clusters, 6 spares used, area 1.71%, reach 136.3 um

``make digest-record RUN=r26 RELEASES="2.1 2.2"`` recorded the digests of both builds, and ``make digest-check``
then passed on all five releases with run r24's builds of releases 1.0, 1.1 and 2.0.

Release runs
============

``signoff run --release`` from the project checkout, with the configurations and records of commit a0fe87c, on
run r24's builds of releases 1.0, 1.1 and 2.0 and this run's builds of releases 2.1 and 2.2:

::

   SIGNOFF PASS sdadc_dbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe-1v1: 33 passed; not applicable: levels
   SIGNOFF PASS sdadc_dbe_compact: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe_compact-2v1: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe_compact-2v2: 32 passed; not applicable: rebuilt, levels

The first release run of release 1.0 failed its faults, because the disk filled while it copied the project; it
passed once old run folders were removed.

What was not done
=================

Release 2.2 did not pass in one uninterrupted command: the blocked spare, the slew and the missing outline file
each needed a fix between commands in this clone. Runs r28 and r29 then ran the command in one go from clean
clones, with equal databases.
