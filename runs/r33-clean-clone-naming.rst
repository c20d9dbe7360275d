=====================================================
r33: clean clone of release 3.0, stopped on a naming
=====================================================

A clean clone of commit 8375f21 ran ``make fast-signoff SIGNOFF_FLAGS=--record THREADS=8`` beside run r32's last
attempt. Every slack line that its make printed from placement to the start of the slew stage after the post-route ECO
equals run r32's. The slew stage then named its three repeaters in another order:

::

   run r32   eco_slew: wire4734/A of net net4574 behind eco_slew_05241 at (1400.7, 455.3) with 0 diodes
   run r32   eco_slew: u_pclk_mux.u_mux/S of net net4574 behind eco_slew_15242 at (1475.5, 643.3) with 0 diodes
   run r32   eco_slew: u_clk_core_mux.u_mux/S of net net4574 behind eco_slew_25243 at (750.8, 330.5) with 9 diodes
   run r33   eco_slew: u_pclk_mux.u_mux/S of net net4574 behind eco_slew_05241 at (1475.5, 643.3) with 0 diodes
   run r33   eco_slew: u_clk_core_mux.u_mux/S of net net4574 behind eco_slew_15242 at (750.8, 330.5) with 9 diodes
   run r33   eco_slew: wire4734/A of net net4574 behind eco_slew_25243 at (1400.7, 455.3) with 0 diodes

The stage sorted the load pins with ``lsort -unique`` on their OpenDB handles, whose text is a memory address, so
the order followed the allocator. The repeaters stand in the same places, but their names and the order of the
changes differ, and the database would not have repeated run r32's digests. Commit 52e5e20 sorts the loads by pin
name. The run was stopped in the slew stage, and its build was removed. Run r34 repeats the one-command build
from a clean clone of that commit.
