==========================================================
r15: clean rebuild of release 1.0, and release 1.1 by ECO
==========================================================

A clean clone with an empty build folder at 8 threads. ``make handoff`` ran at commit b7cacef, then ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone, which found every stage of release 1.0 up to date by content and signed
it off with its own scripts. Its ECO part was stopped three times on findings of the ECO's sign-off, and the clone
was brought to each fixing commit with ``git pull`` before ``make eco-signoff SIGNOFF_FLAGS=--record`` ran again. No
stage of release 1.0 changed between those commits, so release 1.0 was built once.

Release 1.0
===========

The final database is equal to run r12's: ``final.def``, ``synth.v`` and the SPEF of every corner match byte for
byte (the GDS differs only in its date). The clock reports after the tree, the global route and detailed routing
equal r12's, and so do the post-route ECO's logs. Sign-off gave the same figures, and ``runs/signoff.csv`` came out
unchanged::

   SIGNOFF PASS sdadc_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Every own script passed: the scan shift with chain order (8 chains, 2,963 flops), the reset simulation, the clock
report at ss and ff, the hold-buffer report, the path report, the trunk current, the floorplan check, the abstract
check, and the model check with the derated insertion arcs, all within 30 ps.

``signoff run signoff/sdadc_dbe.toml --release`` on this build from the project checkout, at commit f5d4262 and
again at ef75497 with the release 1.1 rows in ``signoff/pending``: SIGNOFF PASS, 31 checks, the lock, the faults (11 of
11) and the record included::

   SIGNOFF PASS sdadc_dbe: 31 passed; not applicable: frozen, rebuilt, levels.

Release 1.1
===========

The last ``make eco-signoff`` ran the patch (419 cells added, 264 removed), the scan join (371 x5, 370 x3), the
route stage (0 start cells moved by the placement and by the antenna repair), the repair stage in both modes and
the final stage, in 20 minutes at 8 threads. The repair estimated +0.018 ns at ``hit_q`` before its own routing.
Sign-off of the final database::

   FAIL  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 75 pins over; worst eco1v1_263/A1 2.649 ns (at most 1), _71897_/A 2.648 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 7 pins over; worst _71875_/Y 92.75 fF (at most 50.36), eco1v1_263/Y 88.34 fF (at most 59.52)
   FAIL  slack        35 of 36 items passed
        fail setup/func/ss_100C_1v60: -0.62957 ns (at least 0), u_mod_if.sample_word[29]$_SDFF_PN0_/Q to u_stab_mon.hit_q$_SDFF_PN0_/D; 1 of 6347 endpoints miss
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL sdadc_dbe-1v1 (not signed off): 28 passed; failed: slack, electrical, faults

The faults check failed because the ECO's own fault wrote into a folder that did not exist, and the fault itself
did not test what it meant to: removing a start register made it look new. It now adds a register that the new
netlist lacks, and ``signoff run --only faults`` on this build passes it. Equivalence, frozen, DRC (0), LVS,
antennas, crossings, power (103.0 mW) and IR drop (0.06%) pass.

==================================  ================  ================
Figure                              release 1.0       release 1.1
==================================  ================  ================
Setup at ss                         +0.379 ns         -0.630 ns
Hold at ff (shift / func)           +0.049 / +0.061   +0.049 / +0.061
clk_core skew at ss / ff            0.449 / 0.191     0.425 / 0.192
clk_core insertion at ss            3.029 ns          3.051 ns
Placed cells                        46,160            46,400
Standard-cell area                  293,688 um²       295,492 um²
Hold buffers                        0.65%             0.64%
Excepted endpoints                  708               726
==================================  ================  ================

On release 1.1's build the path report fails on the same setup path, and the model check fails three
comparisons::

   model_check: FAIL in model apb_inputs setup at ss, tt
   model_check: FAIL in model scan_outputs hold at ss

(-74 ps and -38 ps for the APB inputs, -36 ps for the scan outputs, against 30 ps). Every other own script
passed: the scan shift with chain order (2,965 flops), the reset simulation of the patched netlist, the clock
report at ss and ff, the hold-buffer report, the trunk current, the floorplan check and the abstract check.

The pictures ``r15-release-1v1-added.png`` (release 1.1, added cells in red) and ``r15-release-1v0-removed.png``
(release 1.0, removed cells in red) show where the patch lies.

Findings that changed the ECO
=============================

================================  =====================================================  ===========================================
Sign-off finding                  Cause                                                  Fix
================================  =====================================================  ===========================================
Repair stopped (ODB-0370)         buffering a new driver's loads moved the pin of a      the held flop is released for the move,
                                  held start flop, and repair_timing buffered there      repair_timing may stop and keep its work
2 start cells moved (frozen)      the route stage's antenna repair legalized its diodes  start cells stay locked until the last
                                  with the start cells already released                  legalization of each stage
46,428 cells taken as changed     the repair compared placement status, now LOCKED       cells compared by master and place only
Clock slew 169 ps at the new      the new flop took its reference flop's leaf, beside    each new flop is clocked from the leaf of
clk_core flop (limit 150)         the register file, after moving to its data pins       the nearest start flop of its clock
Slew up to 4.4 ns, setup          new drivers without a stronger size, and the repair's  those drivers get a buffer for all their
-1.085 ns at ``hit_q``            estimate (+0.063 ns) before the final routing          loads, setup is repaired with 0.3 ns margin
================================  =====================================================  ===========================================

Not checked
===========

- The release run of release 1.1, since its misses are open.
- The cause of the three model-check misses on release 1.1's build.
- Why the repair's estimate and the final extraction differ by 0.65 ns at ``hit_q`` was not traced path by path.
