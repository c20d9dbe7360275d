=====================================================
r23: spare field trial and first build of release 2.1
=====================================================

Release 2.1 built in the project checkout with ``make spare THREADS=8`` at commit 1e1e147, whose spare grid had
its even rows a quarter of a pitch in and its odd rows half a pitch in. Commit 1243f37 then staggered the rows by
half a pitch, which gives the same 44 clusters on release 2.0's globally placed database. Release 2.2's stages
were then run on this build with ``make -o build/sdadc_dbe_2v1/final.odb build/sdadc_dbe_2v2/final.odb``, so that
the stamps of release 2.1, which the grid change had moved, did not rebuild it.

Spare field at placement
========================

``flow/spare/spares.py`` laid 28 clusters from the grid, two pclk clusters beside ``apb_regs`` and ``cdc_bridge``
and 16 more for the reach, 44 in all:

::

   spares: 16 clusters added for reach; largest distance 134.8 um (target 135)
   spares: 44 clusters, 5175 um2, 1.86% of standard-cell area
   spares: 792 spare cells in 44 clusters; wrote build/sdadc_dbe_2v1/global_place.odb
   scan_stitch: total 3009 flops in 8 chains, lengths 376 to 377, 1 lockup latches, 60.1 mm
   fix_spares: 792 spare cells in 44 clusters intact and held in place; wrote build/sdadc_dbe_2v1/place.odb

The first try stopped in ``fix_spares.py``, because OpenDB's Python takes FIRM for what DEF calls FIXED. The
placement's tie repair inserted 44 and 29 ties, as in release 2.0, and left the spare ties alone, which shows that
it passes over a dont_touch tie. ``global_connect`` passes over dont_touch cells (ODB-0383), so the spares now get
their supplies before the hold is set.

The trial ran the groups that read the netlist on the placed database, with ``-D stage=place``:

::

   signoff run signoff/sdadc_dbe_compact-2v1.toml -D stage=place --only equiv,structure,crossings,electrical,size
   signoff run signoff/sdadc_dbe_compact-2v1.toml -D stage=place --only gatesim,rtl

=============  ========================================================================================
Check          Result on the placed database with spares
=============  ========================================================================================
size           pass, 39,448 cells, buffers and ties aside
structure      pass: no unlisted constant output, unread input or undriven net from the unloaded spares
equiv          pass, 2,965 of 2,965 registers and 95 outputs; the 44 spare flops, which feed only the
               chains, are not among the compared registers
crossings      pass, 0 unlisted crossings; the spare flops are in their own domains
gatesim        pass, 24 of 24 runs on the synthesized and the placed netlist
rtl            pass, 7 of 7 items, 219 of 9,508 points on random runs as in release 2.0
electrical     error: extraction found no routed net, so it was judged on the routed build below
=============  ========================================================================================

No check needed an entry for the spares, and none was removed or connected to logic for a check.

Build of release 2.1
====================

=======================================  ==============  ==============
Figure                                   release 2.0     release 2.1
                                         (run r22)       (this run)
=======================================  ==============  ==============
setup at ss after placement              +1.707 ns       +1.704 ns
clk_core sinks                           2,691           2,733
clk_core skew at ss after the tree       0.667 ns        0.664 ns
global route overflow                    0               0
clock balance cells, rounds              96, 3           17, 3
sign-off setup, hold                     +0.871, +0.059  +0.868, +0.076
clk_core insertion, skew at ss (final)   2.980, 0.490    2.794, 0.471
hold buffers                             0.56%           0.70% (208)
power                                    99.4 mW         99.8 mW
=======================================  ==============  ==============

The sign-off run passed 30 checks and failed only ``record``, for want of a row of release 2.1 in
``runs/signoff.csv``. Every own script of release 2.0 passed on the build, and so did the field report.

Reach of the field
==================

The field report first measured the reach from every cell but ties, taps and fill, and failed: 414 cells of the
routed database lay beyond 150 um, up to 396.6 um. They are 394 antenna diodes at the macro edges, 16 long-wire
buffers on the port-1 words at the south-east corner, on the address nets of capture macro 0 and on two scan
inputs, and 4 SRAM clock leaves. None of them is logic at which a change of function starts, since a change reaches
their nets at the logic on either end. The report now measures the reach from the cells of the synthesized netlist
and the scan cells, and prints the reach of the other cells for information:

::

   field_report: 39475 functional cells, 44 of 44 clusters free
   field_report: reach 137.9 um from _53047_ at (1690.7, 809.2) to free cluster 20, limit 150 um
   field_report: reach from the 5767 cells that the flow added on existing nets: 396.6 um, 414 beyond 150 um (information)
   field_report: PASS 44 clusters, 0 spares used, area 1.71%, reach 137.9 um

Release 2.2 on this build
=========================

The map stage found six changed sinks, ``mod_tone_q/D``, ``active/D`` and the two ID bits of ``prdata`` and of
``pending_data``, and rectified them with five spares and no swept gate:

::

   map_spares: PASS 6 sinks, 4 units on 5 spares, 0 gates swept, 17 nets changed, 42 s

The first route left four met1 shorts that 57 optimization passes did not clear:

::

   violation type: Short
       srcs: net:_32205_ net:_33747_
       bbox = (373.6800, 735.8600) - (373.8200, 736.0000) on Layer met1

Held met1 wires of ``_32205_`` and ``net5036`` cross the input pins of ``spare_16_a21oi``, whose tie wiring had
reached them from elsewhere, and the router found no other access. ``eco/metal/route.tcl`` now routes such a held
neighbour again with the changed nets in the next round, on met1 to met3, unless its wiring reaches met4.
``net5036`` reaches met4 and stayed held, and rerouting ``_32205_`` alone cleared all four:

::

   route: round 1 left violations with 1 held nets, routed again: _32205_
   route: 0 violations left by the detailed router
   route: PASS build/sdadc_dbe_2v2/eco_route.odb

The timing stage found no hold miss, so no spare delay cell was used. Slacks in ns from ``eco/metal/timing.tcl``:

======  ==========  =========  ===========  ==========
Corner  func setup  func hold  shift setup  shift hold
======  ==========  =========  ===========  ==========
ss      +0.868      +0.405     +20.436      +0.284
tt      +4.291      +0.165     +22.453      +0.164
ff      +4.773      +0.076     +22.872      +0.055
======  ==========  =========  ===========  ==========
