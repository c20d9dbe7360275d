=========================================================
r36: releases 2.2 and 3.0 with the stop kept in a capture
=========================================================

Run r36 built releases 2.2 and 3.0 again from RTL, side by side: ``make release-2v2 THREADS=7`` and ``make fast
THREADS=8`` in the project checkout, each from an empty build folder, with the RTL of commit 2923d24 (the stages
read no testbench, so the later test commits change nothing in them).

The fault
=========

Run r35's layouts replayed a capture with the references regenerated from a save at its first sample alone: the
phases, the half period, and the cycles since a stop when the first sample fell in a reference's tail. Nothing
recorded a stop at or after the first sample, so a capture during which CTRL.tone_enable fell replayed the running
tone to its end. From D_k + 1 samples after the stop, every replayed update that met a high reference moved the
coefficients the wrong way. A stop in the first sample's own cycle was saved as a running tone for the same reason.

The mend
========

``tone_gen`` follows each capture for its 2,048 samples from the save and keeps, for each buffer, the index of the
sample in whose cycle the tone first stops, also when that is the first sample. The replay counts its samples and
starts the tail at that index, as the live generator does at a stop, so each reference carries the old tone for
D_k more samples and then reads 0. The patch is ``eco/fixes/rtl.patch``, which both releases take. The reference
model has the same change, and a restart during the capture remains the one case that the replay does not follow.

The test
========

The bench's ``tone_stop`` run now ends with ``stops_in_capture``. A capture-now with H = 8 and every D_k = 16 has
its tone stopped about 1,000 cycles after the first sample and is replayed. Two sweeps then capture into both
buffers from placed chirps so that the stop falls 0 to 10 cycles after the first sample, with H = 8 and D_k = 16,
and with H = 10 and REF_DELAY 0x7A0B0700 (fb1 without a tail). Each buffer must take a capture whose first sample
falls in the cycle in which tone_enable first reads 0 in the core, and one with the stop 3 to 10 cycles later.
Every replay update is checked against the references of its live sample, taken from the ``mod_tone`` pin.

=========================================  ==============================  ==============================
``tone_restart,tone_stop``                 earlier RTL                     mended RTL
=========================================  ==============================  ==============================
release 2.2's tree, seeds 1 to 6           FAIL (replayed samples 1027     PASS
                                           to 1036 of the late stop)
release 3.0's tree, seeds 1 to 6           FAIL (replayed samples 1031     PASS
                                           to 1045 of the late stop)
=========================================  ==============================  ==============================

::

   replay with the tone stopped late in the capture: replayed sample 1034 moved the trims to 500 500 500 500 in cycle 153396, expected 508 508 508 508 for references -1 -1 -1 -1
   replay of buffer 0, 1 cycles before the stop: 2048 replay updates from cycle 160001 against the references of cycles 154711 on, 987 missed

On the earlier RTL every near replay whose stop falls at or after the first sample's own cycle misses 950 to 1,935
of its 2,048 updates, so each part fails on its own. The first version of the sweeps left two hand-made probes of
the mended ``tone_gen`` alive: no stop recorded in the first sample's own cycle of buffer 1, and a D_k of 0 that
carries the old tone one sample past the stop. The required first-sample case in each buffer and the delay of 0
catch both for seeds 1 to 6, with five more probes of the new logic (capture or replay index held, stop index one
late, the capture tracker never ending, the buffers' stop indexes swapped). Sign-off's mutation check catches 30 of
30 mutants and 20 of 20 in control logic on both trees. The run grew from 149,870 to 212,661 cycles at 12.698 ns.

Release 2.2: skew
=================

The first build of release 2.2 routed with a clk_core skew of 0.680 ns at ss (run r35: 0.594 ns), which the
post-route ECO of release 2.2 could not bring under 0.6 ns. The latest sinks were delay macro A's port-1 read
registers, behind a balance pad of global routing, and the earliest capture macro 0's read registers:

::

   clock_report: clk_core 2931 sinks, insertion 3.128 ns, nominal 2.611 ns, skew 0.680 ns outside the schedule
   2.448 u_capture_buf.g_macro[0].u_sram.dout[26]$_DFF_P_/CLK
   3.128 u_fir_decim.u_delay_a.read_data1[16]$_DFF_P_/CLK
     clkpad_grt_170    sky130_fd_sc_hd__clkbuf_2   ahead of clkinv_sram_fir_decim_u_delay_a_port1_309

This is the case that release 3.0's skew stage mends, so release 2.2 now runs ``flow/fast/eco_skew.tcl`` ahead of
its slew and antenna stages (commit aaf9a17). The build was stopped in the post-route ECO and made again from the
shift-mode ECO's database, whose stages had not changed.

::

   eco_skew: clk_core skew 0.680 ns at ss, 2.448 to 3.128 ns
   eco_skew: clkpad_grt_170 to clkbuf_8, skew 0.490 ns
   eco_slew: no slew or capacitance miss, database left as it is
   eco_antenna: no antenna miss, database left as it is

Release 3.0 ran its own skew stage as before: 0.725 ns after routing, 0.563 ns after the post-route ECO, and
0.518 ns after ``clkpad_grt_348`` became a ``clkbuf_8``. Its setup slack at ss fell from +0.443 ns in run r35 to
+0.154 ns. The worst path runs from delay macro A's port-1 read register ``read_data1[17]`` into MAC3's operand
``pair[14]``. The post-route ECO's balance put a ``clkbuf_2`` pad (``clkpad_eco_165``) ahead of the port-1 branch,
so the launch comes at 3.063 ns and the capture at 2.325 ns.

Sign-off
========

Both releases were signed off with ``--record`` and then ``--release``, each with ``-j`` at its build's thread
count, while the other release's run went on.

::

   SIGNOFF FAIL sdadc_dbe_compact-2v2 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
   fail removed_cluster: the command exited with 1 and did not print 'field_report: ERROR reach'

The fault ``removed_cluster`` chose the cluster to remove by the reach from every instance of the netlist, the
macros included, and on this build it removed cluster 05, whose loss moved only the nearest cluster to a macro's
centre. The field report then measured a reach of 134.5 um and gave no reach error. The fault now leaves the
macros out, as the field report does (commit df39e70), and removes cluster 03 of release 2.2 (reach 228.3 um) and
cluster 15 of release 3.0 (236.7 um). The ``--record`` run had written release 2.2's figures, and the release run
that followed judged them.

::

   SIGNOFF PASS sdadc_dbe_compact-2v2: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe_fast: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sdadc_dbe_fast: 31 passed; not applicable: frozen, rebuilt, levels

Every own script of release 2.1 and the field report passed on both builds.

===========================================  ======================  ======================
Figure                                       release 2.2             release 3.0
===========================================  ======================  ======================
cells at synthesis (run r35)                 41,180 (40,845)         42,876 (42,595)
placed cells, cell area                      47,073, 304,780 um²     49,508, 321,983 um²
placed setup slack at ss                     +1.923 ns               +1.053 ns
setup at ss, hold at ff                      +1.098, +0.066 ns       +0.154, +0.045 ns
clk_core insertion, skew at ss, ff           2.881, 0.433, 0.182 ns  3.071, 0.518, 0.225 ns
read-register margin, ss and ff              0.052, 0.081 ns         0.017, 0.049 ns
hold buffers                                 0.71% (218 cells)       1.11% (361 cells)
timing models against flat timing            within 16 ps            within 17 ps
clock trunk current, worst                   93.8%                   92.0%
power at tt, workload                        101.1 mW                118.8 mW
spare field                                  44 clusters, 1.64%,     45 clusters, 1.59%,
                                             reach 133.9 um          reach 135.7 um
===========================================  ======================  ======================

``flow/digests.py`` recorded both builds in ``runs/digests.tsv`` (release 2.2 at 7 threads, release 3.0 at 8), and
the integration tables of both releases were written again from these builds.

What was not run
================

Neither release was built from a clean clone, so run r36's databases have not been repeated. The build of
release 2.2 was made in two parts, as told above. Releases 1.0 to 2.1 were not built. The bench's stop sweeps aim
each stop inside a high half of the tone, and cover one or two of the distances 3 to 10 per buffer and seed.
