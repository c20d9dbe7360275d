===========================================
r06: sign-off repeated on the shared scripts
===========================================

``make signoff`` at commit f030ddd, with 8 threads, in a clean checkout that took the build of r05 as its start.
The commit moves the antenna repair of routing and of the ECO into one procedure and the ECO's extractions into
one make function, so make reran global routing, detailed routing, the ECO, the final database and everything
after it. The command gave **SIGNOFF PASS** with 29 checks passed, the record compared against
``runs/signoff.csv`` among them. The lock check, which needs the project's own checkout, passed there on the same
build. Every project script passed.

Every figure equals r05's: setup +0.436 ns at ss, hold +0.049 ns at ff in both modes, clk_core insertion 3.322
ns and skew 0.570 ns at ss (0.249 ns at ff), 257 hold buffers (0.87%), 101.8 mW, 46,131 placed cells and
1.640 m of wire. The flow gives the same database at this thread count once its inputs are the same.

From the log::

   eco: clk_core window 2.777 to 3.327 ns at ss, 1 late gates, 60 early leaves and SRAM ports
   SIGNOFF PASS sdadc_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_report: clk_core 2691 sinks, insertion 3.322 ns, nominal 2.894 ns, skew 0.570 ns outside the schedule
   hold_report: 257 hold buffers, 2555 um2 of 292693 um2 of standard cells, 0.87% (limit 8%)
