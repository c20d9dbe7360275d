=========================
sdadc_dbe design review
=========================

The specification was reviewed before design work by readers who had only
the requirements and the specification, and who worked concrete cases
through it to find faults they could show. Findings R1 to R12 come from that
review. Findings S1 to S6 come from a second review of the same kind, of the
decisions that later fixed the interfaces between units. Findings T1 to T4
come from a review of the signed-off block of run r06, and E1 to E4 from a
review of the plan for the release 1.1 ECO. Findings C1 to C5 come from a
review of the same kind of the plan for release 2.0, the compact outline,
M1 to M5 from one of the plan for releases 2.1 and 2.2, the spare field
and the metal-only ECO on it, and G1 to G8 from one of the plan for release
3.0, the 90 MHz speed grade.
Every finding was fixed in the specification as stated, and each row names
the reference model test, testbench run (by its ``+test`` name), flow script
or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Macro read data is gone about 1 ns after the macro's next rising
       edge, and the Liberty has only falling-edge arcs. A macro clocked
       1 ns early has every read register sample collapsed data, while STA
       shows 6 ns of hold slack and zero-delay simulation passes.
     - No early macro clock. Read registers sit beside ``dout`` inside the
       SRAM wrapper, clocked at most 0.1 ns after the macro's clock pin at
       ss and ff. A macro moves only together with its read registers.
     - Skew script, read-register check at ss and ff after the tree
   * - R2
     - high
     - With ``presetn`` released before ``rst_core_n``, the first
       configuration request is raised while the core is in reset and is
       never taken, so the bridge and APB hang. After a core reset alone
       the core runs on defaults while the registers read back programmed
       values.
     - ``rst_core_n`` is synchronized into pclk. While the core is in
       reset, the pclk side holds its request low and ends core accesses
       with ``pslverr``, and it resends the whole configuration when the
       core leaves reset. ``rst_core_n`` is low for at least 3 pclk + 2
       clk_core cycles.
     - Bench runs ``resets`` (both release orders, read-back after a core
       reset) and ``reset_sweep`` (a core reset in every cycle of a
       transfer)
   * - R3
     - high
     - No headroom at negative full scale. A CIC step from 0 to -32768
       through a half-band with negative outer taps gives -33792, which
       wraps to +31744 in 16 bits. The LMS error reaches -34304 and wraps,
       so its sign is wrong.
     - Every filter width comes from its exact bound, checked on the worst
       step (+7 words to -8 words). ``hb2`` saturates to the 16-bit delay
       line and ``bb_if`` to the port. The LMS takes the sign of a 17-bit
       error by an exact comparison.
     - Model tests ``test_worst_step_has_no_wrap``,
       ``test_full_scale_negative_and_mixed_words`` and
       ``test_error_never_wraps_at_negative_full_scale``. Bench run
       ``data_steps``
   * - R4
     - medium
     - Two configuration writes and then a replay command. The second
       write waits for the first handshake while the command takes another
       path and starts up to 75 ns before its configuration arrives.
     - One ordered handshake carries configuration writes, commands and
       reads, one at a time in APB order.
     - Bench run ``ordering``
   * - R5
     - medium
     - ``presetn`` one pclk cycle after a coefficient load loads a default
       or mixed code into a trim. A core reset one cycle after the
       acknowledge returns 0 with OKAY.
     - Transfer data registers are loaded only at transfer start, are
       reset by neither reset, and are sampled once, when the synchronized
       request or acknowledge first reads 1.
     - Bench run ``reset_sweep``, checking the value carried
   * - R6
     - medium
     - A monitor event sets a clk_core flag that reaches pclk only when
       software reads status, so an interrupt-driven driver never sees it.
     - Each kind of core event steps a Gray code of three toggles into a
       sticky pclk bit, cleared by writing 1. ``irq`` is the OR of the
       enabled bits.
     - Bench run ``monitor``, in which a monitor event, a capture done and
       a re-phase each raise ``irq`` without a status read, and run
       ``event_pairs`` (releases 2.2 and 3.0), in which two events of one
       kind closer than a pclk period raise it
   * - R7
     - medium
     - With both buffers full, a third capture never starts or overwrites
       a buffer in replay, so the LMS gets a mix of two captures.
     - Buffer states free, filling, full and replay, a release command,
       ``pslverr`` on a capture with no free buffer, and no capture into a
       buffer in replay or being read.
     - Model test ``test_three_captures_with_replay_running``. Bench run
       ``capture``
   * - R8
     - medium
     - A capture that spans a monitor event is replayed later without the
       freeze, so the LMS moves the trims on samples that live operation
       ignored, by up to the step times the frozen span.
     - A monitor event while filling abandons the capture and raises the
       capture-abandoned event.
     - Model test ``test_overload_during_capture_abandons``. Bench run
       ``capture``
   * - R9
     - medium
     - At 45% and 10 to 12 um² a cell the core is 2.59 to 2.63 mm wide,
       while two capture macros and the delay-line pair side by side need
       about 2.59 mm.
     - The delay-line pair sits between the capture rows and may overlap
       their x range, so the outline is limited by height. The outline
       script checks the height fit.
     - Height and width fit in ``flow/floorplan.py`` at the first scan
       netlist, floorplan picture in the run records
   * - R10
     - medium
     - APB and scan pins in the middle of the north and south edges land
       over the capture rows, whose 20 um strip carries about 29 met3
       tracks against 89 APB nets.
     - APB pins east of the north capture row, about 1.6 to 2.0 mm from
       the west edge, with ``apb_regs`` and ``cdc_bridge`` behind them.
       Scan pins east of the south row.
     - ``flow/check_floorplan.py`` in CI, pin sides and ranges
   * - R11
     - medium
     - East registers are at least 2.7 mm from the clock pin. A stock tree
       of ``clkbuf_4`` or ``clkbuf_8`` gives about 5 ns of insertion
       against the 3.5 ns limit.
     - Clock mux at the pin, ``clkbuf_16`` spine on the centreline, gates
       at its taps, one leaf level, and insertion reported after every
       tree build. The spine is routed at default width, since the
       post-route ECO cannot keep a wide non-default rule.
     - Insertion report after the tree in every run, sign-off ``clocks``
   * - R12
     - medium
     - An LMS error formed with the unsigned trim code drives every
       coefficient to code 0 when there is no tone in d, so no negative
       correction is reachable.
     - The error uses c_k - 512.
     - Model test ``test_lms_converges_to_both_signs``. Bench run ``lms``
   * - S1
     - medium
     - After a reset, resending CTRL with its enables before the other
       settings lets the LMS, tone and monitor run on default settings for
       several round trips.
     - The resend order is CTRL with enables clear, TONE, REF_DELAY,
       LMS_STEP, MON_CFG, COEF_LOAD_A, COEF_LOAD_B, then CTRL with its
       value.
     - Model tests ``test_defaults_and_first_resend`` and
       ``test_core_reset_keeps_copies_and_resends``. Bench run
       ``ordering``
   * - S2
     - medium
     - A capture that starts during the LMS freeze records samples that
       live operation ignored, as in R8.
     - A capture fills only while the freeze is clear. A command during the
       freeze stays armed, and a capture at next chirp uses the first chirp
       after the freeze.
     - Model test ``test_capture_command_during_freeze``. Bench run
       ``capture``
   * - S3
     - medium
     - A reset of one side alone leaves the two ends of an event toggle
       unequal, so a false core event sets IRQ_STATUS.
     - A toggle change is not taken as an event while either side is in
       reset, or for 4 pclk cycles after the pclk side sees the core leave
       reset. In that window the pclk comparison register follows the
       synchronized toggle.
     - Bench run ``monitor``, each reset alone with IRQ_STATUS checked. At
       every allowed reset length the toggle reset reaches pclk while the
       core is still seen in reset, so the 4-cycle tail acts only on a real
       event. The same run sends a second chirp 5 cycles after a core reset
       ends and checks that its re-phase, which reaches pclk inside the
       tail, is lost while the frame takes the new phase.
   * - S4
     - high
     - The spine reaches the east taps about 2.7 ns after the pin, so port
       registers and flops on taps at different distances differ by more
       than the 0.6 ns skew limit.
     - The trunk runs to the centre of the registers and a balanced tree
       fans out from there, so that the port registers and every flop
       outside the schedule are within 0.6 ns. The tree is balanced again on
       the global route, and the post-route ECO trims it into 0.45 ns on
       extracted parasitics (T1).
     - Clock report (``flow/clock_report.tcl``) after the tree, the global
       route, detailed routing and on the final database, at ss and ff
   * - S5
     - low
     - A coefficient load during the freeze that waited for the freeze to
       end would be lost or applied late without notice.
     - The freeze blocks only LMS updates. A coefficient load always takes
       effect, during the freeze too.
     - Model test ``test_coefficient_load_during_freeze``. Bench run
       ``ordering``
   * - S6
     - medium
     - After a re-phase, half-band histories from the old time grid mix with
       the new one, so the output depends on history and differs between
       channels.
     - The first chirp after a core reset and every re-phasing chirp
       restart the frame, clear the half-band histories and restart the FIR
       fill counter. A chirp a multiple of 16 cycles after the previous one
       changes nothing.
     - Model test ``test_rephase_and_restart_window``. Bench run
       ``rephase``, compared with the model
   * - T1
     - high
     - The routed clk_core tree of run r06 had 0.912 ns of skew at ss
       before the post-route ECO, which reached 0.570 ns only by padding 60
       leaves and SRAM ports. Any later change to the routed database can
       undo that.
     - Tree nodes keep clear of the macros on the side of their sinks,
       the tree is balanced on the global route into 0.3 ns, and the ECO
       trims into 0.45 ns, which leaves 0.15 ns of the limit for later
       changes.
     - Clock report after every stage, and the before-and-after table of
       the closure run record
   * - T2
     - medium
     - The clock trunks are routed at default width, not with the planned
       wide rule, so nothing showed that their current is within the kit's
       rule. The first-level net east of the root carried 111% of the RMS
       rule of its 0.14 um pin wires.
     - A node heavier than 0.3 pF gets a twin that takes half its loads,
       and ``flow/trunk_current.tcl`` holds every trunk, feeder and
       first-level net to the kit's average and RMS rules.
     - ``make trunk-current`` in ``make signoff``, and the specification's
       section on trunk current density
   * - T3
     - medium
     - The integration notes gave the external delays against clk_core at
       the block's pin, while the constraints count them from the mean
       clk_core arrival at the registers, about 2.7 ns later at ss.
     - The notes give the budgets against the mean register arrival and
       list the pin-to-register insertion at ss, tt and ff.
     - ``make model-check``, which compares the Liberty models with flat
       timing for every port group
   * - T4
     - medium
     - Three mutants survived the bench (the scan input of the pclk mux,
       the FIR word-index reset value and a stale LMS_STEP transfer
       register), and were argued in prose only.
     - A scan capture phase in the ``registers`` run and a step-timing
       check in the ``lms`` run kill two. ``make formal`` proves that the
       third changes no FIR output.
     - Mutants check, ``make formal``
   * - E1
     - high
     - Chains 0, 1 and 5 hold 371 flops and the others 370, and only chain
       5 has a pclk segment. The new pclk flop makes chain 5 372 long, and
       the new clk_core flop can at best raise one 370 chain, so the chains
       would spread by 2.
     - ``eco/scan_join.py`` puts the pclk flop into chain 5's pclk segment
       and the clk_core flop into the 370 chain where it adds the least
       wire, then moves chain 5's last clk_core flop to the end of the 370
       chain whose end is nearest (wiring only). The chains are 371 x5 and
       370 x3.
     - ``make floorplan-check`` and ``make scan-sim`` (with chain order) on
       the release 1.1 build, in ``make signoff``
   * - E2
     - medium
     - Copying the whole cone of ``run_length``, ``run_sign``, ``hit_q``
       and the bit-3 read and resend paths adds about 450 to 550 cells,
       because no start gate name matches, so a bound of 300 added cells
       cannot hold.
     - ``eco/patch_netlist.py`` reuses every start net that a proof shows
       equal to a net of the new cone. The bound is 600 added cells.
     - Goals ``cells_added`` and ``cells_moved`` of the release 1.1
       sign-off configuration
   * - E3
     - low
     - A goal bounds a figure of the run, and no own script's pass is one,
       while ``make signoff`` ran the own scripts on release 1.0's build
       only, so the reset simulation would have read release 1.0's netlist.
     - Goals only on ``cells_moved`` and ``cells_added``. ``make
       eco-signoff`` runs every own script again in the patched tree, whose
       build folder is the ECO's, and a miss there is listed in
       signoff/pending under the project's own key. The model check takes
       its flat database as an argument, since in the patched tree its
       script resolves to the project checkout, whose settings name release
       1.0's database (run r16).
     - The own-script loop of ``make signoff`` on both builds
   * - E4
     - low
     - ``make eco`` is already release 1.0's post-route repair stage, whose
       database decides when the final database is rebuilt, so a second
       rule of that name would merge with it.
     - The ECO is ``make monitor-eco`` with its own build folder,
       build/sdadc_dbe_1v1.
     - A clean ``make signoff`` that rebuilds release 1.0 within its record
       and then builds and signs off the ECO
   * - C1
     - high
     - Sixteen Tcl and five Python stages read ``flow/settings.tcl``, and
       the build folder took the top module's name. A second outline of
       the same top module would have its floorplan script read release
       1.0's netlist and frozen core and write into release 1.0's build
       folder, and a change to every script for release 2.0 would rebuild
       both releases. Release 1.0's floorplan check wants both delay-line
       macros in R0 on the centreline, so it fails on a stacked column.
     - A first change on its own, in which the flow reads its settings
       from ``FLOW_SETTINGS`` (release 1.0's file by default) and names
       the build folder apart from the top module. Release 2.0's outline,
       macro places, pin map, floorplan check and balance rule live in its
       own settings and scripts, or behind settings whose defaults leave
       release 1.0 as it is. Release 1.0's check stays.
     - Releases 1.0 and 1.1 rebuilt from a clean clone after that change
       and compared with their digests by ``make digest-check`` (run r19)
   * - C2
     - high
     - A capture row held to 1.39 mm puts its two macros 24 um apart,
       which leaves about 14 um of rows between the halos for ``clk0`` of
       the east macro and the port-1 ties, against the 60 um that the
       project keeps between SRAMs. Rows under 14 um take no tap. At about
       70% starting utilization, release 1.0's outline rule rounds the
       core up to a die of 2,603,102 um², over the target of 2.60 mm².
     - 60 um between SRAMs, 60.26 um on the site grid. The outline is
       sized from the die-area target at 1.6, the core height rounded down
       to whole rows and the width up to whole sites: core
       2019.40 x 1251.20 um, die 2039.64 x 1272.96 um (2,596,380 um²,
       1.602, run r20). Across the core lie 20.24 um of rows, a
       1426.46 um capture row, a 60.26 um channel, the 479.78 um column and
       32.66 um of rows. The floorplan script fails on any die over the
       target.
     - ``flow/compact/check_floorplan.py`` (macro spacing, row widths, die
       area), with its fault ``compact_macro_spacing``. Sign-off's
       placement and tap checks
   * - C3
     - medium
     - A rebuild of release 1.0 on another host of the same kind, with no
       script changed, padded 2 early leaves in the post-route ECO instead
       of 4 (run r13). A committed digest of its final DEF would fail
       there and could not tell a real change from host noise. Moving
       release 1.0 to a new balance rule would change its pads by design.
     - The digests record the host's CPU model and thread count, and a
       difference on another host is reported with the clock figures of
       both builds. Release 1.0's balance rule and windows stay, and the
       rule with a margin and a guard is release 2.0's alone.
     - ``make digest-check`` against ``runs/digests.tsv``, seen to fail by
       ``make digest-fault`` on a DEF with one cell moved
   * - C4
     - medium
     - Release 1.0's 76 west pins span 510 um at 6.8 um pitch, and the
       compact centre band is about 370 um tall, so the pins either sit
       beside the north capture row or overrun the band.
     - The west pins keep release 1.0's order at the widest pitch that
       keeps the longer side one track inside the centre band, with
       ``clk_core`` on the band's middle (4.389 um, each pin on the
       nearest met3 track, 489.26 to 818.38 um in run r20). That map is
       release 2.0's interface, which the integration notes require of the
       modulator.
     - Release 2.0's floorplan check (west pins in order within the centre
       band, ``clk_core`` on its middle). The pin table of release 2.0 in
       the integration notes
   * - C5
     - low
     - The bands between the delay-line macros and the north and south
       core edges are 46.88 and 40.92 um tall (run r20), about 0.024 and
       0.021 mm² across the column and the rows east of it, while one MAC
       is about 22,000 um² (21,772 um² in the synthesized netlist of run
       r20). MAC2 and MAC3 do not fit beside the port-1 read registers, so
       both port-1 words must travel.
     - All four MACs and the frame's staging registers in the middle band
       and the east end of the centre band. The outer bands hold only the
       port-1 read registers and what the pins need. The 64 port-1 nets,
       which run 0.7 to 1.0 mm round the column on a full-cycle path after
       their read registers, are counted in the channel budget.
     - ``make compact-path-report``, named groups ``port1_mac2`` and
       ``port1_mac3``. The global-route congestion map of the channels
   * - M1
     - high
     - Every spare held dont_touch stops the scan stitch, which must
       connect the spare flops' scan pins, the tree builder, which moves
       every sink's clock pin, and shift-mode hold repair, which buffers
       their scan inputs (ODB-0370).
     - Spare gates, delay cells, diodes, ties and tie nets are dont_touch,
       and spare flops stay free. The field report checks that each spare
       flop's data input is still tied, its clock comes from an ungated
       leaf of its domain and its scan input from the chain's previous
       element.
     - Release 2.1's build through the tree and hold repair (runs r23 and
       r25). ``make field-report``, and its fault
       ``floating_spare_input`` in sign-off
   * - M2
     - high
     - Release 2.0 routes signals on met1 to met4 and clocks on met3 and
       met4. An incremental route of the routed database rips whole nets,
       moves neighbours and clock trunks whatever their wire type, and
       stops at old guides when the top layer is lowered, so via3 to met5
       would change.
     - The changed nets are routed in a scratch session read from the DEF,
       with every other net held as special wiring, on met1 to met3, and
       their wiring is spliced into the patched database. A changed net
       whose old wiring reached met4 stops the stage. A held neighbour that
       blocks a spare's pin is routed again with the changed nets on met1
       to met3 (run r23).
     - Sign-off's [frozen] table of release 2.2 with layers via3, met4, via4
       and met5. ``make metal-compare``, and its fault
       ``changed_upper_wire`` in sign-off
   * - M3
     - medium
     - A gate after the ``mod_tone`` port register makes the pin depend on
       two registers, against the rule that only the ``scan_mode`` gate
       follows a port register, and it can glitch when both change on one
       edge.
     - The gate is on the register's input. ``mod_tone_q`` takes the tone
       only while ``mod_reset_request`` and ``mod_reset_q`` are both low, so
       ``mod_tone`` falls on the edge on which ``mod_reset`` rises and stays
       0 in the first cycle after it falls, which a one-cycle monitor reset
       would otherwise fill with the old tone's last bit.
     - Bench run ``tone_gate``. The path report's ``mod_tone`` output path
       of release 2.2
   * - M4
     - medium
     - A restart raised in the first cycle after ``mod_reset`` falls puts
       phase 0 one cycle late. With a hold-off of 0, a capture armed during
       the freeze takes its first sample in that cycle, saves the old
       phase, and its replay references differ from the live ones.
     - The tone generator is held at phase 0 while ``mod_reset_q`` is high,
       by clearing its ``active`` register while ``mod_reset_request`` is
       high, so phase 0 is in place when ``mod_reset`` falls.
     - Bench run ``tone_restart`` (hold-off 0 and 7, replay against live
       references). Model tests of the restart and the armed capture
   * - M5
     - low
     - Clusters over the centre, middle and outer bands alone leave logic in
       the edge strips and the channel beside macro A 200 to 400 um from a
       spare, so the 150 um reach fails on the real build.
     - Clusters on a grid over the whole core, and more wherever logic is
       beyond 135 um at global placement, channels and edge strips
       included. The reach is measured from the logic cells, which are the
       cells of the synthesized netlist and the scan cells. The diodes,
       clock leaves and wire buffers that the flow adds on existing nets
       reach 397 um and are reported apart (run r23).
     - ``make field-report`` on release 2.1's build, and its fault
       ``removed_cluster`` in sign-off
   * - G1
     - high
     - The flow's synthesis delay target of 11,000 ps is the logic time of a
       12.698 ns cycle, and the compact and spare settings take it over
       unchanged. At 11.111 ns about 9.4 ns of logic remains, so synthesis
       would leave cones of 9.4 to 11 ns slow. The trial would count them
       as misses of the RTL and call for register stages and a new latency
       that a correct target does not need.
     - ``flow/fast/settings.tcl`` sets ``abc_delay_target_ps`` to 9,400,
       and the trial of release 2.2's RTL is synthesized with it.
     - The record of run r30, which states the delay target beside the
       worst endpoints by class
   * - G2
     - high
     - A placement exit of 5% of the period is looser than the loss seen in
       release 2.0, which went from +1.707 ns placed to +0.116 ns after
       repair at the global route and +0.871 ns at sign-off (runs r20 and
       r22). A placed slack of -0.55 ns would end near -1.4 ns, and one of
       +0.55 ns near -0.3 ns.
     - Trial placements repeat until the placed setup slack at ss is at
       least +0.9 ns. Run r30 placed release 2.2's RTL at +0.710 ns, so
       the RTL was changed before the build.
     - The records of runs r30, r31 and r32, placed slack against sign-off
       slack
   * - G3
     - high
     - A three-way coefficient split puts a third partial product into the
       accumulator's one-cycle sum, a four-operand 36-bit add, on the MACs
       where release 2.1's worst path (frame counter to MAC3, +0.765 ns)
       comes to about -0.82 ns at 11.111 ns.
     - Each MAC adds its three partial products in a register stage of its
       own (``partial_sum``), so the accumulator adds one product to
       itself. L becomes 285 cycles, and the specification states it.
     - The ``mac_accumulate`` group of release 3.0's path report (``make
       fast-path-report``). The testbench's latency check against 285
       cycles after every reset
   * - G4
     - high
     - The testbench fixes the minimum reset at 3 x 40 + 2 x 12.698 =
       145.4 ns and sweeps a reset over 24 core periods. At 11.111 ns the
       minimum is 142.2 ns, so no reset test runs at the minimum length,
       and the sweep ends about 256 ns after the reference edge, while a
       transfer between the clocks ends 280 to 320 ns after it.
     - Release 3.0's testbench derives the minimum length from the clk_core
       period it runs at (142.2 ns) and sweeps over
       ceil(320 ns / period) + 1 steps, 30 at 11.111 ns, spanning 320 ns.
       The specification states release 3.0's minimum.
     - Bench runs ``resets`` and ``reset_sweep`` of release 3.0 (``make
       fast-test``), at the minimum length and over the whole sweep
   * - G5
     - low
     - The half-cycle read budget took 2.3 ns of read slack at 12.698 ns,
       but the worst of run r12 is 1.823 ns (delay line B), so about 1.0 ns
       remains in the 5.56 ns half cycle at 11.111 ns.
     - The budget gives 1.8 ns at 12.698 ns and about 1.0 ns at 11.111 ns,
       as an estimate on the macros' typical Liberty.
     - The SRAM slacks of release 3.0's path report (``make
       fast-path-report``)
   * - G6
     - low
     - The baseline was release 2.0's +0.871 ns, but release 3.0 carries
       release 2.1's spare field, whose worst path has +0.765 ns, about
       -0.82 ns at 11.111 ns. A path misses at 11.111 ns when its slack at
       12.698 ns is under 1.587 ns.
     - The budgets and the trial use release 2.1's figure and that
       threshold.
     - The record of run r30, with release 2.1's figures beside the
       trial's
   * - G7
     - low
     - Utilization was said to rise from 72% of the rows, a figure that
       counts the macros as cells. The standard cells fill about 29% of the
       core outside the macros (287,525 of about 1,007,000 um² in release
       2.0).
     - The standard-cell share of the core outside the macros is the figure
       reported and judged.
     - The share printed by ``flow/fast/path_classes.tcl`` (``make
       fast-trial``), 27.0% in run r30
   * - G8
     - low
     - The CIC integrators and half-band accumulators were counted among
       the recurrences, but the CIC stages are non-recursive and the
       half-bands have no accumulator. Only the LMS update and the MAC
       accumulators recur.
     - Only those two stay one-cycle recurrences, so a register stage is an
       allowed fix in the CIC and the half-bands.
     - The path classes of run r30, with no CIC or half-band path within
       2.5 ns
