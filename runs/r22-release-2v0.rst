==============================================
r22: release 2.0 built and signed off
==============================================

One ``make compact-signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 42e6d12, with an empty
build folder, on an AMD EPYC (family 25, model 1, stepping 1). It wrote the patched copy of release 1.1, built
release 2.0 from synthesis to the hand-off views in ``build/sdadc_dbe_compact``, signed it off and ran every own
script of release 1.0 on its build. It ended with status 0 in 1 h 07 min.

::

   PASS  faults       1 of 1 items passed, 20 s
   SIGNOFF PASS sdadc_dbe_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Record was not applicable because the run recorded, and lock because a clone in the cache folder has no locked limits beside it to compare. The run that
made the build matches run r20's build of the same stages at 6 threads in every database, from ``synth.v`` to
``final.def``.

Figures
=======

========================================  ================================================
Figure                                    Run r22
========================================  ================================================
die                                       2039.64 x 1272.96 um, 2,596,380 um², 1.602
setup at ss, 5% OCV                       +0.871 ns
hold, worst of ss, tt and ff              +0.059 ns (ff, func and shift)
cells                                     40,546 at synthesis, 45,672 placed, 287,525 um²
hold buffers                              165, 0.56% of the cell area
power, workload at tt; IR drop            99.4 mW; 0.06%
timing models against flat timing         within 18 ps
DRC, LVS, antennas                        0, clean, 0
========================================  ================================================

The path report names the long nets that the column adds:

::

   path_report: setup port1_mac2          2.565 ns  u_fir_decim.u_delay_a.read_data1[1]$_DFF_P_/Q -> u_fir_decim.g_mac[2].u_mac.pair[12]$_SDFF_PP0_/D
   path_report: setup port1_mac3          3.345 ns  u_fir_decim.u_delay_b.read_data1[1]$_DFF_P_/Q -> u_fir_decim.g_mac[3].u_mac.pair[12]$_SDFF_PP0_/D
   path_report: setup apb_inputs         10.545 ns  pstrb[0] -> u_cdc_bridge.request_address[5]$_DFFE_PP_/D
   path_report: setup apb_outputs        18.353 ns  u_apb_regs.prdata[26]$_SDFFE_PN0P_/Q -> prdata[26]
   path_report: hold 1 sram         0.059 ns  u_fir_decim.address_b1[5]$_DFF_P_/Q -> u_fir_decim.u_delay_b.u_macro/addr1[5]

The worst setup path runs from ``u_decim_ctrl.frame_cycle[1]`` to the accumulators of MAC3 (+0.871 ns).

Clock tree
==========

Insertion and skew outside the schedule, in ns, on placement estimates after the tree, on the global route, on
the extracted detailed route and on the final database after the post-route ECO:

==================  ======================  ======================  ======================  ======================
Clock and corner    tree                    global route            detailed route          final
==================  ======================  ======================  ======================  ======================
clk_core, ss        2.907, skew 0.667       3.029, skew 0.559       2.980, skew 0.598       2.980, skew 0.490
clk_core, ff        1.138, skew 0.254       1.274, skew 0.259       1.171, skew 0.245       1.171, skew 0.225
pclk, ss            2.695, skew 0.038       2.754, skew 0.039       2.746, skew 0.054       3.187, skew 0.054
pclk, ff            1.053, skew 0.016       1.086, skew 0.018       1.040, skew 0.023       1.194, skew 0.023
==================  ======================  ======================  ======================  ======================

The skew after the tree is over the 0.6 ns target on placement estimates, as in release 1.0 (0.715 ns), and the
balance at global routing brings it in. The balance padded 90, 6 and 0 leaves in its three rounds (96 pads, 295
in release 1.0) and converged with its window end held at 2.885 ns. The post-route ECO padded 5 early leaves into
a window of 2.480 to 3.000 ns and delayed the pclk tree by two more buffers in shift mode, which is the rise of
pclk's final insertion. The read registers lie at most 0.057 ns after their macro clock at ss and 0.027 ns at ff,
a margin of 0.043 and 0.073 ns to the 0.1 ns rule.

Release runs
============

With run r19's builds of releases 1.0 and 1.1 and this run's build of release 2.0 in one build folder,
``make eco-source handoff monitor-eco compact`` wrote the patched copy, reran release 1.0's floorplan stage, whose
script had changed inside release 2.0's branch, and stopped at its unchanged database. It also drew the ECO's two
pictures again, and ran nothing else. ``make digest-check`` then passed for all three, and
``signoff run --release`` from the project checkout at commit d5b3bdc gave:

::

   SIGNOFF PASS sdadc_dbe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sdadc_dbe-1v1: 33 passed; not applicable: levels
   SIGNOFF PASS sdadc_dbe_compact: 31 passed; not applicable: frozen, rebuilt, levels
