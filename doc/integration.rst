=========================
sdadc_dbe integration
=========================

The chip has one ``sdadc_dbe`` for each of its four receive channels. You
place each copy unmodified, in R0, with its west edge abutting its channel's
modulator and its east edge facing the baseband FFT block across a routing
channel. APB and the resets enter from the north and the scan ports from
the south. Behaviour at the ports is specified in *sdadc_dbe interface*,
and the register map is in its section Registers.


Placement
=========

The block is a rectangle of 2538.28 x 1588.48 um, frozen at RTL freeze,
with its origin at the lower left corner. Its cells, wells and taps stay
10.12 um inside the west and east edges and 10.88 um inside the north and
south edges, so a neighbour can abut any edge without a halo. The abstract
blocks met1 to met4 over the whole outline, and met5 carries only the
supply straps, so no chip-level signal may cross the block.

=====  =============================================================  ==============================================
Edge   Neighbour                                                      What the top must leave free
=====  =============================================================  ==============================================
West   The modulator, abutted                                         Nothing. The modulator's met3 pins meet the
                                                                      block's at the same y, and its met5 supply
                                                                      straps meet the block's strap ends.
East   Routing channel to the baseband block                          Access on met3 to the 18 pins, and met5 to
                                                                      every strap end
North  APB and reset nets from the MCU subsystem                      Access on met2 between x = 1600 and 2000 um
South  Scan nets from the tester                                      Access on met2 between x = 1600 and 1700 um
=====  =============================================================  ==============================================

Every pin is a rectangle on the edge, 1 um deep, and is reached from
outside on its own layer. The table gives the centre of each pin along its
edge (y on the west and east edges, x on the north and south edges), from
bit 0 to the highest bit. Pins stand on routing tracks, so neighbours in a
bus can be a track closer or further apart than the nominal pitch, and the
table then gives the smallest and largest spacing. The abstract gives every
pin's exact position.

.. include:: integration_figures.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

Each signal pin of the abstract carries the gate area (inputs) or diffusion
area (outputs) that it reaches inside the block, so that the chip's antenna
check sees the block's side of every net. ``paddr[1:0]`` are not read and
carry none.


Clocks and port budgets
=======================

==========  =========  ===================================================
Clock       Frequency  Source and relation
==========  =========  ===================================================
clk_core    78.75 MHz  The modulator's clock divided by 8, from the west
pclk        25 MHz     MCU subsystem, asynchronous to clk_core
scan_clk    20 MHz     Tester, scan shift only
==========  =========  ===================================================

Every port is registered inside the block, so no path runs from one port to
another. The block was closed against these budgets outside it:

=====================  ==========  ===============  ===========  ======
Interface              Clock       External delay   Driver       Load
=====================  ==========  ===============  ===========  ======
West inputs            clk_core    5.7 ns           ``buf_2``
West outputs           clk_core    5.1 ns                        10 fF
East outputs           clk_core    6.4 ns                        20 fF
APB inputs             pclk        20 ns            ``buf_2``
APB outputs            pclk        18 ns                         20 fF
Scan inputs, outputs   scan_clk    20 ns            ``buf_2``    20 fF
=====================  ==========  ===============  ===========  ======

The clock ports are driven by ``clkbuf_4``. Every minimum external delay
is 0.

Note that each external delay counts from the clock's arrival at the
block's registers, not from the clock at the block's pin. The constraints
take one reference register whose clock arrival is nearest the mean of all
registers, and count a maximum delay from its late arrival and a minimum
delay from its early arrival. Counted from the clk_core edge at the
block's pin, a west input may therefore arrive as late as 5.7 ns after the
late reference arrival, and must hold until the early reference arrival.
The table gives these arrivals, measured from the clock at the block's pin,
together with the mean over all registers and the latest register clock
pin, in ns.

.. include:: integration_figures.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

The modulator and the baseband block must be clocked so that they meet
their budgets against the block's registers. With the modulator's launch
clock at the block's clk_core pin, the modulator gains the reference
arrival in setup on west inputs and loses it on west outputs, and the same
holds for the baseband block's capture of the east outputs. All four
channels take clk_core from one reference, so their outputs stay on one
time grid.


Timing models
=============

Each corner and mode has an early and a late model. Read the early model
with ``read_liberty -min`` and the late one with ``read_liberty -max`` for
the same corner. The late model serves setup and the early model hold, and
both carry the block's own 5% on-chip variation and its port arcs at the
constraints' driver transitions and with no load.

Each clock pin carries two clock insertion arcs, ``min_clock_tree_path``
and ``max_clock_tree_path``, for the rising and the falling clock edge.
They give the earliest and the latest clock arrival at the block's
register and SRAM clock pins, counted from the clock at the block's pin
and without a driver. The early model carries them at the early derate
and the late model at the late derate, so a timer that reads both models
takes the earliest arrival from the early model and the latest from the
late one. The clock table above gives the reference register and the mean
instead, which is what the port budgets count from.

The models are written from the constraints with every port budget at zero
and without the drivers' delay, because a timing model counts a driving
cell's delay into every arc and hides hold misses at the top. OpenROAD's
``write_timing_model`` also leaves out ``set_timing_derate``, so each arc
and each clock insertion is timed once with the derates and once without,
and the difference is added to the model's value. Arcs that the
constraints bound by ``set_max_delay`` (``rst_core_n``, ``presetn`` and,
in the functional mode, ``scan_in``) keep OpenROAD's value. Time them at
the top as the block does, bounded to 12 ns without clock latency.

``make model-check`` reads each corner's models in place of the block, in
a top that holds only the block and the budgets, drivers and loads of the
constraints, and compares the worst setup and hold slack of each port group
with the flat timing of the routed block on its hand-off SPEF. It also
times the routed block on the stand-alone SDC and compares it with the
same flat timing. Every clock insertion value of both models is compared
with the flat block's earliest or latest register clock arrival on the
model's side, counted from the arrival at the clock port's loads, so that
the SDC's driving cell is left out. A difference above 30 ps fails. The
tolerance covers four known effects:

* The top moves every budget to the block's clock pin with the figures of
  one reference register that serves all three corners, while the flat
  timing picks the register at each corner. The stand-alone SDC, which
  names that register, moved a slack by up to 14 ps in run r12.
* The models' checks are single values for each transition, while the flat
  timing takes each path at its own data and clock transitions. Together
  with the reference register, this moved a slack by up to 23 ps (scan
  inputs, setup at ss) in run r12.
* The top's drivers carry no derate, which is below 3 ps.
* The flat insertion leaves out the wire from the clock port to its first
  load together with the driver's delay, while the model counts that wire.

A model error large enough to matter exceeds it: a lost derate moves the
slack of every port group by 0.2 to 0.6 ns at ss, and a clock driver
counted into every arc moves it by about 40 ps at ss. A lost derate moves
each clock insertion by 5% of its value, which exceeds the tolerance
wherever the insertion is above 0.6 ns, as every arrival in the clock
table is.

.. include:: integration_figures.inc
   :start-after: .. model-start
   :end-before: .. model-end


Power
=====

The block's supply pins are its horizontal met5 straps, ``VDD`` and
``VSS``, which alternate across the core. Signals inside the block use met1
to met4, and met4 carries the block's own straps under met5.

.. include:: integration_figures.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

The straps end 10.12 um inside the west and east edges. Join every strap at
both ends on met5, across that margin: the modulator's straps meet them at
the west edge, and the chip grid in the east channel meets them at the east
edge. The one shortened ``VDD`` strap stops inside the block, so it is fed
from the west only.

The specification limits the static drop to 2% of 1.80 V (36 mV) on each
rail, from the chip's supply to the cells, so the block's drop and the chip
grid's drop add and share that limit. Sign-off measures the block's own drop
with every strap held at the supply along its whole length. A strap that is
fed only at its ends drops further along its length, and the table gives
that drop for a strap with its even share of the rail current, fed at both
ends and fed at one end. These are estimates from the strap's resistance,
without the met4 mesh that also carries the current.

.. include:: integration_figures.inc
   :start-after: .. power-start
   :end-before: .. power-end

Feed every strap at both ends, and keep the chip grid's drop to the strap
ends within the share left after the block's own drop and the drop along
the strap. The macros' power in the analysis comes from their Liberty
views and is above the specification's figures for IR analysis (8 mW for
each 512x32 and 5 mW for each 256x32), so the drop is an estimate on the
safe side.


Resets and configuration
========================

==============  =================================  ============================================
Reset           Minimum length                     Note
==============  =================================  ============================================
``rst_core_n``  3 pclk + 2 clk_core cycles         clk_core must run whenever it is high
                (145.4 ns)
``presetn``     3 pclk + 2 clk_core cycles
                (145.4 ns)
==============  =================================  ============================================

Both resets are asynchronous and active low, and either may be released
first. The lengths and what each reset does alone are specified in
*sdadc_dbe specification*, section Resets. After either reset the block
resends its whole configuration from the pclk copies to the core, which
takes about 1.9 us (48 pclk cycles) and at most 2.24 us (56 pclk cycles).
APB accesses that need the core wait until the resend is done, and the
order of the resend is given in *sdadc_dbe interface*, section Resend.
Software does not need to rewrite the configuration after a core reset.

The frame phase is set by the first chirp after a core reset, so every
channel must see the same ``mod_chirp`` words to keep its outputs aligned.
The latency from the west port to the east port is 284 clk_core cycles
(285 in release 3.0) after every reset.


Scan
====

Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and scan_clk at
20 MHz, and every flop and SRAM port is then clocked by scan_clk through
the clock muxes at the clk_core and pclk roots. Keep ``scan_mode`` at 0 in
functional operation. While it is 1, ``mod_reset`` is held high and the
tone and trims at their reset values, so shift activity never reaches the
modulator.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. A full load takes as
many shift cycles as the longest chain has flops, so the tester shifts a
filler bit first into each shorter chain.

.. include:: integration_figures.inc
   :start-after: .. scan-start
   :end-before: .. scan-end

Chain 5 starts with the pclk flops and passes to the clk_core tree through
the block's only lockup latch (``sky130_fd_sc_hd__dlxtn``), which adds no
shift cycle. The full order of every chain is in the scan chain list of
the hand-off views.


Hand-off views
==============

Every view is built by the Makefile from a clean checkout. Paths are under
``build/sdadc_dbe`` for release 1.0. ``make monitor-eco`` builds the same
views of release 1.1 under ``build/sdadc_dbe_1v1/work/sdadc_dbe``, with the
same names, and its scan chain list there replaces release 1.0's. Release 1.1
keeps release 1.0's pins, pin order and outline, which its sign-off checks
against release 1.0's database. Its timing models and SPEF are written from
its own database, so take every view of one release together.

==========================  ==============================================  ===================  ==========================================
View                        Path                                            Make target          Content
==========================  ==============================================  ===================  ==========================================
GDS                         ``final.gds``                                   ``make gds``         Routed layout with cells and macros
LEF                         ``handoff/sdadc_dbe.lef``                       ``make handoff``     Abstract with pins, antenna areas,
                                                                                                 obstructions on met1 to met4 and the met5
                                                                                                 supply pins
Liberty, functional         ``handoff/sdadc_dbe_CORNER_SIDE.lib``           ``make handoff``     Port arcs and clock insertion at ss, tt
                                                                                                 and ff, early and late
Liberty, scan shift         ``handoff/sdadc_dbe_shift_CORNER_SIDE.lib``     ``make handoff``     The same in the shift mode
Netlist                     ``handoff/sdadc_dbe.v``                         ``make final``       Verilog of the routed block, with scan
Netlist with supplies       ``handoff/sdadc_dbe_power.v``                   ``make final``       The same with ``VDD`` and ``VSS``, for
                                                                                                 chip-level LVS
SPEF                        ``handoff/sdadc_dbe_CORNER.spef``               ``make handoff``     Parasitics at ss, tt and ff
SDC                         ``handoff/sdadc_dbe_func.sdc``,                 ``make handoff``     Stand-alone constraints of each mode
                            ``handoff/sdadc_dbe_shift.sdc``
Clock reference figures     ``handoff/clock_reference_MODE.tsv``            ``make handoff``     The figures of the clock table
Scan chain list             ``scan_chains.txt``                             ``make scan``        Every chain in shift order
==========================  ==============================================  ===================  ==========================================

The stand-alone SDC files are generated from the block's constraints by
``flow/handoff_sdc.tcl`` and source no other file. Each names its
reference registers by ``-reference_pin`` and lists, in a comment, their
arrivals from the clock pin at every corner. Every exception keeps its
comment. The generator reads the constraints with all three corners
loaded, takes each reference register from the constraints as the timer
holds them (``write_sdc``), and measures the arrivals with
``report_arrival`` at each corner, so it needs nothing from the sign-off
helper that the constraints source. The abstract is checked by
``make abstract-check``, which fails on a wrong size, a pin off its edge
or layer, a missing obstruction or a missing supply strap. The SRAM macros ship typical Liberty only, so every
timing figure that rests on them is an estimate.


Release 2.0
===========

Release 2.0 is release 1.1's function in a compact outline of
2039.64 x 1272.96 um, for a chip that needs each channel's copy in at most
2.60 mm² of die. You place it as you place release 1.0, unmodified in R0
with its origin at the lower left corner, between the same neighbours and
with the same core insets, clocks, port budgets, resets and register map.
Its floorplan is described in *sdadc_dbe specification*, section Floorplan
of release 2.0.

Every port keeps release 1.0's edge, layer and order, but the pins stand at
release 2.0's own positions, because the die is shorter. In the compact
chip the modulator's met3 pins must meet release 2.0's west pin map, given
in *sdadc_dbe interface*, section Pin positions of release 2.0, so a
modulator laid out against release 1.0's map does not abut release 2.0.
``clk_core`` enters on the west edge at y = 634.10 um, within the band
between the capture macro rows (y = 449.30 to 819.36 um), and the
modulator's clock output must meet it there.

=====  =================================================================
Edge   What the top must leave free in release 2.0
=====  =================================================================
West   Nothing. The modulator's met3 pins meet the block's at the y of
       release 2.0's west pin map, from 489.26 to 818.38 um.
East   Access on met3 to the 18 pins between y = 575.62 and 691.22 um,
       and met5 to every strap end
North  Access on met2 between x = 1457.90 and 1516.00 um
South  Access on met2 between x = 1477.68 and 1495.30 um
=====  =================================================================

The generated tables in the sections above describe release 1.0. Release
2.0's own tables follow, from its own build.

Figures of release 2.0
----------------------

Release 2.0 has release 1.0's ports, layers and pin order, and eight scan
chains whose longest has 371 flops, as in release 1.0. Its tables differ
in the geometry and in the timing that follows from it. The west pins
stand 4.08 or 4.76 um apart, and the APB and scan pins a few met2 tracks
apart. Every clock arrives earlier, pclk by the largest margin, and other
registers serve as the references. The shorter die has fewer and shorter
supply straps, and the workload power is a little lower. Release 1.1's
CTRL[3] register puts one more pclk flop ahead of chain 5's lockup latch.
What the sections above say about their tables holds for release 2.0's
tables too.

The pins of release 2.0:

.. include:: integration_figures_2v0.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

The clock arrivals from each clock pin, in ns, and the reference registers
that the port budgets count from:

.. include:: integration_figures_2v0.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

The timing models against the flat block, with the tolerance of the
section Timing models:

.. include:: integration_figures_2v0.inc
   :start-after: .. model-start
   :end-before: .. model-end

The supply straps, and the drop along them:

.. include:: integration_figures_2v0.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

.. include:: integration_figures_2v0.inc
   :start-after: .. power-start
   :end-before: .. power-end

The scan chains in shift order:

.. include:: integration_figures_2v0.inc
   :start-after: .. scan-start
   :end-before: .. scan-end

Hand-off views of release 2.0
-----------------------------

Release 2.0's views have the same file names as release 1.0's, under
``build/sdadc_dbe_compact`` in place of ``build/sdadc_dbe``, so the
hand-off views lie in ``build/sdadc_dbe_compact/handoff``. Build them from
a clean checkout with::

   make compact

which writes the patched copy of release 1.1 (``make eco-source``) and runs
every stage through the hand-off views under release 2.0's settings. A
single stage or view of the table above is built under the same settings
by its target with ``compact-`` in front, for example ``make compact-place``
or ``make compact-gds``. ``make compact-signoff`` builds the views, signs
release 2.0 off with its own configuration, whose limits are release
1.0's but for the die area, and runs the project's own checks on release
2.0's build.

Take every view of release 2.0 together, and never mix them with release
1.0's or 1.1's. The same file names describe a different outline, different
pin positions and their own timing.


Release 2.1
===========

Release 2.1 is release 2.0 with a field of spare cells in its base
layers, so it differs from release 1.0 as release 2.0 does, and its spare
flops add leaves to the clock trees and flops to the scan chains. Its
outline, pins and port budgets are release 2.0's, and its tables come from
its own build.

.. include:: integration_figures_2v1.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

.. include:: integration_figures_2v1.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

.. include:: integration_figures_2v1.inc
   :start-after: .. model-start
   :end-before: .. model-end

.. include:: integration_figures_2v1.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

.. include:: integration_figures_2v1.inc
   :start-after: .. power-start
   :end-before: .. power-end

.. include:: integration_figures_2v1.inc
   :start-after: .. scan-start
   :end-before: .. scan-end


Release 2.2
===========

Release 2.2 is built from RTL in release 2.1's outline, pins, supply straps
and spare field, so its tables differ from release 1.0's as release 2.1's
do. Its cells, timing models, clock arrivals, scan chains and power come
from its own build.

.. include:: integration_figures_2v2.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

.. include:: integration_figures_2v2.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

.. include:: integration_figures_2v2.inc
   :start-after: .. model-start
   :end-before: .. model-end

.. include:: integration_figures_2v2.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

.. include:: integration_figures_2v2.inc
   :start-after: .. power-start
   :end-before: .. power-end

.. include:: integration_figures_2v2.inc
   :start-after: .. scan-start
   :end-before: .. scan-end


Release 3.0
===========

Release 3.0 is release 2.2's function built again from RTL at 90 MHz in
release 2.0's outline, pins and power grid, with release 2.1's spare field.
The chip takes either grade in the same place, with the same pins and
keep-outs. clk_core runs at 11.111 ns, and the external delays of every
port stay the same in ns, so the modulator and the baseband block see the
same budgets as before. Its timing models, clock arrivals, scan chains and
power come from its own build. Its minimum reset length is 142.2 ns, and its
latency from the west port to the east port is 285 clk_core cycles.
Its views have release 1.0's file names under ``build/sdadc_dbe_3v0``, and
``make fast`` builds them from a clean checkout. Take every view of release
3.0 together, and never mix them with another release's.

.. include:: integration_figures_3v0.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

.. include:: integration_figures_3v0.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

.. include:: integration_figures_3v0.inc
   :start-after: .. model-start
   :end-before: .. model-end

.. include:: integration_figures_3v0.inc
   :start-after: .. straps-start
   :end-before: .. straps-end

.. include:: integration_figures_3v0.inc
   :start-after: .. power-start
   :end-before: .. power-end

.. include:: integration_figures_3v0.inc
   :start-after: .. scan-start
   :end-before: .. scan-end


Renewing the figures
====================

The tables of this note are generated from each release's own build. In
the repository, release 1.0's come from the build of run r19, whose final
database equals that of run r12, the release 1.0 sign-off, release
2.0's from the build of run r22, release 2.1's from the build of run r26,
and releases 2.2's and 3.0's from the builds of run r36. Each was read with
the report of its release's ``signoff run --release`` on that build.

``make signoff``, ``make compact-signoff``, ``make spare-signoff``,
``make release-2v2-signoff`` and ``make fast-signoff`` run the model check, so after the release run
you renew the tables of each release with::

   make integration-figures RUN=rNN
   make compact-integration-figures RUN=rNN
   make spare-integration-figures RUN=rNN
   make release-2v2-integration-figures RUN=rNN
   make fast-integration-figures RUN=rNN

The target reads the build's hand-off views, scan chain list and final
database, the model check under the build's check folder and the sign-off
report in ``build/signoff`` under the build folder's name, and writes
``doc/integration_figures.inc`` for release 1.0 and
``doc/integration_figures_2v0.inc`` for release 2.0. It takes the release
from the build folder's name, so on ``build/sdadc_dbe_2v1`` and
``build/sdadc_dbe_2v2`` it writes ``doc/integration_figures_2v1.inc`` and
``doc/integration_figures_2v2.inc``, and on ``build/sdadc_dbe_3v0``
``doc/integration_figures_3v0.inc``. To read another sign-off report, for
example that of a release run in ``build/signoff/release_sdadc_dbe``, give
its path as ``FIGURES_SIGNOFF``. The generator stops with a FAIL line on a
missing input, an unreadable line and a sign-off report that did not judge
the build's own ``final.odb``. Commit the tables with the run.
