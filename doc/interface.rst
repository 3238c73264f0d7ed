=========================================
Scene-cut and fade detector: interface
=========================================

.. sectnum::

Ports
=====

The block ``scd`` has the ports listed below. The south-edge ports sit at the
middle of the edge, and inputs are sampled on the rising edge of their clock.
Outputs are zero while they carry nothing: ``res_data``, ``res_first`` and
``res_last`` while ``res_valid`` is low, and ``cfg_rdata`` while ``cfg_ack`` is
low or the access is a write.

=============  ===  =====  ========  =====  =================================================
Port           Dir  Width  Clock     Edge   Meaning
=============  ===  =====  ========  =====  =================================================
clk            in   1                south  Core clock, 1.0 GHz
reg_clk        in   1                south  Register clock, 100 MHz, asynchronous to clk
rst_n          in   1      async     south  Core reset, active low
reg_rst_n      in   1      async     south  Register-port reset, active low
px_valid       in   1      clk       west   Pixel beat valid. The input has no ready.
px_sof         in   1      clk       west   First beat of a frame, with ``px_sol``
px_eof         in   1      clk       west   Last beat of a frame, with ``px_eol``
px_sol         in   1      clk       west   First beat of a line
px_eol         in   1      clk       west   Last beat of a line
px_cur         in   40     clk       west   Current luma, 4 lanes of 10 bits, lane 0 (leftmost) in 9:0
px_prev        in   40     clk       west   Co-located previous-frame luma, same packing
me_valid       in   1      clk       east   Match-error beat valid
me_ready       out  1      clk       east   Beat taken when ``me_valid`` and ``me_ready``
me_sof         in   1      clk       east   Beat is block 0 of a frame
me_data        in   16     clk       east   Match error of one block, unsigned
res_valid      out  1      clk       east   Result beat valid
res_ready      in   1      clk       east   Beat taken when ``res_valid`` and ``res_ready``
res_first      out  1      clk       east   First beat of a packet (the class beat)
res_last       out  1      clk       east   Last beat of a packet
res_data       out  64     clk       east   Result beat
cfg_req        in   1      reg_clk   south  Four-phase request
cfg_ack        out  1      reg_clk   south  Four-phase acknowledge
cfg_we         in   1      reg_clk   south  1 for a write, 0 for a read
cfg_addr       in   8      reg_clk   south  Register index, one 32-bit register each
cfg_wdata      in   32     reg_clk   south  Write data
cfg_rdata      out  32     reg_clk   south  Read data, stable while ``cfg_ack`` is high
scan_en        in   1                south  Scan shift enable and clock-gate test enable
scan_mode      in   1                south  Reset ports drive the reset nets directly
scan_in        in   16     both      south  Chain inputs, chains 0 to 14 on clk, 15 on reg_clk
scan_out       out  16     both      south  Chain outputs, tied low in the RTL until insertion
=============  ===  =====  ========  =====  =================================================

Timing budgets
==============

The port budgets are counted from the mean clock arrival at the registers, which
is 310 ps at SS (*SCD specification*, clock tree). An input delay is the time
after the clock edge at which the input reaches the port. An output delay is the
time that the outside needs before the next edge. The budgets are given in the
following table.

=====================================  ========  ===========  ============  =====
Ports                                  Clock     Input delay  Output delay  Load
=====================================  ========  ===========  ============  =====
``px_*``                               clk       400 ps       --            --
``me_valid``, ``me_sof``, ``me_data``  clk       500 ps       --            --
``me_ready``                           clk       --           500 ps        10 fF
``res_ready``                          clk       500 ps       --            --
``res_valid``, ``res_first``,          clk       --           500 ps        10 fF
``res_last``, ``res_data``
``cfg_*``                              reg_clk   4.0 ns       4.0 ns        5 fF
``scan_in``, ``scan_out`` (shift)      chain's   4.0 ns       4.0 ns        5 fF
=====================================  ========  ===========  ============  =====

Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs drive the load shown.
Paths between the blocks carry no skew allowance. The resets are asynchronous,
and the path from each reset port to its two-flop synchronizer is bounded by a
maximum delay of 1.0 ns. ``scan_en`` and ``scan_mode`` are constant in both
modes and are not timed.

Pixel input
===========

A beat is taken at each rising ``clk`` edge with ``px_valid`` high. The input
cannot be stalled, and ``px_valid`` may be low in any cycle. The rules for
frames, blanking and malformed frames are given in *SCD specification*, frames
and history. The following table shows the start of a frame at block width 16
(240 beats a line), with one idle cycle.

============  ===  ===  ===  ===  =====  ===  ===  ===
Cycle         0    1    2    3    ...    240  241  242
============  ===  ===  ===  ===  =====  ===  ===  ===
px_valid      1    1    0    1    1      1    1    1
px_sof        1    0    0    0    0      0    0    0
px_sol        1    0    0    0    0      0    1    0
px_eol        0    0    0    0    0      1    0    0
Beat of line  0    1    --   2    ...    239  0    1
============  ===  ===  ===  ===  =====  ===  ===  ===

``px_eof`` is set with ``px_eol`` on the last beat of line ``H - 1``. The next
``px_sof`` must follow at least 4,096 cycles later.

Match-error input
=================

Handshake
---------

The estimator sends one 16-bit match error per block in raster order, 2,040 a
frame, the first with ``me_sof``. A beat is taken at a rising edge with
``me_valid`` and ``me_ready`` both high. Once ``me_valid`` is high the estimator
holds the beat until it is taken. ``me_ready`` is driven from flops, does not
depend on ``me_valid``, and is high while the 16-entry FIFO has room and the
unit is not in reset. The following table shows a stall.

===========  ===  ===  ===  ===  ===
Cycle        0    1    2    3    4
===========  ===  ===  ===  ===  ===
me_valid     1    1    1    1    0
me_ready     1    0    0    1    1
me_sof       1    0    0    0    0
me_data      B0   B1   B1   B1   --
Taken        B0   --   --   B1   --
===========  ===  ===  ===  ===  ===

Frame alignment
---------------

The beats carry no frame number, so the block ties each ``me_sof`` beat to the
last ``px_sof`` beat before it. The estimator must therefore transfer frame N's
``me_sof`` beat in the window given below, where edge 0 is the rising edge that
samples frame N's ``px_sof`` beat.

========  ===============================================================
Bound     Edge that takes frame N's ``me_sof`` beat
========  ===============================================================
Earliest  Edge 1, the edge after the one that samples the ``px_sof`` beat
Latest    The edge that samples frame N+1's ``px_sof`` beat
========  ===============================================================

The window allows for the path of a ``px_sof`` beat into the unit, where it
arrives two cycles later as a frame mark. The tag of an ``me_sof`` beat is
written one cycle after the beat is taken, and a mark that arrives in that cycle
is applied to it. An ``me_sof`` beat taken at edge 0 or earlier is tied to the
frame before, and one taken after the next ``px_sof`` beat to the frame after.

The unit keeps one flag, the open mark, which is set while an accepted frame
can still be started. The events in the following table change it, and a later
row wins over an earlier one in the same cycle. A ``px_sof`` beat changes the
mark for the ``me_sof`` beats taken from the edge after the one that samples it.

=============================================================  =========
Event                                                          Open mark
=============================================================  =========
Accepted ``px_sof`` beat                                       set
Any other ``px_sof`` beat                                      cleared
End of the accepted frame (request for block 2,039 answered)   cleared
Abort of the accepted frame                                    cleared
Core reset                                                     cleared
=============================================================  =========

Each FIFO entry carries a tag. An ``me_sof`` beat is tagged with the open mark,
and the end or abort of the accepted frame clears the tag of every entry in the
FIFO. The unit serves at most one frame at a time, from the ``me_sof`` beat that
starts it until the end or abort of that frame, and applies the following rules
at the FIFO head.

1. An ``me_sof`` beat waits while a frame is being served.
2. Otherwise an ``me_sof`` beat with tag 1 starts serving the accepted frame. It
   is block 0, and the beats after it are blocks 1, 2 and so on.
3. An ``me_sof`` beat with tag 0 is discarded, with every beat up to the next
   ``me_sof``.

A frame whose ``me_sof`` never comes keeps the mark open until its end, which
falls in its tail. A frame dropped in that tail clears the mark, so its match
errors are discarded and the next accepted frame is served its own. An
``me_sof`` beat that comes after its frame's end is discarded with its beats. A
second ``me_sof`` beat while a frame is being served waits at the head, and the
end of the frame clears its tag, so it is discarded with its beats too.

The fit engine requests block k in the cycle after it takes the block and does
not wait. The unit answers within 18 cycles. While a frame is being served,
beats at the FIFO head with an index below k are discarded, one a cycle, and a
beat with index k is used. The value is missing, with ``me`` = 65,535 and an
increment of ME_MISSING_COUNT, when the FIFO is empty, when an ``me_sof`` beat
is at the head, or when the request has discarded 16 beats and the beat then at
the head is not block k. The FIFO is judged in the cycle after the request, so
the beat of block k must be taken no later than the edge after the one at which
the fit engine takes block k. While no frame is
being served, every request is missing at once, and each beat that reaches the
head is discarded, one a cycle, unless it is an ``me_sof`` beat with tag 1.
These are the beats of a discarded frame, those after block 2,039 and those
after an abort.
ME_DISCARD_COUNT counts every beat that leaves the FIFO without being used,
including the ``me_sof`` beat of a discarded frame.

Result output
=============

The block sends one packet of 17 beats for each accepted frame that completes,
unless the packet is dropped (see `Packet and full buffer`_). The beat layout is
given in *SCD specification*, result packet. A beat is taken at a rising edge
with ``res_valid`` and ``res_ready`` both high. Once ``res_valid`` is high the
beat and its marks stay unchanged until the beat is taken. Only a core reset
drops ``res_valid`` earlier. Beats follow back to back while ``res_ready`` is
high. The following table shows the start and end of a packet.

===========  ======  ======  ======  ======  =====  =======  ===
Cycle        0       1       2       3       ...    17       18
===========  ======  ======  ======  ======  =====  =======  ===
res_valid    1       1       1       1       1      1        0
res_ready    1       0       1       1       1      1        --
res_first    1       0       0       0       0      0        0
res_last     0       0       0       0       0      1        0
res_data     beat 0  beat 1  beat 1  beat 2  ...    beat 16  0
===========  ======  ======  ======  ======  =====  =======  ===

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``reg_clk``. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The block
raises ``cfg_ack`` when the access is done, with read data on ``cfg_rdata``. The
master then drops ``cfg_req``, and the block drops ``cfg_ack``. The master may
raise ``cfg_req`` again only after ``cfg_ack`` is low. While the core is out of
reset, ``cfg_ack`` rises at the third ``reg_clk`` edge after the edge that takes
the request and falls at the third edge after the edge that samples ``cfg_req``
low. The core side answers within 6 ``clk`` cycles, well inside one ``reg_clk``
period, and each direction then passes a two-flop synchronizer and the
acknowledge flop. The following table shows a read, with the request taken at
the edge that ends cycle 0.

===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
reg_clk      0    1    2    3    4    5    6    7    8    9
===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
cfg_req      1    1    1    1    1    0    0    0    0    0
cfg_addr     A    A    A    A    A    --   --   --   --   --
cfg_ack      0    0    0    0    1    1    1    1    1    0
cfg_rdata    0    0    0    0    D    D    D    D    D    0
===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Bridge
------

The bridge takes a request at a ``reg_clk`` edge where ``cfg_req`` is high,
``cfg_ack`` is low, the synchronized ``xack`` is low and the bridge is out of
reset. It captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into held
registers without reset and raises the level ``xreq``. ``xreq`` reaches the core
through a two-flop ``scd_sync``. The core performs the access once for each rise
of ``xreq``, captures the read data into a held register without reset and
raises the level ``xack``. ``xack`` returns through a two-flop ``scd_sync``, and
at the edge that raises ``cfg_ack`` the bridge copies the core's read data into
a register on ``reg_clk``. ``cfg_rdata`` is that copy gated by ``cfg_ack``, and
it is 0 for a write. The copy is taken only at that edge, so a repeat of the
access by the core after a core reset does not change ``cfg_rdata`` while
``cfg_ack`` is high. When ``cfg_req`` falls, the bridge drops ``xreq``, the core
drops ``xack``, and the bridge drops ``cfg_ack`` once both ``cfg_req`` and the
returned ``xack`` are low.

Register map
============

All registers are 32 bits and live in the ``clk`` domain, where the core reset
returns them to the defaults shown. The register map is given in the following
table.

=====  ================  ======  ===========  ================================================
Index  Name              Access  Reset        Fields
=====  ================  ======  ===========  ================================================
0x00   ID                RO      0x5CD0_0100
0x01   CTRL              RW      0x1          [0] ENABLE
0x02   GEOMETRY          RW      0x66         [2:0] BW_LOG2, [6:4] BH_LOG2
0x03   CUT               RW      0x0100_4000  [15:0] CUT_HD, [31:16] CUT_ME
0x04   FADE              RW      0x0040_A480  [7:0] FADE_FRAC (Q0.8), [15:8] GAIN_MIN,
                                              [29:16] RES_MAX
0x05   FADE_TOL          RW      0x1000_019A  [15:0] GAIN_TOL, [31:16] ME_MAX
0x06   FLASH             RW      0x0222_0400  [15:0] FLASH_STEP, [19:16] FADE_ENTER,
                                              [23:20] FADE_EXIT, [26:24] FILTER_K
0x08   STATUS            RO      0            [0] busy, [1] hist_valid, [3:2] last class,
                                              [4] fade, [5] packet in buffer, from the
                                              cycle after ``det_done`` until the buffer
                                              is empty
0x09   FRAME_COUNT       RO      0            packets generated (completed frames)
0x0A   DROP_COUNT        RO      0            dropped frames
0x0B   MALFORMED_COUNT   RO      0            aborted frames and illegal geometries
0x0C   ME_MISSING_COUNT  RO      0            blocks fitted without a match error
0x0D   ME_DISCARD_COUNT  RO      0            match-error beats discarded
0x0E   PKT_DROP_COUNT    RO      0            packets dropped whole
0x0F   PIXEL_COUNT       RO      0            pixels of accepted frames, 4 a beat
0x10   ACTIVE_CYCLES     RO      0            cycles inside accepted frames
0x11   FEATURES          RO      0            [15:0] last hd, [31:16] last dm
0x12   COUNTS            RO      0            [11:0] last FC, [27:16] last NF
0x1F   CLEAR             WO      --           bit i clears counter 0x09 + i (i = 0 to 7)
=====  ================  ======  ===========  ================================================

The reset values select 64 x 64 blocks (4K). The thresholds then mean a moved
histogram mass of 0.25 for CUT_HD, a match-error step of 256 for CUT_ME, half
the non-flat blocks for FADE_FRAC, a gain step of 0.04 (164) for GAIN_MIN, a
residual of 4.0 codes squared (64) for RES_MAX, a gain tolerance of 0.1 (410)
for GAIN_TOL, 4,096 for ME_MAX and 64 luma codes (1,024) for FLASH_STEP, with
FADE_ENTER, FADE_EXIT and FILTER_K at 2.

Counters are 32 bits and wrap. PIXEL_COUNT counts 4 for each beat of an accepted
frame up to its ``px_eof`` beat, or up to and excluding the beat that aborts it.
ACTIVE_CYCLES counts the ``clk`` cycles from an accepted ``px_sof`` beat to its
``px_eof`` beat or aborting beat, both included. The "last" fields of STATUS,
FEATURES and COUNTS belong to the last completed frame. Bits outside the fields
read 0 and ignore writes, unmapped indices read 0 and ignore writes, and writes
to RO registers are ignored. CLEAR reads 0. GEOMETRY takes any value written to
its fields, and legality is checked at each ``px_sof``. No register has a read
side effect.

Requests that meet
==================

Register write and frame start
------------------------------

Let the ``px_sof`` beat be sampled at ``clk`` edge e0. The block decides on the
frame in the following cycle, with CTRL.ENABLE and GEOMETRY as they are after
e0, and latches the geometry and ``ref_valid`` at the next edge, e1. The
threshold registers (CUT, FADE, FADE_TOL and FLASH) are copied one edge later,
at e2. A write takes effect at the edge that performs it, and it applies to the
frame as listed below. Later writes apply from the next accepted frame.

==============================  ====================================
Register written                Write applies to the frame if
                                performed at
==============================  ====================================
CTRL, GEOMETRY                  e0 or earlier
CUT, FADE, FADE_TOL, FLASH      e1 or earlier
==============================  ====================================

A write performed at e1 therefore reaches the frame's thresholds but not its
geometry. CTRL.ENABLE and GEOMETRY are checked only at ``px_sof`` and the
thresholds are copied once, so a write during a frame leaves that frame
unchanged.

Counter event and CLEAR
-----------------------

When a counter event and a CLEAR of that counter fall in the same cycle, the
clear wins and the event is not counted. A read returns the value held at the
start of its access cycle, without the event of that cycle.

Register access and core reset
------------------------------

An access that meets a core reset is held and performed once the reset ends,
possibly for a second time if the core had performed it before the reset. A
write whose ``xreq`` is still high when the core reset ends (``cfg_req`` not yet
dropped) therefore takes effect after the reset. A read returns the value of the
performance that the bridge acknowledges, before or after the reset, and
``cfg_rdata`` stays stable while ``cfg_ack`` is high. No register has a read
side effect and CLEAR is idempotent, so the repeat is harmless.

Register access and register reset
----------------------------------

A register reset alone drops ``cfg_ack`` and ``xreq``. An access that the bridge
took before the reset is performed by the core once and whole, because the held
address and data have no reset, but it gets no acknowledge. After the reset the
bridge takes a new request once it sees ``xack`` low, which is already the case
after the minimum length of 8 cycles. The bridge leaves reset at the third
``reg_clk`` edge after ``reg_rst_n`` rises, or at the fourth when the first edge
samples ``reg_rst_n`` as it changes. A request raised in the first cycle after
the reset is taken at the edge after that, the fourth or fifth.

Register access and both resets
-------------------------------

Both resets are asserted together at power-up, each for at least its minimum
length (*SCD specification*, resets), and they may also be asserted together
later. The bridge then drops ``xreq`` before the core leaves reset, so the core
performs no access from the bridge's held address and data after the resets, and
every register comes out of reset at its reset value. An access in progress gets
no acknowledge, and a write that the core performed before it entered reset is
undone. A request raised once both resets have ended is served normally.

Match errors and a dropped or aborted frame
-------------------------------------------

A dropped ``px_sof`` beat clears the open mark, so the ``me_sof`` beat of a
dropped frame is tagged 0 and the frame's match errors are discarded. This
holds whether the drop falls in the tail of an accepted frame, whose own
``me_sof`` may never have come, or while the block is idle. An abort clears the
mark and the tag of every entry in the FIFO, and it ends the service of the
aborted frame. Its match errors are therefore discarded whether its ``me_sof``
beat has already started the frame, waits in the FIFO or is still to come, and
the next accepted frame is served only its own. Every discarded beat is counted
in ME_DISCARD_COUNT.

Match errors and core reset
---------------------------

A core reset empties the FIFO and clears the open mark, and ``me_ready`` is low
while the unit is in reset. A beat that the estimator holds through the reset is
taken when ``me_ready`` rises. Until the first accepted ``px_sof`` beat after
the reset, every ``me_sof`` beat is tagged 0, so the beats of a frame that
started before the reset are discarded. The first accepted frame after the reset
is aligned as usual, because its ``me_sof`` beat must follow its ``px_sof``
beat.

Packet and full buffer
----------------------

A packet is offered to the buffer when its frame completes. If any beat of the
previous packet has not been taken by then, including a last beat taken in that
same cycle, the new packet is dropped whole and PKT_DROP_COUNT increments. The
buffer counts as empty from the cycle after its last beat is taken. A packet is
not altered while ``res_valid`` is high, which rises 17 cycles after the frame
completes, once the whole packet is loaded.

Core reset during a packet
--------------------------

A core reset clears the buffer. ``res_valid`` falls at the first edge at which
the unit is in reset, 3 or 4 cycles after ``rst_n`` falls, and the packet ends
without ``res_last``. The next packet starts with ``res_first`` and sequence
number 0. A receiver discards an unfinished packet when ``res_first`` arrives.

Pixel input and reset
---------------------

Beats in the 3 or 4 cycles before the block enters reset are still processed,
and their effect is then cleared. After ``rst_n`` rises, the units leave reset
at the third rising ``clk`` edge, or at the fourth when the first edge samples
``rst_n`` as it changes. The input registers take a beat only at an edge at
which their unit is already out of reset, so the first beat can be taken at the
fourth or fifth edge. A frame must therefore not start before the fifth rising
``clk`` edge after ``rst_n`` rises, because its ``px_sof`` beat may otherwise be
ignored and the frame with it.

Frame start while busy
----------------------

A ``px_sof`` while the block is busy drops the new frame whole, increments
DROP_COUNT when ENABLE is 1, clears the history and clears the open mark of the
match-error input. The tail in progress completes and sends its packet, but
leaves the history clear, so the next accepted frame is not compared across the
dropped one. The block is busy up
to and including the cycle in which the packet is loaded or dropped, as
STATUS.busy shows.

Scan
====

Scan is used only in mode ``shift``, with ``scan_en`` and ``scan_mode`` at 1 and
both clocks at 10 ns. Each ``scan_in[i]`` feeds chain i and each ``scan_out[i]``
shows its last flop. The chain lengths are set by insertion. Each scan flop
inverts from SI to QN. A bit shifted through a chain of L flops leaves it
inverted when L is odd. Chains 0 to 14 shift on ``clk`` and chain 15 on
``reg_clk``.
