====
Runs
====

Each row is one run of the flow on the full-size block. Slacks are the flow's own reports at the stage reached (ss
setup, ff hold), or sign-off's where the stage is ``signoff``. Area is standard-cell area without fill and taps. A
record of each run that decided something sits beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ss (ns)
     - TNS ss (ns)
     - hold ff (ns)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - r01
     - placement, before the lockup-latch bound
     - -2.331
     - -2.33
     - +0.168
     - not run
     - not run
     - 255,284 at synthesis
     - r01-trial-placement.rst
   * - r01
     - placement
     - +1.934
     - 0.00
     - +0.168
     - not run
     - not run
     - 255,284 at synthesis
     - r01-trial-placement.rst
   * - r02
     - sign-off (commit eb8cdee netlist)
     - -0.102
     - -0.12
     - -0.093
     - 0
     - 0
     - 290,230
     - r02-first-full-signoff.rst
   * - r03
     - sign-off at RTL freeze (commit 82280a0)
     - +0.498
     - 0.00
     - +0.077
     - 0
     - 0
     - 291,201
     - r03-frozen-signoff.rst
   * - r04
     - sign-off after the first ECO (commit bee5f97)
     - +0.518
     - 0.00
     - +0.036
     - 0
     - 2
     - 291,323
     - r04-eco-trunk-open.rst
   * - r05
     - sign-off pass (commit 0210697)
     - +0.436
     - 0.00
     - +0.049
     - 0
     - 0
     - 292,693
     - r05-signoff-pass.rst
   * - r06
     - sign-off pass, repeated (commit f030ddd)
     - +0.436
     - 0.00
     - +0.049
     - 0
     - 0
     - 292,693
     - r06-signoff-repeat.rst
   * - r07
     - detailed route, clock balance at global routing (scratch clone)
     - -0.038 (global route)
     - -0.04
     - +0.058
     - 0
     - not run
     - not recorded
     - r07-global-route-balance.rst
   * - r08
     - stopped at global routing, balance chasing its window
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not recorded
     - r08-balance-chases-window.rst
   * - r09
     - detailed route, twin nodes and pad limit (scratch clone)
     - -0.127 (global route)
     - -0.19
     - -0.015
     - 0
     - not run
     - not recorded
     - r09-twins-and-pad-rule.rst
   * - r10
     - detailed route, window of 0.30 ns (scratch clone)
     - -0.067 (global route)
     - -0.07
     - +0.036
     - 0
     - not run
     - not recorded
     - r10-tighter-window.rst
   * - r11
     - detailed route, netlist after the RTL change (commit 6528951)
     - +0.020 (global route)
     - 0.00
     - -0.008
     - 0
     - not run
     - not recorded
     - r11-new-netlist-trial.rst
   * - r12
     - sign-off, release 1.0 (commit 3e8c59f)
     - +0.379
     - 0.00
     - +0.049
     - 0
     - 0
     - 293,688
     - r12-release.rst
   * - r13
     - post-route ECO of release 1.0 run twice again from r12's route.odb (scratch clones)
     - +0.379
     - 0.00
     - +0.049
     - 0
     - not run
     - 293,688
     - r13-eco-repeat.rst
   * - r14
     - release 1.1 ECO trials on r12's final database, to a partial sign-off
     - +0.093
     - 0.00
     - +0.049
     - not recorded
     - not run
     - not recorded
     - r14-monitor-eco-trials.rst
   * - r15
     - sign-off, release 1.0 rebuilt from a clean clone, equal to r12
     - +0.379
     - 0.00
     - +0.049
     - 0
     - 0
     - 293,688
     - r15-release-1v1.rst
   * - r15
     - sign-off, release 1.1 by ECO (commit d88605a), not signed off
     - -0.630
     - -0.63
     - +0.049
     - 0
     - 0
     - 295,492
     - r15-release-1v1.rst
   * - r16
     - release 1.1 closing-round trials on r15's ECO build, to a sign-off without the record
     - +0.100
     - 0.00
     - +0.048
     - 0
     - 0
     - 295,714
     - r16-closing-trials.rst
   * - r17
     - sign-off, release 1.0 rebuilt from a clean clone, equal to r12
     - +0.379
     - 0.00
     - +0.049
     - 0
     - 0
     - 293,688
     - r17-release-1v1.rst
   * - r17
     - sign-off, release 1.1 by ECO with two closing rounds (commit ad90d2f)
     - +0.100
     - 0.00
     - +0.048
     - 0
     - 0
     - 295,714
     - r17-release-1v1.rst
   * - r18
     - one make signoff of both releases from a clean clone (commit db78261)
     - +0.379 / +0.100
     - 0.00
     - +0.049 / +0.048
     - 0
     - 0
     - 293,688 / 295,714
     - r18-clean-signoff.rst
   * - r19
     - one make signoff of releases 1.0 and 1.1 from a clean clone after the settings change (commit f7ff160)
     - +0.379 / +0.100
     - 0.00
     - +0.049 / +0.048
     - 0
     - 0
     - 293,688 / 295,714
     - r19-settings-apart.rst
   * - r20
     - release 2.0, global route of the first placement
     - +1.376 at placement
     - 0.00
     - +0.116
     - 774
     - not run
     - not reached
     - r20-compact-trials.rst
   * - r20
     - release 2.0, sign-off of the second placement, failed on a fault and the record
     - +0.871
     - 0.00
     - +0.059
     - 0
     - 0
     - 287,525
     - r20-compact-trials.rst
   * - r22
     - one make compact-signoff of release 2.0 from a clean clone (commit 42e6d12)
     - +0.871
     - 0.00
     - +0.059
     - 0
     - 0
     - 287,525
     - r22-release-2v0.rst
   * - r23
     - release 2.1 with the spare field, trial at placement and sign-off, failed on the record only
     - +0.868
     - 0.00
     - +0.076
     - 0
     - 0
     - 292,031
     - r23-spare-trial.rst
   * - r23
     - release 2.2 on r23's release 2.1, sign-off, failed on the record only
     - +0.868
     - 0.00
     - +0.076
     - 0
     - 0
     - 292,031
     - r23-spare-trial.rst
   * - r25
     - release 2.1 from a clean clone (commit 7111b19), stopped at global routing by a held spare flop
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - r25-spare-flop-overlap.rst
   * - r24
     - releases 1.0, 1.1 and 2.0 rebuilt from a clean clone (commit 1e1e147, then 92d99f7), equal to their digests
     - +0.379, +0.100, +0.871
     - 0.00
     - +0.049, +0.048, +0.059
     - 0
     - 0
     - as runs r12, r17 and r22
     - r24-rebuild-1v0-1v1-2v0.rst
   * - r26
     - release 2.1, one make spare-signoff from a clean clone (commit cc93b6e)
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 0
     - 292,300
     - r26-releases-2v1-2v2.rst
   * - r26
     - release 2.2 on r26's release 2.1, route failed on a blocked spare, then sign-off failed on slew (commit b689053)
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 1 (router), then 0
     - 292,300
     - r26-releases-2v1-2v2.rst
   * - r27
     - releases 2.1 and 2.2, one make from a clean clone (commit fd3f2e1), stopped by the session's end in release 2.2's hand-off views
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 0
     - 292,300
     - r28-one-command-2v1-2v2.rst
   * - r28
     - releases 2.1 and 2.2, one make spare-signoff metal-eco-signoff from a clean clone (commit 2bfd2ea), both signed off, equal to run r26's digests
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 0
     - 292,300
     - r28-one-command-2v1-2v2.rst
   * - r29
     - releases 2.1 and 2.2, one make spare-signoff metal-eco-signoff from a clean clone (commit 1aa0c88), route stage once, equal to run r26's digests
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 0
     - 292,300
     - r29-one-command-final.rst
   * - r30
     - trial of release 2.2's RTL at 11.111 ns, placement (delay target 9,400 ps)
     - +0.710
     - 0.00
     - +0.111
     - not run
     - not run
     - 272,215 without taps
     - r30-fast-trial.rst
   * - r30
     - the same trial after the tree and global routing with repair
     - -0.060
     - -0.18
     - +0.043
     - 0
     - not run
     - not measured
     - r30-fast-trial.rst
   * - r31
     - first build of release 3.0 at 11.111 ns (commit a18ad7a with the RTL patches of 66b2c81), placement
     - +1.153
     - 0.00
     - +0.110
     - not run
     - not run
     - 284,975 without taps
     - r31-release-3v0.rst
   * - r31
     - the same build at sign-off, slew on the scan_mode net and the trunk current rule missed
     - +0.539
     - 0.00
     - +0.052
     - 0
     - 0
     - 307,619
     - r31-release-3v0.rst
   * - r32
     - release 3.0 with the clock rules and the slew stage, six attempts, sign-off pass (commit 52e5e20)
     - +0.637
     - 0.00
     - +0.064
     - 0
     - 0
     - 308,729
     - r32-release-3v0-closure.rst
   * - r33
     - release 3.0, one make from a clean clone (commit 8375f21), stopped in the slew stage on repeaters named in another order
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - r33-clean-clone-naming.rst
   * - r34
     - release 3.0, one make fast-signoff from a clean clone (commit 52e5e20), signed off, equal to run r32's digests
     - +0.637
     - 0.00
     - +0.064
     - 0
     - 0
     - 308,729
     - r34-one-command-3v0.rst
   * - r35
     - release 2.2 from RTL with the fixes, with the slew and antenna stages after the post-route ECO, signed off
     - +1.093
     - 0.00
     - +0.052
     - 0
     - 0
     - 301,149
     - r35-releases-2v2-3v0.rst
   * - r35
     - release 3.0 with the fixes, with the skew stage after the post-route ECO, signed off
     - +0.443
     - 0.00
     - +0.068
     - 0
     - 0
     - 317,605
     - r35-releases-2v2-3v0.rst
   * - r36
     - release 2.2 with the stop kept in a capture, signed off
     - +1.098
     - 0.00
     - +0.066
     - 0
     - 0
     - 304,780
     - r36-releases-2v2-3v0.rst
   * - r36
     - release 3.0 with the stop kept in a capture, signed off
     - +0.154
     - 0.00
     - +0.045
     - 0
     - 0
     - 321,983
     - r36-releases-2v2-3v0.rst
   * - r37
     - releases 2.2 and 3.0 from a clean clone, compared by digest, not signed off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r37-clean-rebuild.rst
   * - r38
     - release 1.0 by make signoff from a clean clone, signed off
     - +0.357
     - 0.00
     - +0.048
     - 0
     - 0
     - 293,690
     - r38-clean-signoff-1v0-2v1.rst
   * - r38
     - release 1.1 by make signoff from a clean clone, signed off
     - +0.086
     - 0.00
     - +0.047
     - 0
     - 0
     - 295,840
     - r38-clean-signoff-1v0-2v1.rst
   * - r38
     - release 2.0 by make compact-signoff from a clean clone, signed off
     - +0.871
     - 0.00
     - +0.059
     - 0
     - 0
     - 287,520
     - r38-clean-signoff-1v0-2v1.rst
   * - r38
     - release 2.1 by make spare-signoff from a clean clone, signed off
     - +0.765
     - 0.00
     - +0.064
     - 0
     - 0
     - 292,300
     - r38-clean-signoff-1v0-2v1.rst
