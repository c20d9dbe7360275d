=========================
sdadc_dbe integration
=========================

The chip has one ``sdadc_dbe`` for each of its four receive channels. Each
copy is placed unmodified between its channel's modulator, which abuts the
west edge, and the baseband FFT block across the channel to the east. APB
and the resets enter from the north and the scan ports from the south.
Behaviour at the ports and the register map are specified in *sdadc_dbe
interface*.


Ports and edges
===============

=====  ===================================================  ====  =====  ==================================
Edge   Ports                                                Pins  Layer  Position
=====  ===================================================  ====  =====  ==================================
West   ``clk_core``, ``mod_data``, ``mod_chirp``,           76    met3   about the centreline
       ``mod_reset``, ``mod_tone``, ``mod_trim_*``
East   ``bb_data``, ``bb_valid``, ``bb_chirp``              18    met3   about the centreline
North  ``pclk``, ``presetn``, ``rst_core_n``, APB, ``irq``  89    met2   1.6 to 2.0 mm from the west edge
South  ``scan_clk``, ``scan_mode``, ``scan_en``,            19    met2   1.6 to 1.7 mm from the west edge
       ``scan_in``, ``scan_out``
=====  ===================================================  ====  =====  ==================================

Every port is registered inside the block, so no path runs from one port to
another. The block's timing views assume these budgets outside it:

=====================  ==============  ===============  ===========  =============
Interface              Clock           External delay   Driver       Load
=====================  ==============  ===============  ===========  =============
West inputs            clk_core        5.7 ns           ``buf_2``
West outputs           clk_core        5.1 ns                        10 fF
East outputs           clk_core        6.4 ns                        20 fF
APB inputs             pclk            20 ns            ``buf_2``
APB outputs            pclk            18 ns                         20 fF
Scan inputs, outputs   scan_clk        20 ns            ``buf_2``    20 fF
=====================  ==============  ===============  ===========  =============


Clocks
======

==========  =========  ===================================================
Clock       Frequency  Source and relation
==========  =========  ===================================================
clk_core    78.75 MHz  The modulator's clock divided by 8, from the west
pclk        25 MHz     MCU subsystem, asynchronous to clk_core
scan_clk    20 MHz     Tester, scan shift only
==========  =========  ===================================================

External delays are given against clk_core at the block's pin, and the
clk_core insertion delay inside the block is at most 3.5 ns at ss. All four
channels take clk_core from one reference, so that their outputs stay on one
time grid.


Resets
======

==============  ===========================  ============================================
Reset           Minimum length               Note
==============  ===========================  ============================================
``rst_core_n``  3 pclk + 2 clk_core cycles,  clk_core must run whenever it is high
                145.4 ns
``presetn``     3 pclk + 2 clk_core cycles,
                145.4 ns
==============  ===========================  ============================================

Both are asynchronous and active low, and either may be released first.
After either reset the block spends about 1.9 us (2.3 us at most) resending
its configuration, and APB accesses that need the core wait until it is
done. The frame phase is set by the first chirp after a core reset, so every
channel must see the same ``mod_chirp`` words to keep their outputs aligned.


Modulator and baseband
======================

The modulator must deliver eight 4-bit two's-complement samples per clk_core
cycle on ``mod_data``, sample 0 the oldest in bits [3:0], and mark the word
in which a chirp starts with ``mod_chirp``. Chirp starts should be a
multiple of 16 cycles apart. It must accept ``mod_reset`` as an active-high
reset lasting MON_CFG.reset_length cycles (32 after reset), which software
sets to the modulator's own need, and the four trims as unsigned 10-bit
codes with midscale 512, which can change in every cycle while the LMS
runs. During a core reset and in scan mode the block holds ``mod_reset``
high, ``mod_tone`` at 0 and the trims at 512.

The baseband block must take one 16-bit sample every 16 clk_core cycles on
``bb_valid``, since the port has no backpressure. ``bb_chirp`` marks the
sample aligned with the chirp, a fixed L cycles after the chirp word, in
every channel and after every reset.


Power
=====

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, which run
across the whole block. Connect the chip grid to every strap. Signals inside
the block use met1 to met4, and met4 and met5 carry power, so no chip-level
signal may be routed over the block.

The block's own static IR drop is at most 2% of the supply on each rail,
measured from its met5 pins. The drop of the chip grid adds to it, so the
chip's budget must leave the block that share. The six macros draw 42 mW in
the IR analysis (8 mW for each 512x32 and 5 mW for each 256x32).


Hand-off views
==============

========  ========================================================
View      Content
========  ========================================================
GDS       Routed layout of the block
LEF       Abstract with pins, obstructions and the met5 supply pins
Liberty   Timing model of the ports at ss and ff
Netlist   Verilog of the routed block, with scan
SPEF      Parasitics extracted from the routed layout
SDC       Constraints of the ``func`` and ``shift`` modes
========  ========================================================

Every view is built by the Makefile from a clean checkout. The SRAM macros
ship typical Liberty only, so every timing figure that rests on them is an
estimate.


Measured figures
================

The figures below come from run r06 (``make signoff`` at commit f030ddd). Figures that involve an SRAM rest on its
typical-only timing view and are estimates.

==================================  ======================  =========================
Figure                              Value                   Source
==================================  ======================  =========================
Latency L (cycles)                  284, after every reset  testbench workload run
Standard cells at synthesis         40,366                  synthesis with scan
Standard-cell area, routed          0.293 mm²               sign-off placement
Die width x height                  2.538 x 1.588 mm        floorplan script
Starting utilization                44.9%                   floorplan script
clk_core insertion at ss / ff       3.322 / 1.277 ns        clock report
clk_core skew at ss / ff            0.570 / 0.249 ns        clock report
Worst setup slack at ss             +0.436 ns               sign-off timing
Worst hold slack at ff              +0.049 ns               sign-off timing
Hold buffers, share of cell area    0.87%                   hold-buffer script
Total power, workload at tt         101.8 mW                sign-off power
Static IR drop                      1.1 mV (0.06%)          sign-off IR
==================================  ======================  =========================

The block is signed off: the sign-off command gives SIGNOFF PASS on this build, and the project's own scripts
pass on it.
