=============================================
r25: release 2.1 stopped by a held spare flop
=============================================

``make spare-signoff metal-eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 7111b19,
the first build of release 2.1 with the spare grid staggered by half a pitch. It stopped in the global routing
stage, and nothing of release 2.2 ran.

The grid gave 44 clusters as in run r23 (1.86% of cell area at global placement), and the chains held 3,009 flops,
376 to 377 a chain. After the clock tree, the repair at global routing upsized ``spare_04_sdfxtp``, whose output
drives a scan wire, and the legalization that follows then failed:

::

   [WARNING DPL-0005] Overlap check failed (1).
    spare_04_sdfxtp (sky130_fd_sc_hd__sdfxtp_4) overlaps TAP_TAPCELL_ROW_12_3_11308 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.
   Error: route.tcl, 115 DPL-0033

``flow/spare/fix_spares.py`` had set every spare cell FIRM after legalization, flops included, so the wider flop
could not move off the tap. In run r23 two spare flops were upsized in the same way and happened to fit. The spare
flops are free of dont_touch so that the flow can reconnect them, and they must also be free to move once repair
has resized them. Since commit cc93b6e only the spare gates, delay cells, diodes and ties are held in place. Run r26
repeats the build from a clean clone.
