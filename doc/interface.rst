===================
sdadc_dbe interface
===================

This page gives what is seen at the ports and registers of ``sdadc_dbe``,
cycle by cycle, and the outcome wherever two requests meet on one address or
resource. The units behind it are described in *sdadc_dbe specification*.

Cycle n of clk_core is the time between two rising edges, and a register
"in cycle n" shows the value it took at the edge that starts cycle n. Tc is
the clk_core period (12.698 ns, or 11.111 ns in release 3.0) and Tp the
pclk period (40 ns).


Ports
=====

Every input and output is registered at the port. The only logic between a
pin and its register is the ``scan_mode`` gating of the west outputs, so no
combinational path runs from one port to another.

West edge (modulator)
---------------------

================  ===  =====  ========  =====  ==============================================
Port              Dir  Width  Clock     Reset  Meaning
================  ===  =====  ========  =====  ==============================================
``clk_core``      in   1                       Core clock, modulator clock divided by 8
``mod_data``      in   32     clk_core         Eight samples, bits [4k+3:4k] hold sample k
``mod_chirp``     in   1      clk_core         A chirp starts in this word
``mod_reset``     out  1      clk_core  1      Modulator reset, active high
``mod_tone``      out  1      clk_core  0      Tone-DAC bit
``mod_trim_fb1``  out  10     clk_core  512    Feedback path 1 coefficient, unsigned
``mod_trim_fb2``  out  10     clk_core  512    Feedback path 2 coefficient, unsigned
``mod_trim_fb3``  out  10     clk_core  512    Feedback path 3 coefficient, unsigned
``mod_trim_eld``  out  10     clk_core  512    Excess-loop-delay coefficient, unsigned
================  ===  =====  ========  =====  ==============================================

Samples are two's complement (-8 to +7), and sample 0 is the oldest of the
word. While ``scan_mode`` is 1, ``mod_reset`` is 1, ``mod_tone`` is 0 and
every trim is 512, whatever the registers behind them hold.

East edge (baseband)
--------------------

============  ===  =====  ========  =====  ==============================================
Port          Dir  Width  Clock     Reset  Meaning
============  ===  =====  ========  =====  ==============================================
``bb_data``   out  16     clk_core  0      Output sample, two's complement
``bb_valid``  out  1      clk_core  0      A new sample, one cycle in 16
``bb_chirp``  out  1      clk_core  0      This sample carries the chirp tag
============  ===  =====  ========  =====  ==============================================

The east port has no backpressure. ``bb_data`` and ``bb_chirp`` are
meaningful only while ``bb_valid`` is 1.

North edge (APB and resets)
---------------------------

==============  ===  =====  ======  =====  ==============================================
Port            Dir  Width  Clock   Reset  Meaning
==============  ===  =====  ======  =====  ==============================================
``pclk``        in   1                     APB clock, asynchronous to clk_core
``presetn``     in   1      none           APB reset, active low
``rst_core_n``  in   1      none           Core reset, active low
``paddr``       in   12     pclk           Byte address, bits [1:0] ignored
``psel``        in   1      pclk           Select
``penable``     in   1      pclk           Access phase
``pwrite``      in   1      pclk           Write
``pwdata``      in   32     pclk           Write data
``pstrb``       in   4      pclk           Byte strobes of a write
``prdata``      out  32     pclk    0      Read data, valid with ``pready``
``pready``      out  1      pclk    0      The access completes
``pslverr``     out  1      pclk    0      The access failed, valid with ``pready``
``irq``         out  1      pclk    0      Interrupt, active-high level
==============  ===  =====  ======  =====  ==============================================

South edge (scan)
-----------------

=============  ===  =====  ========  ==============================================
Port           Dir  Width  Clock     Meaning
=============  ===  =====  ========  ==============================================
``scan_clk``   in   1                Scan shift clock
``scan_mode``  in   1      static    1 in scan test, 0 in functional operation
``scan_en``    in   1      scan_clk  Shift enable, also the clock gates' test enable
``scan_in``    in   8      scan_clk  Chain inputs
``scan_out``   out  8      scan_clk  Chain outputs, 0 while ``scan_mode`` is 0
=============  ===  =====  ========  ==============================================


Pin positions of release 2.0
----------------------------

Release 2.0 has release 1.0's ports on the same edges and layers, in the
same order along each edge, in a die of 2039.64 x 1272.96 um. Releases
2.1, 2.2 and 3.0 keep release 2.0's outline and every pin position below.
Release 1.0's positions are given in *sdadc_dbe integration*, section
Placement. Each position below is the centre of a pin along its edge,
measured from the lower left corner of the die (y on the west and east
edges, x on the north and south edges). The positions are those of the
floorplan of run r20, computed from its centre band and pitch as the
floorplan script places them.

The west pins run from north to south in this order. ``clk_core`` lies on
the met3 track nearest the middle of the band between the capture macro
rows (634.33 um), which *sdadc_dbe specification*, section Floorplan of
release 2.0, describes. Neighbours stand 4.08 or 4.76 um apart on met3
tracks (0.34 um + n x 0.68 um).

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Width
     - Centre y (um), from bit 0
   * - ``mod_trim_fb1``
     - out
     - 10 [9:0]
     - 818.38, 814.30, 810.22, 805.46, 801.38, 796.62, 792.54,
       787.78, 783.70, 778.94
   * - ``mod_trim_fb2``
     - out
     - 10 [9:0]
     - 774.86, 770.10, 766.02, 761.94, 757.18, 753.10, 748.34,
       744.26, 739.50, 735.42
   * - ``mod_trim_fb3``
     - out
     - 10 [9:0]
     - 730.66, 726.58, 721.82, 717.74, 713.66, 708.90, 704.82,
       700.06, 695.98, 691.22
   * - ``mod_trim_eld``
     - out
     - 10 [9:0]
     - 687.14, 682.38, 678.30, 673.54, 669.46, 665.38, 660.62,
       656.54, 651.78, 647.70
   * - ``mod_reset``
     - out
     - 1
     - 642.94
   * - ``mod_tone``
     - out
     - 1
     - 638.86
   * - ``clk_core``
     - in
     - 1
     - 634.10
   * - ``mod_chirp``
     - in
     - 1
     - 630.02
   * - ``mod_data``
     - in
     - 32 [31:0]
     - 625.26, 621.18, 617.10, 612.34, 608.26, 603.50, 599.42,
       594.66, 590.58, 585.82, 581.74, 576.98, 572.90, 568.82,
       564.06, 559.98, 555.22, 551.14, 546.38, 542.30, 537.54,
       533.46, 528.70, 524.62, 520.54, 515.78, 511.70, 506.94,
       502.86, 498.10, 494.02, 489.26

The other pins keep release 1.0's order. The east pins stand 6.80 um
apart on met3. The north and south pins are spread evenly over their
ranges and moved to the nearest met2 track (0.23 um + n x 0.46 um), so
neighbours stand one or two tracks apart on the north edge and two or three
on the south edge.

==============  =====  =====  ===========================
Port            Edge   Layer  Centre (um), from bit 0
==============  =====  =====  ===========================
``bb_data``     east   met3   y 691.22 to 589.22
``bb_valid``    east   met3   y 582.42
``bb_chirp``    east   met3   y 575.62
``pclk``        north  met2   x 1457.97
``presetn``     north  met2   x 1458.43
``rst_core_n``  north  met2   x 1459.35
``paddr``       north  met2   x 1459.81 to 1467.17
``psel``        north  met2   x 1467.63
``penable``     north  met2   x 1468.55
``pwrite``      north  met2   x 1469.01
``pwdata``      north  met2   x 1469.93 to 1490.17
``pstrb``       north  met2   x 1491.09 to 1492.93
``prdata``      north  met2   x 1493.39 to 1514.09
``pready``      north  met2   x 1514.55
``pslverr``     north  met2   x 1515.47
``irq``         north  met2   x 1515.93
``scan_clk``    south  met2   x 1477.75
``scan_mode``   south  met2   x 1478.67
``scan_en``     south  met2   x 1479.59
``scan_in``     south  met2   x 1480.51 to 1487.41
``scan_out``    south  met2   x 1488.33 to 1495.23
==============  =====  =====  ===========================


Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and are not stored.
``pstrb`` selects the bytes written in every RW register and the bytes of
IRQ_STATUS that a write can clear. COMMAND takes each of its bits after
``pstrb``, bit 8 included.

=========  ============  ======  ==========  ==========================================================
Address    Name          Access  Default     Fields
=========  ============  ======  ==========  ==========================================================
0x000      ID            RO      by release  Block identifier, [7:0] revision. 0x44424501 in releases 1.0 to 2.1,
                                             0x44424502 in release 2.2 and 0x44424503 in release 3.0
0x004      CTRL          RW      0x00000000  [0] lms_enable, [1] tone_enable, [2] monitor_enable,
                                             [3] monitor_any_sign (release 1.1)
0x008      TONE          RW      0x00000040  [11:0] half_period in cycles
0x00C      REF_DELAY     RW      0x00000000  [7:0] fb1, [15:8] fb2, [23:16] fb3, [31:24] eld, in cycles
0x010      LMS_STEP      RW      0x00000001  [3:0] step in codes per update
0x014      MON_CFG       RW      0x04002010  [7:0] threshold in samples, [15:8] reset_length in cycles,
                                             [31:16] holdoff in cycles
0x018      COEF_LOAD_A   RW      0x02000200  [9:0] fb1, [25:16] fb2
0x01C      COEF_LOAD_B   RW      0x02000200  [9:0] fb3, [25:16] eld
0x020      COMMAND       WO                  [0] capture now, [1] capture at next chirp, [2] replay,
                                             [3] release, [4] coefficient load, [5] event counter clear,
                                             [8] buffer for replay and release
0x024      IRQ_STATUS    W1C     0x00000000  [0] monitor event, [1] capture done, [2] capture abandoned,
                                             [3] chirp re-phase
0x028      IRQ_ENABLE    RW      0x00000000  Same bits as IRQ_STATUS
0x02C      CAPTURE_PAGE  RW      0x00000000  [0] macro half, [1] buffer
0x030      STATUS        RO      0x00000000  [1:0] buffer 0 state, [3:2] buffer 1 state, [4] capture armed,
                                             [5] mod_reset active, [6] LMS frozen, [7] frame locked
0x034      EVENT_COUNT   RO      0x00000000  [15:0] monitor events, saturating at 65535
0x038      COEF_A        RO      0x02000200  [9:0] fb1, [25:16] fb2, current coefficients
0x03C      COEF_B        RO      0x02000200  [9:0] fb3, [25:16] eld, current coefficients
0x800 to   CAPTURE       RO                  Word paddr[10:2] of the macro chosen by CAPTURE_PAGE
0xFFF
=========  ============  ======  ==========  ==========================================================

Buffer states in STATUS are 0 free, 1 filling, 2 full and 3 replay.
STATUS.mod_reset_active is set one cycle before ``mod_reset`` rises and
clears one cycle before it falls. A capture window word holds two
consecutive samples, the older in [15:0]. Sample j of a capture is in word
j/2 of the buffer, and words 0 to 511 are in macro half 0. The core shadows of the configuration registers reset to
the same defaults.


APB accesses
============

Wait states
-----------

In the cycles below, S is the setup phase and A1, A2 and so on are the
cycles of the access phase. The slave decodes an access at the first edge
at which ``psel`` and ``penable`` are 1 while it is idle, normally the edge
that ends A1, so every access has at least one wait state.

=================================================  ==================  ===========
Access                                             ``pready`` high in  Wait states
=================================================  ==================  ===========
ID, IRQ_STATUS, IRQ_ENABLE, CAPTURE_PAGE           A2                  1
Read of a configuration register (pclk copy)       A2                  1
Any access that fails without the core             A2                  1
Access that needs the core, core in reset          A2                  1
Configuration write                                A5 or A6            4 or 5
STATUS, EVENT_COUNT, COEF_A, COEF_B                A5 or A6            4 or 5
COMMAND, coefficient load or counter clear         A5 or A6            4 or 5
COMMAND, capture, replay or release                A6 or A7            5 or 6
Capture window read of a filling buffer (fails)    A6 or A7            5 or 6
Capture window read                                A7 or A8            6 or 7
=================================================  ==================  ===========

The later figure applies when an acknowledge lands too close to a pclk edge
or a synchronizer resolves late. One transfer to the core and back takes
3 Tp from the rise of its request to ``pready``, and the bridge is free
again 6 Tp after that rise, so back-to-back configuration writes take six
pclk cycles each.

Configuration writes
--------------------

A write to CTRL to COEF_LOAD_B updates the pclk copy at once, merged under
``pstrb``, and sends the merged word to the core's shadow register. The
access completes after the core has taken the value, so a later access sees
it in effect. Reads of these registers return the pclk copy and do not reach
the core.

A write that changes TONE or REF_DELAY while the tone runs restarts the tone
at phase 0. A write of the same value changes nothing.

Commands
--------

A write to COMMAND must set exactly one of bits [5:0]. The command reaches
the core and completes when the core has answered it.

==========================  ===============================================  ==============================================
Command                     Accepted when                                    Effect
==========================  ===============================================  ==============================================
Capture now                 no capture armed or filling, and a buffer free   Lowest free buffer filling, from the next
                                                                             cycle with the freeze clear
Capture at next chirp       as above                                         As above, from the CIC output centred on
                                                                             sample 1 of the chirp word
Replay                      the buffer is full, and no buffer in replay      Buffer to replay, one sample per cycle
Release                     the buffer is free, full or filling              Buffer to free, a filling capture is dropped
                                                                             without an event
Coefficient load            always                                           COEF_LOAD_A and COEF_LOAD_B to the four
                                                                             coefficients
Event counter clear         always                                           EVENT_COUNT to 0
==========================  ===============================================  ==============================================

A command that is not accepted completes with ``pslverr`` and changes
nothing. A capture command completes when the buffer is taken. Its end is
signalled by the capture-done event, or by the capture-abandoned event if
the monitor fires while it fills.

Errors
------

An access completes with ``pslverr`` and changes nothing in these cases:

* an address outside the map (0x040 to 0x7FF and every unused word),
* a write to a RO register or to the capture window,
* a read of COMMAND,
* a COMMAND write whose bits [5:0], after ``pstrb``, do not have exactly
  one bit set,
* a command that is not accepted (see the table above),
* a capture window read of a buffer that is filling,
* an access that needs the core while the pclk side sees the core in reset,
  or whose transfer is in flight when the core enters reset.

A configuration write that fails because the core is in reset still updates
the pclk copy, which reaches the core in the resend.

Interrupts
----------

Each core event sets its IRQ_STATUS bit, which stays set until software
writes 1 to it. An event and a clearing write in the same pclk cycle leave
the bit set. A core event sets its bit at most 3 Tp + Tc after the core
cycle in which it occurs, or 4 Tp when a synchronizer resolves late,
however closely events of one kind follow each other.
``irq`` is registered and follows IRQ_STATUS & IRQ_ENABLE one pclk cycle
later.


Core timing
===========

Modulator port
--------------

A word on ``mod_data`` in cycle w is taken at the edge that ends cycle w
and is in the port register in cycle w + 1. The tone generator runs while
CTRL.tone_enable is 1 and TONE.half_period (H) is not 0. After a start or restart ``mod_tone`` is 0 for H cycles and
then 1 for H cycles, and so on. Each reference r_k is the tone delayed by
its REF_DELAY field.

A coefficient change in cycle n is on the trim pins in cycle n + 1. The
CIC output whose newest sample is the word on ``mod_data`` in cycle w is
present in cycle w + 4, the LMS update on it shows in the coefficients in
cycle w + 5, and on the trim pins in cycle w + 6. A coefficient load
replaces all four coefficients at once, and the trims change together.

Stability monitor
-----------------

With T = MON_CFG.threshold, R = MON_CFG.reset_length and
H = MON_CFG.holdoff, let w be the cycle in which the word whose sample
continues a run to a length of T or more is on ``mod_data``. Then:

================================  =================================
Effect                            Cycles
================================  =================================
Monitor event in the core         w + 3
EVENT_COUNT incremented           w + 3
``mod_reset`` high                w + 4 to w + R + 3
LMS frozen (STATUS bit 6)         w + 3 to w + R + H + 3
First word examined again         w + R + H + 3
================================  =================================

R and H are taken in the cycle after the hit. A threshold of 0 never
fires, and R = 0 gives no ``mod_reset`` pulse but still a freeze of at least
one cycle. The run length is held at 0, and no word is examined, while the
LMS is frozen, while CTRL.monitor_enable is 0 and in the cycle after a hit.
Clearing monitor_enable neither ends a running freeze nor cancels a hit
that has already been registered.

Any-sign runs (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

CTRL.monitor_any_sign selects which full-scale samples continue a run. While
it is 0, a run holds samples of one sign, exactly as in release 1.0. While it
is 1, every sample at +7 or -8 continues the run whatever its sign, so a
modulator that swings between the two full-scale codes is caught. The bit
crosses to the core with the rest of CTRL, and the core's copy decides.

The run length is 0 in the cycle after the core's copy of the bit changes,
so a run never mixes the two rules and counting starts again with the next
word. A change during a freeze or a hold-off, or while monitor_enable is 0,
has no other effect, because the run length is already held at 0 then. The
bit reads back in CTRL, returns to 0 with either reset, and is restored in
the core by the resend after a core reset.

Tone at a modulator reset (release 2.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 2.2, ``mod_tone`` in cycle c carries the tone of cycle c - 1 only
when ``mod_reset`` is low in both cycles, and is 0 otherwise. The tone
generator restarts at phase 0 in every cycle in which ``mod_reset`` is high,
as it does in a cycle in which TONE or REF_DELAY has changed. Releases 1.0 to
2.1 force ``mod_tone`` to 0 only in a core reset and in scan, and leave the
tone running through a monitor reset.

The table gives a monitor reset in release 2.2, with w, R and H as in the
table above, R at least 1, and the tone running with TONE.half_period P and
delays D_k, unchanged during the reset.

==============================================  ==============================================
Event                                           Cycles
==============================================  ==============================================
``mod_reset`` high                              w + 4 to w + R + 3
``mod_tone`` 0                                  w + 4 to w + R + P + 4
Tone phase held at 0                            w + 5 to w + R + 4
Tone phase j (0 to 2P - 1)                      w + R + 4 + j, repeating every 2P cycles
``mod_tone`` 1, first time                      w + R + P + 5 to w + R + 2P + 4
r_k 1, first time                               w + R + D_k + P + 4 to w + R + D_k + 2P + 3
LMS frozen                                      w + 3 to w + R + H + 3
First sample of a capture armed in the freeze   w + R + H + 4, at tone phase H modulo 2P
==============================================  ==============================================

The references count the tone before the restart as 0, so r_k stays 0 until
the restarted tone has passed its delay. A capture armed in the freeze saves
the phases of its first sample's cycle. With H = 0 that is the restart itself,
tone phase 0 and reference phases -D_k, and its replay meets the references
that the same samples met live. A capture at next chirp starts at the first
chirp from w + R + H + 4 on. With R = 0 there is no ``mod_reset`` pulse and
the tone runs on. ``scan_mode`` forces ``mod_reset`` to 1 and ``mod_tone`` to
0 at the pins, and does not restart the generator.

A core reset gives the following in every release. r0 is the first cycle
after the reset, as defined under Resets.

==============================================  ==============================================
Event                                           Cycles
==============================================  ==============================================
``mod_reset`` rises and ``mod_tone`` falls      on one edge, the third clk_core edge after
                                                ``rst_core_n`` falls, or the fourth when the
                                                fall is close to an edge
``mod_reset`` 1, ``mod_tone`` 0                 to r0
``mod_reset`` 0, unless the monitor raises it   from r0 + 1
``mod_tone`` 0, tone generator idle at phase 0  from r0 + 1 until the resend sets
                                                CTRL.tone_enable, after which the tone starts
==============================================  ==============================================

Capture and replay
------------------

The CIC output of cycle m is the one whose newest sample is the word on
``mod_data`` in cycle m - 4. A capture command reaches the buffers one cycle
after the core takes its transfer. A capture accepted there in cycle n
shows the buffer filling and capture armed from n + 1. Its first sample is
the CIC output of the first cycle m0 >= n + 1 in which the LMS is not
frozen. For a capture at next chirp it is the CIC output of the first such
cycle w + 5, whose window is centred on sample 1 of the chirp word on
``mod_data`` in cycle w. The buffer takes the CIC outputs of cycles
m0 to m0 + 2047 and is full, with the capture-done event, in cycle
m0 + 2048.

A replay accepted in cycle n puts the buffer in replay from n + 1 to
n + 2052. Replayed sample j drives the LMS in cycle n + 5 + j, and live
updates stop for the whole replay. During replay the references are those
that each sample met when it was captured, provided the tone did not
restart during the capture.

East port
---------

``bb_valid`` is 1 in exactly one cycle of every 16, and ``bb_data`` holds
its value between these cycles. ``bb_chirp`` is 1 only with ``bb_valid``,
on the sample whose filter window is centred on sample 1 of the chirp word.
If the chirp word is on ``mod_data`` in cycle w, that sample is on the east
port in cycle w + L, with L = 284 (285 in release 3.0). L is the same
after every reset.

A chirp restarts the frame when it is the first after a core reset, or when
it does not arrive a multiple of 16 cycles after the frame's phase. For a
restarting chirp on ``mod_data`` in cycle w:

============================================  ===========================
Event                                         Cycle
============================================  ===========================
Re-phase event in the core (IRQ_STATUS bit    w + 2
3), not for the first chirp after a reset
Last ``bb_valid`` of the old frame phase      w + 3 at the latest
No ``bb_valid``                               w + 4 to w + 11
First ``bb_valid`` of the new phase, value 0  w + 12, then every 16
Tagged sample                                 w + 284
============================================  ===========================

A tag of the old phase that would have come after w + 3 is dropped with its
sample. The samples between w + 12 and the tagged sample are the filters'
response to the CIC outputs from cycle w + 3 on, every earlier output
counted as 0. In release 3.0 every ``bb_valid`` cycle of this table is one
cycle later (section Release 3.0).


Resets
======

While ``rst_core_n`` is low, and for two to three clk_core cycles after it
rises, the west input is ignored, ``mod_reset`` is 1, the trims are 512,
``mod_tone`` is 0 and ``bb_valid`` is 0. The pclk registers keep their
values. From the third pclk edge after ``presetn`` falls (the fourth when
the fall is close to an edge) until two pclk cycles after it rises, the
register file holds its defaults and ``pready``, ``pslverr`` and ``irq``
are 0. An access decoded before that edge may complete, and its transfer is
in flight when the reset acts. A master that is not reset by ``presetn``
must start no access between the fall and that edge, and an access that it
holds through the reset is decoded again when the reset ends.

The minimum length of each reset is given in *sdadc_dbe specification*,
section Resets.

First cycles after a core reset
-------------------------------

Let r0 be the first clk_core cycle after the reset that the core's own
synchronizer passes on. It begins at the second clk_core edge after
``rst_core_n`` rises, or at the third when the rise is close to an edge.

===========================================================  =============================
Event                                                        Cycle
===========================================================  =============================
All clk_core registers at their reset values                 r0
First word taken from ``mod_data``                           the word on the pin in r0
``mod_reset`` low, unless the monitor asserts it             r0 + 1
First ``bb_valid``, value 0 and no tag, on the reset phase   r0 + 11, then every 16
===========================================================  =============================

The east samples after a core reset are the chain's response to the words
from cycle r0 on, every earlier word counted as 0. The first chirp after the
reset restarts the frame as described under East port, without a re-phase
event, and sets STATUS.frame_locked. In release 3.0
the first ``bb_valid`` is in r0 + 12 (section Release 3.0).

Resend
------

After ``presetn`` ends, and after the pclk side sees the core leave reset,
the pclk side resends the whole configuration before any other transfer:

1. CTRL with every bit clear,
2. TONE, REF_DELAY, LMS_STEP, MON_CFG, COEF_LOAD_A and COEF_LOAD_B,
3. CTRL with its programmed value.

CTRL goes first with its enables clear so that the LMS, the tone and the
monitor stay idle while their settings change. The resend ends about
48 Tp (1.9 us) after the reset is seen to end, and at most 56 Tp. If the core
enters reset during the resend, the resend starts again from the first
item after the core leaves reset.


Where requests meet
===================

Every case in which two requests can meet on one address or resource has
one outcome, given here. The order is free only where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Capture, replay and APB read on one buffer
     - Writes go only to the filling buffer, which is never read. An APB
       read of a filling buffer fails with ``pslverr``. Replay reads port 0
       in every other cycle, and an APB read waits for a cycle without a
       replay read, so it is delayed by at most one cycle. A read of a free
       buffer returns its old contents without error, and a word never
       written since power-up reads an undefined value. A capture cut short
       by a monitor event, a release or a core reset leaves its last sample
       unwritten when that sample starts a word, and that word keeps its
       older contents. A capture never takes a buffer in replay or being
       read.
   * - Two captures
     - A capture command while another capture is armed or filling, or
       with no free buffer, fails.
   * - Replay while a capture fills
     - Allowed. The capture goes on in the other buffer.
   * - Command during a core reset
     - Completes in A2 with ``pslverr`` and does nothing.
   * - Access during an APB reset
     - Decoded until the reset acts (section Resets), and not decoded from
       then until the reset ends, with ``pready`` at 0. If the master still
       holds ``psel`` and ``penable`` when the reset ends, the access is
       decoded then, a second time if it was decoded before the reset
       acted.
   * - Misaligned chirp start
     - The frame restarts on the new chirp, the half-band histories are
       cleared, the FIR fill counter restarts and IRQ_STATUS bit 3 is set.
       A chirp a multiple of 16 cycles after the previous one changes
       nothing.
   * - Monitor event during a capture
     - The capture is abandoned. The sample of that cycle is not taken, the
       buffer is free from the next cycle and IRQ_STATUS bit 2 is set. A
       capture that is only armed is not abandoned and starts after the
       freeze.
   * - Monitor event during replay
     - Replay goes on without a pause, and the samples replayed while the
       LMS is frozen do not update the coefficients.
   * - Saturation
     - Every filter stage and ``bb_data`` saturate. Coefficients stop at 0
       and 1023, EVENT_COUNT at 65535 and the monitor's run length at 255.
   * - Counter clear and monitor event in one cycle
     - EVENT_COUNT becomes 1.
   * - Coefficient load and LMS update in one cycle
     - The load wins.
   * - Coefficient load during the freeze
     - Takes effect at once, as it does during replay or with lms_enable 0.
       The freeze blocks only LMS updates.
   * - Capture command during the freeze
     - Accepted and armed. It starts in the first cycle with the freeze
       clear, or at the first chirp after the freeze.
   * - IRQ_STATUS event and clearing write in one cycle
     - The bit stays set.
   * - Access in the first cycle after a core reset
     - A pclk register access completes in A2. An access that needs the
       core and is decoded while the pclk side still sees the core in
       reset, up to 2 Tp after ``rst_core_n`` rises (3 Tp on a late
       synchronizer), completes in A2 with ``pslverr``, and a configuration
       write among them still reaches the core in the resend. A later one
       waits with ``pready`` low until the resend is done. Which of the two
       an access meets depends on the synchronizer, and both are correct.
       On the west port the first word taken is the one on ``mod_data`` in
       cycle r0.
   * - Access in the first cycle after an APB reset
     - An access whose access phase starts while the synchronized reset is
       still low, up to 2 Tp after ``presetn`` rises, is decoded at the
       first edge after it and completes normally, late. An access that
       needs the core then waits for the resend.
   * - Transfer in flight at an APB reset
     - Performed once with the data that software wrote, if the core has
       already taken the request, and not at all otherwise. This includes
       the transfer of an access decoded after ``presetn`` falls and before
       the reset acts. The defaults are then resent.
   * - Transfer in flight at a core reset
     - Completes with ``pslverr``. A configuration write keeps its pclk
       copy and reaches the core in the resend. A command or read is not
       retried.
   * - Core events after a one-sided reset
     - No event is taken while either side is in reset, or for 4 pclk
       cycles after the pclk side sees the core leave reset. A reset of
       one side alone sets no IRQ_STATUS bit. An event in that window is
       lost. Only a re-phase can occur there, from a second chirp within
       about 20 clk_core cycles of ``rst_core_n`` rising, and
       STATUS.frame_locked still shows the frame phase.
   * - Release orders
     - Either reset may be released first, and the order is free. With
       ``presetn`` released first, accesses that need the core fail with
       ``pslverr`` until the pclk side sees the core leave reset, and one
       resend follows. With ``rst_core_n`` released first, the core runs on
       its defaults (every CTRL enable clear) until the resend after
       ``presetn``. In both orders the core shadows equal the pclk copies
       once the resend is done.


Release 3.0
===========

Release 3.0 runs clk_core at 11.111 ns (90 MHz), from a modulator clock of
720 MHz, and has release 2.2's function. Its ports, registers, pin
positions and rules are release 2.2's except where the table below differs,
and every other figure given in cycles holds with the shorter Tc. The
external delays of the ports stay the same in ns, as *sdadc_dbe
specification*, section Speed grade of release 3.0, gives them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Releases 1.0 to 2.2
     - Release 3.0
   * - clk_core period Tc
     - 12.698 ns (78.75 MHz)
     - 11.111 ns (90 MHz)
   * - Samples on ``mod_data``
     - 630 MS/s
     - 720 MS/s
   * - Samples on the east port, one every 16 cycles
     - 4.921875 MS/s
     - 5.625 MS/s
   * - ID
     - 0x44424501, or 0x44424502 in release 2.2
     - 0x44424503
   * - L, from the ``mod_chirp`` word to the ``bb_chirp`` sample
     - 284 cycles
     - 285 cycles
   * - Minimum length of ``rst_core_n`` and of ``presetn``,
       3 Tp + 2 Tc
     - 145.4 ns
     - 142.2 ns
   * - First ``bb_valid`` after a core reset
     - r0 + 11
     - r0 + 12
   * - Last ``bb_valid`` of the old phase, for a restarting chirp in
       cycle w
     - w + 3 at the latest
     - w + 4 at the latest
   * - No ``bb_valid`` at that restart
     - w + 4 to w + 11
     - w + 5 to w + 12
   * - First ``bb_valid`` of the new phase, value 0
     - w + 12
     - w + 13
   * - Tagged sample of that chirp
     - w + 284
     - w + 285

The final FIR has one more register stage, so every sample leaves the east
port one cycle later with the same value and tag, and ``bb_valid`` is 1 in
exactly one cycle of every 16 as before. The re-phase event of a restarting
chirp stays in cycle w + 2. The west port, the calibration, the monitor, the
capture path, the APB accesses and the resend keep their timing in cycles.
The minimum reset lengths keep their count of cycles, so they are 3.2 ns
shorter in release 3.0.
