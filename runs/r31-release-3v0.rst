==========================================
r31: first build of release 3.0 at 11.111 ns
==========================================

Release 3.0's RTL, with the MAC changes that run r30 called for, built in the project checkout with
``make fast-trial THREADS=8``, ``make fast THREADS=8`` and ``make fast-signoff THREADS=8``, from the patches and
flow files of commit a18ad7a with the RTL and model patches as they then stood in the working tree. The trial
target placed the design and sorted its endpoints, and the build went on to the hand-off views in the same folder.

From placement to sign-off
==========================

=========================================  ======================  ======================
Figure                                     run r30 (release 2.2)   this run (release 3.0)
=========================================  ======================  ======================
cells at synthesis                         40,594                  42,026
standard cells in the core outside macros  27.0%                   28.3% (284,975 um²)
setup at ss after placement                +0.710 ns               +1.153 ns
endpoints under +0.9 ns at placement       2                       0
setup at ss after the tree and repair      +0.361 ns               +0.826 ns
setup at ss after repair at global route   -0.060 ns               -0.070 ns
global route overflow                      0                       0
detailed route violations                  not run                 0
sign-off setup at ss, func                 not run                 +0.539 ns
sign-off hold at ff                        not run                 +0.052 ns
clk_core insertion, skew at ss (final)     not run                 2.989, 0.414 ns
hold buffers                               not run                 0.55% (168 cells)
power at tt, workload                      not run                 116.9 mW
=========================================  ======================  ======================

The placed slack met the target of +0.9 ns, and no endpoint of any class is within it. Placement to sign-off lost
0.61 ns. The loss to global routing was 1.22 ns, and the extracted parasitics of the routed design gave back
0.61 ns of it, as in release 2.0 (runs r20 and r22).

The worst path at sign-off is the multiply from a coefficient register into a partial product:

::

   path_report: setup 1 fir          0.539 ns  u_fir_decim.coefficients[1][13] -> u_fir_decim.g_mac[1].u_mac.product_high[22]
   path_report: setup mac_accumulate      1.716 ns  u_fir_decim.g_mac[1].u_mac.start -> u_fir_decim.g_mac[1].u_mac.accumulator[34]
   path_report: setup lms_update          2.203 ns  u_lms_engine.coef_fb1[9] -> u_lms_engine.coef_fb2[1]
   path_report: setup frame_decode        3.495 ns  u_decim_ctrl.frame_cycle[2] -> u_fir_decim.address_a1[4]

The accumulate class, which held release 2.1's worst path, now has 1.716 ns, and the frame decode reaches no
accumulator. The 17-bit by 6-bit multiply keeps 9.2 ns of logic, because synthesis maps it to the delay target and
then recovers area up to it.

Misses
======

Sign-off passed 29 checks and failed ``electrical``:

::

   fail slew/func/ss_100C_1v60: 12 pins over; worst u_clk_core_mux.u_mux/S 1.108 ns (at most 1), ANTENNA_637/DIODE 1.108 ns (at most 1)

The net is ``scan_mode`` from its port buffer at the south edge to the clk_core clock mux beside the west pin, about
2.1 mm with nine antenna diodes at its far end. The post-route ECO raised the driver to clkbuf_16, which cannot
help a wire whose resistance sets the slew. Release 2.1 reached the mux through a repair buffer halfway, which the
placement repair did not insert here. Release 3.0 therefore gets ``flow/fast/eco_slew.tcl``, a scripted ECO on the
routed database that splits such a net with a repeater halfway to its far loads and routes it again.

The path report failed in shift mode, because the new ``west_outputs`` group has no path there: ``scan_mode`` holds
the west outputs at their safe values. A path group may now name its modes.

The trunk-current check failed on three figures at 90 MHz:

::

   trunk_current: clkbuf_feed_339_clock            clk_core ss  382.2 fF  rms 0.865 mA  worst rms met2 0.14 um at 101.3%  OVER
   trunk_current: clk1_clk_core_79_clock           clk_core ff  386.7 fF  rms 0.861 mA  worst rms met2 0.14 um at 100.8%  OVER
   trunk_current: clk1_clk_core_79_clock           clk_core ss  416.4 fF  rms 0.856 mA  worst rms met2 0.14 um at 100.2%  OVER
   trunk_current: clkinv_trunk_clk_core_2_clock    clk_core ss  399.1 fF  rms 0.853 mA  worst rms met2 0.14 um at 99.9%   ok

The RMS current grows with the root of the frequency, 6.9% from 78.75 to 90 MHz. The first-level node was under the
twin limit of 0.3 pF when it was built, and the twins of its children then loaded it past the rule. The feeder
drives 1.33 mm of wire to the port inverter of delay line A's port 1. Release 3.0's settings lower the twin limit to
0.25 pF, twin again for up to three rounds, twin the last trunk inverter, and split a feeder wire estimated over
0.25 pF with a repeater halfway (``flow/cts.tcl``, each rule only where a settings file asks for it).

Every other own script passed on this build: scan shift, reset X check at 142.2 ns, clock report at ss and ff, hold
report, floorplan check, abstract check, model check and field report (43 clusters, 1.59%, reach 135.5 um).
