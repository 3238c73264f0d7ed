=============================================
Scene-cut and fade detector: specification
=============================================

.. sectnum::

Design
======

The scene-cut and fade detector (SCD) classifies each frame of the frame-rate
converter as normal, cut, fade or flash, and reports a luma gain and offset for
each of 16 regions. The motion estimator and interpolator to the east reset
their vectors after a cut or a flash and apply the region gain and offset during
a fade. The FRC line memory abuts the block on the west and delivers the
co-located current and previous luma of four pixels a cycle. At 1.0 GHz the
block takes 4 Gpixel/s, which covers 8K60 and 4K240 with blanking.

The block is one flat sign-off level, ``scd``, in ASAP7. It is closed at 1.0 GHz
at SS (0.63 V, 100 C, 5% OCV), with hold also checked at FF. It holds ten SRAM
macros and about 75,000 standard cells, against a first plan of 50,000 (see
`Sizes and margins`_). Ports, registers and the timing at the ports are given
in *SCD interface*.

Data flows from west to east. The pixel front end forms lane squares and cross
products and sums them over each line of a block. The sums are accumulated per
block column in an SRAM pair, one filling while the other drains into the fit
engine. The fit engine fits a gain and offset per block, compares the result
with the previous frame's record and builds region results and frame totals. The
histogram unit counts luma bins per region in flops and flushes them into its
SRAMs, where the distance to the previous frame is taken at frame end. The frame
detector combines these features into a class, and the result unit sends one
packet to the east. The block is divided into the following units, one module
per file.

====================  ============================================================
Unit                  Function
====================  ============================================================
``scd_pfe``           Input registers, frame control, lane products, segment sums
``scd_acc``           Read-modify-write into the accumulator pair, drain
``scd_hist``          Bin counters, flush, histogram distance
``scd_fit``           Block fits, record compare, region results, frame totals
``scd_me``            Match-error FIFO and frame alignment
``scd_det``           Frame features, recursive filters, class state machine
``scd_res``           Packet buffer and output handshake
``scd_regs``          Register file in the ``clk`` domain
``scd_cfg_bridge``    Register port on ``reg_clk`` and the crossing into ``clk``
wrappers              ``scd_sram_acc``, ``scd_sram_hist``, ``scd_sram_rec``,
                      ``scd_clock_gate``, ``scd_sync``, ``scd_reset_sync``
====================  ============================================================

The histogram size is the parameter ``HIST_BINS``, which is 32, so each bin
spans 32 luma codes. The value was set from the trial count. The first placement
at 64 bins came out well above the planned cell count, and 32 bins, the
smallest value the architecture accepts, comes nearest to the plan (see `Sizes
and margins`_). Everything below is given for 32 bins.

Frame geometry
==============

The block grid is fixed at 60 block columns by 34 block rows. Block width
``bw = 2^BW_LOG2`` and height ``bh = 2^BH_LOG2`` come from the GEOMETRY
register. A geometry is legal when BW_LOG2 is 4 to 7, BH_LOG2 is 3 to 7 and
their sum is at least 7 (at least 128 pixels a block).

A line holds ``60 bw`` pixels, which is ``15 bw`` beats of four pixels. The
frame height H is not configured. It is the number of lines at the ``px_eof``
beat and must satisfy ``33 bh < H <= 34 bh``. Block row r holds lines ``r bh``
to ``r bh + bh - 1``, and the last block row (33) holds the remaining
``H - 33 bh`` lines, from 1 to bh. A block therefore has ``N = bw x lines``
pixels, up to 16,384. The formats in common use are listed below.

========  =========  ========  ==========  ==========  ===============
Format    bw x bh    GEOMETRY  Line beats  H           Last block row
========  =========  ========  ==========  ==========  ===============
4K        64 x 64    0x66      960         2,160       48 lines
8K        128 x 128  0x77      1,920       4,320       96 lines
Smallest  16 x 8     0x34      240         265 to 272  1 to 8 lines
========  =========  ========  ==========  ==========  ===============

The 16 regions form a 4 x 4 grid. The region column is the block column divided
by 15. The region rows hold block rows 0 to 8, 9 to 16, 17 to 25 and 26 to 33,
and the region index is ``4 x region row + region column``. Region rows 0 and 2
hold 135 blocks, rows 1 and 3 hold 120.

Horizontal blanking may be zero, and ``px_valid`` may be low in any cycle,
inside a line as well. The vertical blanking, from the ``px_eof`` beat to the
next ``px_sof`` beat, must be at least 4,096 cycles. It covers the longest tail
of a frame, which is a one-line last block row at block width 16 and full rate.
Block row 32 then ends only 240 cycles before ``px_eof``, and its fits and
those of row 33 both run after the last pixel. The tail is counted in the
following table from the ``px_eof`` beat to the first ``px_sof`` beat that can
be accepted.

======  ======  ==============================================================
Cycles  Total   Step of the tail
======  ======  ==============================================================
1,214   1,214   Row 32 reaches the fit engine 14 cycles after its last beat,
                240 cycles before ``px_eof``, and its 60 blocks take 1,440
                cycles (14 + 1,440 - 240). The first block of row 33 is
                taken when row 32 has drained
1,416   2,630   Row 33, 59 further blocks at the initiation interval of 24
361     2,991   Region results, ``fit_done`` 361 cycles after the last block
57      3,048   Frame detector, 56 cycles, then ``det_done``
16      3,064   Packet load, 16 region beats after ``det_done``
======  ======  ==============================================================

The last histogram flush and the distance pass end at most 161 cycles after
``px_eof`` and do not add to the tail. A ``px_sof`` beat 3,064 cycles after the
``px_eof`` beat is accepted and one a cycle earlier is dropped, so the 4,096
cycles leave 1,032 cycles of margin. Real 8K60 and 4K240 timing has far more
blanking. A frame that starts earlier is dropped whole (see `Frame
acceptance`_), because the pixel input cannot be stalled.

Frames and history
==================

Frame acceptance
----------------

The block is idle when no frame is in progress and the tail of the last accepted
frame has finished, with the packet loaded or dropped. STATUS.busy shows the
opposite. At each ``px_sof`` beat the first rule below that matches decides the
frame.

1. CTRL.ENABLE is 0. The frame is dropped without a count.
2. The block is not idle. The frame is dropped and DROP_COUNT increments.
3. GEOMETRY is illegal. The frame is dropped and MALFORMED_COUNT increments.
4. Otherwise the frame is accepted.

Each ``px_sof`` beat also sets or clears the frame mark of the match-error input
(see `Match-error alignment`_). A dropped frame is ignored up to the next
``px_sof`` beat and clears the history (see
`History`_). The tail of a frame still running completes but leaves the history
clear. On an accepted ``px_sof`` the frame context latches GEOMETRY, the history
copy ``ref_valid`` and the histogram pair, and one cycle later the threshold
registers. The context is held in one set of registers for the frame and its
tail, because no frame is accepted before the tail of the last one has
finished. Register writes therefore take effect at the next accepted frame. The
exact edges are given in *SCD interface*. Beats outside any frame are ignored.

Malformed frames
----------------

An accepted frame is aborted at the first beat that breaks one of these rules.

* ``px_sol`` is set on the first beat of each line and on no other beat.
* ``px_eol`` is set on beat ``15 bw - 1`` of each line and on no other beat.
* ``px_sof`` does not occur inside the frame.
* The frame ends before line ``34 bh`` (counted from 0) would start.
* ``px_eof`` comes on the last beat of a line, with ``H > 33 bh``.

An abort increments MALFORMED_COUNT, clears the history and produces no packet.
Beats are ignored up to the next ``px_sof``. A ``px_sof`` inside a frame both
aborts the frame and counts as a ``px_sof`` while busy, which drops that frame
as well. PIXEL_COUNT counts the beats before the aborting beat, and
ACTIVE_CYCLES the cycles up to and including it.

On an abort the front end discards the segment sums in flight, and its abort
pulse reaches the other units one cycle later. The accumulator unit then
discards its pending writes, the row waiting to drain, the drain and a block
offered to the fit engine. The histogram unit clears both counter banks and
stops its flush or distance pass, and the detector drops the frame. The blocks
that the fit engine has already taken, at most three, still complete and write
their records, which does no harm because the history is clear. The engine
restarts its frame totals, counts and region sums at block (0, 0) of the next
frame. The block is idle again at most 74 cycles after the aborting beat, so a
``px_sof`` beat that follows the aborting beat by 74 cycles or more can be
accepted.

History
-------

Everything that compares with the previous frame is guarded by a history flag,
``hist_valid``, and by the frame's copy of it. The rules are listed below.

===================================  ==========================================
Event                                Effect
===================================  ==========================================
Core reset                           ``hist_valid`` cleared
Dropped or aborted frame             ``hist_valid`` cleared,
                                     ``drop_since_sof`` set
Accepted ``px_sof``                  ``ref_valid`` = ``hist_valid`` and the
                                     geometry equals the last accepted
                                     frame's, ``drop_since_sof`` cleared,
                                     ``hist_valid`` cleared if the geometry
                                     changed
Accepted frame completes             ``hist_valid`` = not ``drop_since_sof``
===================================  ==========================================

A frame completes when its detector has finished and its packet has been offered
to the buffer. The frame uses its ``ref_valid`` for its whole tail. While
``ref_valid`` is 0 the record compares and the histogram distance are skipped,
the fade-consistent count is 0, the detector state is cleared, the class is
NORMAL and the class beat's REF bit is 0.

The copy is needed because the tail of frame N runs while the next ``px_sof``
can arrive and be dropped. Without it, the drop would clear the flag under frame
N's own tail, and the end of frame N would then set it again, so the frame after
the drop would be compared with frame N, two frames back.

Match-error alignment
---------------------

The match-error beats carry no frame number, so each ``me_sof`` beat is tied to
the last ``px_sof`` beat before it. The estimator's ordering window in *SCD
interface* (match-error input) makes that the beat's own frame. The unit holds
the frame mark in one flag, ``mark_use``, and a tag bit in each FIFO entry.

``mark_use`` is set by ``sof_mark`` with ``sof_accepted`` and cleared by
``sof_mark`` without it, by ``frame_abort``, by the answer to the request for
block 2,039 and by the core reset. A clear wins over a set in the same cycle,
which matters only for a frame that is accepted and aborted on its ``px_sof``
beat. ``sof_mark`` reaches the unit two cycles after the ``px_sof`` beat, so the
tag of an ``me_sof`` beat is written one cycle after the beat is taken, from
``mark_use`` with that cycle's events applied. The window of *SCD interface*
follows from these two delays, and the unit adds no wait of its own. While its
tag is written the entry is the newest in the FIFO, and it waits one cycle when
it is also at the head. The end or abort of the frame clears every tag in the
FIFO. An ``me_sof`` beat does not clear ``mark_use``, because a second
``me_sof`` in the same frame waits at the head while the frame is served and
loses its tag at the frame's end.

At the FIFO head the rules of *SCD interface* apply. While no frame is served,
an ``me_sof`` beat with tag 1 starts serving the accepted frame, and one with
tag 0 is discarded with the beats behind it. The following cases show how the
rules resolve.

1. A dropped frame whose match errors are sent. Its ``px_sof`` beat clears
   ``mark_use`` no later than the cycle in which the tag of its ``me_sof`` beat
   is written, and a mark of that cycle is applied first, so the tag is 0. If
   an accepted frame is being served, the ``me_sof`` beat waits at the head
   until that frame ends, and the dropped frame's 2,040 beats are then
   discarded.
2. A core reset released while the estimator holds an ``me_sof`` beat.
   ``me_ready`` stays low until the unit leaves reset, and the beat is taken at
   the first edge after that. No ``px_sof`` has been accepted since the reset,
   so ``mark_use`` is 0, the tag is 0 and the frame is discarded.
3. An accepted frame without match errors, then a normal frame. ``mark_use``
   stays 1 until the request for block 2,039 is answered, and every request of
   the frame is missing. The next frame is accepted only after the tail, so its
   ``me_sof`` beat finds ``mark_use`` set by its own ``px_sof`` and is aligned.
4. An accepted frame without match errors, then a dropped frame whose match
   errors are sent, then a normal frame. The dropped ``px_sof`` beat falls in
   the first frame's tail, while ``mark_use`` is still 1, and clears it. The
   dropped frame's ``me_sof`` beat is tagged 0 and discarded with its beats,
   and the normal frame is aligned by its own mark. A queue of marks popped by
   ``me_sof`` beats would instead hand the first frame's mark to the dropped
   frame, and the normal frame would receive the dropped frame's match errors.
5. A stray ``me_sof`` beat before any ``px_sof``. ``mark_use`` is 0 after the
   reset, so the stray frame is discarded.
6. Late match errors whose ``me_sof`` beat arrives after the frame ended. The
   answer for block 2,039 cleared ``mark_use``, so the beat is tagged 0 and
   discarded with its beats. The frame's blocks were already reported missing.
   An ``me_sof`` beat that arrives before the end, but after the fit engine has
   passed some blocks, starts the frame at index 0, and the request then
   discards the beats below its index, up to 16 a request.
7. An abort with the frame's ``me_sof`` beat already in the FIFO. The abort
   clears ``mark_use`` and every tag, so the beat is discarded with its beats
   when it reaches the head. Without the clear it would start serving a frame
   that no longer exists, and its beats would answer the next accepted frame's
   requests. If the ``me_sof`` beat has already started the frame, the abort
   ends the service and the beats behind it are discarded. If it comes after
   the abort, ``mark_use`` is already 0.

An ``me_sof`` beat taken at the edge that samples its ``px_sof`` beat, or
earlier, is tied to the frame before, as the window states. If that frame was
accepted and its own ``me_sof`` never came, the early beat starts serving it.

Units and pipelines
===================

The cycle budgets follow from the smallest block, 16 x 8, as shown in the
following table.

==============================  ===========  ====================================
Quantity                        Cycles       Use
==============================  ===========  ====================================
Block segment (one line)        4            accumulator read and write use 2
Region segment (one line)       60           flush takes 20
One block                       32           fit initiation interval 24
One block row                   1,920        60 fits take 1,440
Frame tail                      --           3,064 (see `Frame geometry`_)
==============================  ===========  ====================================

The front end registers the pixel inputs and splits each lane's squares and
cross product into two 10 x 5-bit halves. The next stage adds each half over the
four lanes, and the one after joins the halves into beat sums. The segment sums
(the ``bw/4`` beats of one line within one block column) are accumulated in a
one-cycle loop. Its frame control counts beats, lines and blocks, checks the
marks and feeds the histogram unit with registered lanes and their region.

The accumulator unit adds each segment sum to its block's word with a
read-modify-write, two port cycles in each segment of at least four cycles. On
the first line of a block row the segment sum is written without a read. Block
row r fills macro ``r mod 2`` while the other macro drains into the fit engine
at the engine's pace. A partial last block row waits until the row before it has
drained.

The match-error unit holds 16 entries and answers the fit engine's request for a
block within 18 cycles without stalling it. Its frame alignment is described in
`Match-error alignment`_.

Memories
========

The ten macros are the kit's fakeram views behind project wrappers, as listed
below.

========================================  ===============  =======  =================
Instances                                 Macro            Words    Wrapper
========================================  ===============  =======  =================
``u_acc_sram0``, ``u_acc_sram1``          fakeram7_64x256  64x256   ``scd_sram_acc``
``u_hist_sram0`` to ``u_hist_sram3``      fakeram_256x64   256x64   ``scd_sram_hist``
``u_rec_sram0`` to ``u_rec_sram3``        fakeram_256x128  256x128  ``scd_sram_rec``
========================================  ===============  =======  =================

The macros are single-port. A read puts the word on ``rd_out`` after the edge
that samples ``ce_in`` = 1 with ``we_in`` = 0. A write leaves ``rd_out``
unchanged, and ``ce_in`` = 0 holds it. Each wrapper drives each macro input from
a flop and registers ``rd_out`` before any logic. Data requested in cycle t is
in the output flop at t+2. The request flops of address, data and ``we_in``
load only in a cycle with ``ce`` = 1, and the output flop only in the cycle
after a read, so both groups are clock-gated. Between loads they hold values
that the macro ignores (``ce_in`` = 0) or that equal ``rd_out``. The project simulates its own model of each macro,
because the kit's models are empty (64 x 256) or OR the write data. The address
maps are given in the following table.

=====================  ============================================================
Memory                 Address map
=====================  ============================================================
Accumulator ``k``      Block row r with ``r mod 2 = k``, address = block column
                       (0 to 59)
Histogram pair ``p``   ``u_hist_sram(2p)`` and ``(2p+1)``. Bin pairs j = 0 to
                       7 (bins 2j and 2j+1) in the first macro and 8 to 15 in
                       the second, address = ``8 x region + (j mod 8)``
                       (0 to 127, the upper half unused)
Records                Word k (blocks 2k and 2k+1, 1,020 words) in
                       ``u_rec_sram(k div 256)`` at address ``k mod 256``
=====================  ============================================================

The instance paths in the final netlist end in these names, with the macro
inside each wrapper named ``u_macro`` (for example ``u_acc_sram0.u_macro``).

Block sums
==========

For each block the accumulator word holds the sums of previous luma x, current
luma y, their squares and their cross product. The word layout is given below.
The widths cover a 128 x 128 block.

==========  ====  =========================================
Bits        Sum   Width and bound
==========  ====  =========================================
23:0        Sx    24 bits, up to 16,384 x 1,023
47:24       Sy    24 bits
81:48       Sxx   34 bits, up to 16,384 x 1,023\ :sup:`2`
115:82      Syy   34 bits
149:116     Sxy   34 bits
255:150     --    written as 0, not registered, unused
==========  ====  =========================================

The sums of a segment, at most 128 pixels, are 17 and 27 bits wide.

Histograms
==========

Each lane's bin is its current luma shifted right by 5, which gives 32 bins of
32 luma codes. Previous luma is not binned. The frame's histogram is kept per
region.

``HIST_BINS`` is 32 or 64. At 64 each lane's bin is its current luma shifted
right by 4 (64 bins of 16 codes), and HD and hd are formed the same way. The
counters of a bank, the bin pairs, the words of a region, the flush and the
distance pass then double.

Counters and flush
------------------

Two counter banks of 32 11-bit counters sit in flops. A bank counts one region
segment, the ``15 bw`` pixels of one line within one region column (at most
1,920), then flushes while the other bank counts the next segment. The bin index
of each lane is registered in four copies, because each index fans out to all 32
counters, and each copy feeds 8 of them. A one-hot decode is registered, then
the number of lanes that hit each bin (0 to 4), which is added to the counter in
a one-cycle loop. The pipeline carries a bank tag, so increments in flight land
in the right bank.

The flush adds the bank into the frame's SRAM pair, two 32-bit bins a word (bin
``2j`` in bits 31:0, bin ``2j+1`` in bits 63:32). The 32 bins form 16 bin pairs,
8 in each macro (see `Memories`_), so a flush reads and writes 8 words in each
of the two macros at once. The reads go out on alternate cycles, and each word
is written back five cycles after its read, so a flush takes 20 cycles. It ends
25 cycles after the segment's last beat on the pixel input, inside the 60 cycles
of the next segment at 16 x 8. The counters of a word are taken four cycles
after its read, when the bank's last increment has landed, and the bank is
cleared after its last word. On the first line of each region row the flush
writes the counts without a read. A read-modify-write would add to the histogram
of two frames before, which the pair still holds.

Pair swap and distance
----------------------

The pair used by an accepted frame alternates at each accepted ``px_sof``,
including a frame that is later aborted. The first accepted frame after a core
reset uses pair 0. The other pair holds the previous accepted frame.

After the frame's last flush, and only when ``ref_valid`` is 1, the unit reads
both pairs in full, one address of all four macros a cycle (128 cycles), and
forms the distance of each region and its total. ``hist_done`` follows 136
cycles after the last flush, at most 161 cycles after ``px_eof``.

::

   D(region) = sum over bins |cur(bin) - prev(bin)|
   HD        = sum over the 16 regions of D(region)

HD is at most twice the frame's pixel count and fits 27 bits. With ``ref_valid``
at 0 the pass is skipped and HD is 0. The bins of a region add up to the
region's pixel count, which the reference model checks.

Fit engine
==========

Block fit
---------

The fit engine takes one drained word at a time and computes, for each block, a
least-squares gain and offset of current on previous luma and the residual. All
steps are integer and exact, and the reference model follows it bit for bit.
Division ``tdiv`` truncates toward zero, ``sat_s16`` clamps to -32,768 to 32,767
and ``>>`` on a signed value is arithmetic (floor).

::

   Cxy  = N Sxy - Sx Sy                        signed, |Cxy| < 2^48
   Cxx  = N Sxx - Sx Sx                        0 to 2^48
   Cyy  = N Syy - Sy Sy                        0 to 2^48
   N2   = N N
   flat = Cxx < 4 N2
   g    = flat ? 4096 : sat_s16(tdiv(4096 Cxy, Cxx))
   T    = Cxy >> 12
   E    = max(0, Cyy - g T)
   r    = min(16383, (16 E) div N2)
   U    = 4096 Sy - g Sx
   o    = sat_s16(tdiv(U, 256 N))

The widths of the main terms and the formats of the results are listed in the
following table.

=========  ==================  ===============================================
Term       Width               Note
=========  ==================  ===============================================
N          15 bits unsigned    up to 16,384
Cxy        49 bits signed      products N Sxy and Sx Sy below 2^48
Cxx, Cyy   48 bits unsigned    E <= Cyy, because g T >= 0
4096 Cxy   61 bits signed      dividend of the gain
g T        52 bits signed      non-negative, since g and T share a sign
U          41 bits signed
g          Q3.12 signed        16 bits, 4096 = 1.0, -8 to 7.9998
o          Q11.4 signed        16 bits, luma codes, -2,048 to 2,047.94
r          Q10.4 unsigned      14 bits, residual variance in codes squared
=========  ==================  ===============================================

The products of a block fit need at most a 25 x 38-bit signed multiplier. The
engine uses one such multiplier, which can also subtract its product from an
addend, in three pipeline stages behind its input registers, so a product is
ready four cycles after its operands are selected. The gain, the residual and
the offset have a divider each. Each divider is non-restoring and forms one
quotient bit a cycle, 16 bits in 16 steps. A compare before the division detects
a quotient that would not fit 16 bits, and such a quotient saturates like one
that exceeds its result format. The gain is divided first, then the residual and
the offset. Every product and quotient is registered before it reaches a record
SRAM.

A block passes through three slots of 24 cycles, and a new block enters at the
end of every slot. The engine therefore takes a block every 24 cycles exactly
and holds up to three at once. It requests the block's match error in the
cycle after it takes the block. After the last block of the frame it forms the
16 region results on the residual and offset dividers, 19 cycles a region, and
raises ``fit_done`` 361 cycles after it took the last block.

A block is flat when the variance of its previous luma is below 4 codes squared.
Letterbox bars and the first frame of a fade from black are the common cases. A
flat block is not divided. It gets gain 1.0 and the mean luma step
``trunc(16 (Sy - Sx) / N)`` as offset, which the formula above yields with
``g = 4096``. It is left out of the fade-consistent count and of the region
gain. Divisions by N are true divisions, because N is not a power of two in a
partial last block row (3,072 in the 4K frame).

Records and the fade-consistent rule
------------------------------------

Each block has a 64-bit record. Two records share a 128-bit word, block ``2k``
in bits 63:0 and block ``2k+1`` in bits 127:64. The fit reads word k at block
``2k`` and writes it back with both new records after block ``2k+1``. Block
2,039 is odd, and each word is therefore written whole. The record fields are
listed below.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
15:0     g           gain, Q3.12
31:16    o           offset, Q11.4
32       valid       written as 1
33       flat        flat block
47:34    r           residual, Q10.4
63:48    me          match error of the block, 65,535 when missing
=======  ==========  =========================================================

With ``ref_valid`` at 1, a block is fade-consistent (fc) when all of the
following hold, where ``rec`` is the block's record from the previous frame.

::

   !flat && rec.valid && !rec.flat && r <= RES_MAX
   && |g - 4096| >= GAIN_MIN && |g - rec.g| <= GAIN_TOL && me <= ME_MAX

The differences are exact (17 bits signed) and the thresholds unsigned. The
frame counts non-flat blocks (NF, always) and fade-consistent blocks (FC, 0
while ``ref_valid`` is 0). It also sums Sx and Sy over all blocks into SXF and
SYF (36 bits), and sums the match errors present into ME_SUM with their count
ME_N.

Region results
--------------

Each region keeps its block count, its non-flat and fade-consistent counts, the
sum of its non-flat gains, the sum of its non-flat offsets and the sum of all
its offsets. At frame end the region results are formed as follows.

::

   nonflat_count > 0:  gain   = tdiv(sum of non-flat g, nonflat_count)
                       offset = tdiv(sum of non-flat o, nonflat_count)
   otherwise:          gain   = 4096
                       offset = tdiv(sum of all o, block_count)

The results fit 16 bits and are held in the fit engine until the packet has been
loaded. Note that a region result is the mean of the region's non-flat block
fits, not a least-squares fit over region sums. A fit over region sums needs
products of up to 63 bits (N x Sxx reaches 5.1 x 10\ :sup:`18` for an 8K
region), which the block-fit multiplier does not have.

Frame detector
==============

The detector runs once per accepted frame that completes. Its features are
formed as follows, with ``Npix = 60 bw H``.

::

   hd         = ref_valid ? min(65535, (32768 HD) div Npix) : 0      Q0.16
   dm         = sat_s16(tdiv(16 (SYF - SXF), Npix))                  Q11.4
   me_mean    = ME_N > 0 ? ME_SUM div ME_N : 65535                   16 bits
   fade_event = ref_valid && FC > 0 && 256 FC >= FADE_FRAC NF

The value hd is the fraction of histogram mass that moved, and dm is the mean
luma step. The detector starts in the cycle in which it holds both ``hist_done``
and ``fit_done`` of the frame. The three divisions share one restoring divider
that forms one quotient bit a cycle, and each takes 18 cycles with its load and
store. The class update takes two more, so the detector works for 56 cycles and
raises ``det_done`` in the next. The state is ``hd_f`` and ``me_f`` (16 bits),
``primed``, ``flash_pending``, ``fade`` and the 4-bit counts ``enter`` and
``exit``. A core reset clears it, and so does a frame with ``ref_valid`` at 0,
which is then classed NORMAL with no other update.

With ``ref_valid`` at 1, let ``hd_ref = primed ? hd_f : 0`` and
``me_ref = primed ? me_f : 0``. Sums are taken in 17 bits without wrap, and
``jump = hd >= hd_ref + CUT_HD``. FLASH_STEP is unsigned, and dm is compared
with it in 17-bit signed arithmetic. The first rule in the following table that
matches decides the class.

====  ===========================================  ======  ====================================
Rule  Condition                                    Class   Update
====  ===========================================  ======  ====================================
1     ``flash_pending`` and ``dm <= -FLASH_STEP``  FLASH   ``flash_pending`` = 0
2     ``dm >= FLASH_STEP`` and ``jump``            FLASH   ``flash_pending`` = 1
3     ``jump`` and ``me_mean >= me_ref + CUT_ME``  CUT     ``flash_pending``, ``fade``,
                                                           ``enter``, ``exit`` = 0
4     ``fade_event``                               see     ``flash_pending`` = 0,
                                                   below   ``enter`` + 1 (to 15), ``exit`` = 0,
                                                           then ``fade`` = 1 if
                                                           ``enter >= FADE_ENTER``
5     otherwise                                    see     ``flash_pending`` = 0, ``enter`` = 0,
                                                   below   if ``fade``: ``exit`` + 1 (to 15),
                                                           then if ``exit >= FADE_EXIT``:
                                                           ``fade`` = 0, ``exit`` = 0
====  ===========================================  ======  ====================================

Under rules 4 and 5 the class is FADE when ``fade`` is 1 after the update, and
NORMAL otherwise. This gives the hysteresis: a fade is entered after FADE_ENTER
frames with a fade event in a row and left after FADE_EXIT frames without one.
The class codes are NORMAL 0, CUT 1, FADE 2 and FLASH 3.

The recursive filters are updated only for a NORMAL or FADE class, to keep a cut
or flash out of the reference. The first such frame loads them directly.

::

   primed = 0:  hd_f = hd,  me_f = me_mean,  primed = 1
   primed = 1:  hd_f = hd_f + ((hd - hd_f) >> FILTER_K)
                me_f = me_f + ((me_mean - me_f) >> FILTER_K)

The differences are 17-bit signed and the shift is arithmetic.

Result packet
=============

At frame end (``det_done``) the packet is offered to a 17-beat buffer. It is
loaded whole when the buffer is empty, and otherwise dropped whole with an
increment of PKT_DROP_COUNT. The buffer counts as empty from the cycle after its
last beat has been taken. A load takes the class beat at the edge that ends the
``det_done`` cycle and the 16 region beats in the 16 cycles that follow.
``res_valid`` rises only in the next cycle, 17 cycles after ``det_done``, once
the whole packet is in the buffer. A loaded packet is sent in order, beat 0
first, and is not altered while ``res_valid`` is high. The beat layout is given
in the following table.

=======  =======  ============================================================
Beat     Bits     Field
=======  =======  ============================================================
0        1:0      class
0        2        REF, the frame's ``ref_valid``
0        3        fade state after the update
0        7:4      0
0        15:8     sequence number, packets generated since reset mod 256
0        31:16    hd
0        47:32    dm
0        63:48    me_mean
1 to 16  15:0     region gain (beat 1 is region 0)
1 to 16  31:16    region offset
1 to 16  39:32    nonflat_count
1 to 16  47:40    fade_count
1 to 16  48       flat region (nonflat_count = 0)
1 to 16  63:49    0
=======  =======  ============================================================

The sequence number of the first packet after a core reset is 0. It counts all
packets generated, dropped or not, and is kept apart from FRAME_COUNT, so CLEAR
does not change it. Beat 0 carries ``res_first`` and beat 16 carries
``res_last``.

Clocks and modes
================

The block has two clocks and two modes, listed below.

=========  ===========  ===========  ==========================================
Mode       ``clk``      ``reg_clk``  Case analysis
=========  ===========  ===========  ==========================================
func       1.0 ns       10 ns        ``scan_en`` = 0, ``scan_mode`` = 0
shift      10 ns        10 ns        ``scan_en`` = 1, ``scan_mode`` = 1
=========  ===========  ===========  ==========================================

``scan_mode`` alone selects the reset ports directly, without the reset
synchronizers, and can be raised with ``scan_en`` low to apply a reset at a
tester's own edge. A reset so applied takes effect at the next ``clk`` edge, and
the ports are idle one edge after ``rst_n`` falls. The testbench uses this
path once (test=reset_core). Static timing covers only the two modes in the
table.

The clocks are asynchronous. The only crossing is the register bridge, a level
handshake (``xreq`` to ``clk``, ``xack`` back to ``reg_clk``) through a two-flop
``scd_sync`` each way. The address, write data and read data are held in
registers without reset and are used only while the handshake says they are
stable. Paths between the two domains are bounded by a maximum delay of 1.0 ns.
All registers live in the ``clk`` domain, and configuration needs no crossing of
its own. The bridge copies the core's read data into ``reg_clk`` flops at the
edge that raises ``cfg_ack`` and drives ``cfg_rdata`` from that copy, gated by
``cfg_ack``. ``cfg_rdata`` therefore stays stable while ``cfg_ack`` is high,
and it reads 0 for a write.

Resets
======

Distribution
------------

Each reset port (``rst_n`` for the core, ``reg_rst_n`` for the register port)
passes through ``scd_reset_sync``, two flops of its own clock. Assertion and
release are both synchronous, and no flop sees a reset change in mid-cycle. In
``scan_mode`` the reset port drives the reset net directly. Each unit registers
the synchronized reset once into its distribution register ``rst_q`` and uses it
as the synchronous reset of each flop that needs one, because the ASAP7 scan
flops have no asynchronous reset. Datapath flops have no reset.

``me_ready``, ``res_valid`` (with ``res_first``, ``res_last`` and ``res_data``)
and ``cfg_ack`` are forced low while the ``rst_q`` of their unit is high. A port
and the logic behind it therefore enter and leave reset on the same edge, and no
transfer is accepted or offered in reset. Each unit's ``rst_q`` is ORed into its
clock-gate enables, because gated flops need clock edges to take a synchronous
reset. All units leave reset on the same edge, 3 or 4 cycles after the reset
port rises.

Minimum lengths
---------------

At power-up both resets are asserted together, in the same ``clk`` cycle, and
each is held low for at least the minimum length derived below. ``reg_rst_n``
may fall earlier than ``rst_n``, which only clears the bridge sooner, but never
in a later cycle.

The core reset must reach every flop, which takes 6 cycles: 1 for the first
sampling edge of the asynchronous ``rst_n``, 2 for the synchronizer, 1 for
``rst_q``, 1 for the clock-gate enable and 1 for the edge that resets the flops.
The core reset must also outlast the register handshake, and two cases set the
length. In both, ``rst_n`` falls in cycle 0, so that ``clk`` edge 1 is the first
to sample it, and stays low for L cycles.

A core reset alone must outlast an acknowledge given before it. The core can
still raise ``xack`` up to cycle 4, before its ``rst_q`` is high. The bridge
samples ``xack`` on ``reg_clk`` and registers the read data at its third edge,
or at its fourth after a metastable first sample. A pre-reset acknowledge is
therefore taken by cycle 35 at the latest. After the release the core repeats
the pending access, which rewrites the held read data, no earlier than cycle L+5
(one sampling edge, two synchronizer flops, the distribution register and the
request detector). The rewrite must come after cycle 35, so L is at least 31.

Both resets together must clear the bridge before the core leaves reset. At
power-up ``xreq`` and the held address, data and direction are random, and only
the register reset clears ``xreq``. It does so at the fourth ``reg_clk`` edge
after ``reg_rst_n`` falls (two synchronizer flops, ``rst_q`` and ``xreq``),
which is at most 40 ns later, before ``clk`` edge 41. The low level leaves the
core's ``xreq`` synchronizer at edge 42, or at edge 43 after a metastable first
sample. The core leaves reset at edge L+3 at the earliest, and its request
detector acts at edge L+4 on the synchronizer output of edge L+3. That output
must already be low, so L+3 is at least 43 and L at least 40. With a shorter
reset the core can see ``xreq`` high and perform a register access with the
random held address, data and direction.

The bounds on L are summarized in the following table.

=======================================================  ==========
Case                                                     clk cycles
=======================================================  ==========
Core reset alone, repeat after a pre-reset acknowledge   31
Both resets together, ``xreq`` low before the core runs  40
Minimum ``rst_n`` low, 8 cycles above the larger bound   48
=======================================================  ==========

The register reset must reach the bridge and let the ``xack`` handshake settle,
so that a request in the first cycle after the reset is taken at once. The
following table derives its minimum length.

=======================================================  ==============
Step                                                     reg_clk cycles
=======================================================  ==============
``reg_rst_n`` asynchronous, first sampling edge          1
Two-flop reset synchronizer                              2
Distribution register ``rst_q``                          1
``xreq`` and the bridge state take the reset             1
Core sees ``xreq`` low and drops ``xack`` (10 clk)       1
``xack`` low through the bridge's synchronizer           2
Minimum ``reg_rst_n`` low                                8
=======================================================  ==============

One domain alone
----------------

A core reset alone returns the registers to their defaults and clears the frame
state, the history, the detector state, the FIFO and its frame mark, the
counters, the sequence number and the packet buffer. The bridge is not reset. An
access pending in the bridge is performed once the core reset ends, possibly for
a second time, because the core's request detector restarts at 0 and sees
``xreq`` high. No register has a read side effect and CLEAR is idempotent, so a
repeated access is harmless.

A register reset alone drops ``xreq`` and ``cfg_ack``. An access that the bridge
had taken is performed whole by the core, because the held address and data have
no reset, but it is not acknowledged. After the reset the bridge takes a new
request only once it sees ``xack`` low. The core registers and the frame state
are not affected.

Scan
====

Scan is muxed-D. The flow swaps the plain flops for ``SDFHx*`` after the
floorplan and stitches 16 chains by placement after global placement. Chains 0
to 14 are on ``clk`` and chain 15 on ``reg_clk``, and no chain mixes clocks. The
synchronizer flops of ``scd_sync`` and ``scd_reset_sync`` stay off the chains.
Once the clock tree is built, the chains are ordered again by clock leaf. Each
chain keeps its first and last flop, and whole leaves are shared out to the
strips west to east, so that most shift paths launch and capture on one leaf
buffer. Shift paths are repaired to a hold margin of 14 ps on the placement
estimate and 12 ps on extracted wires, against 20 and 16 ps for every other
path, which keeps the 10 ps of the kit update at FF.
The ASAP7 scan flops have only a QN output. The chain runs from QN to the next
SI, and each stage inverts. A bit shifted through a chain of L flops arrives
inverted when L is odd. The scan ports stand in the RTL, with ``scan_out`` tied
low until insertion. In shift mode ``scan_en`` opens all clock gates and
``scan_mode`` drives the reset nets from the reset ports.

Clock gating
============

Clock gates are explicit, through ``scd_clock_gate`` around
``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``. The gated groups are
the two histogram counter banks, the fit engine, the frame detector, the packet
buffer, the register file and the match-error FIFO. Each group's enable is its
activity (a bank counting or flushing, a block or region result in work, a
packet load or a beat taken, an access or counter event, a push or pop) ORed
with its unit's ``rst_q``.

Each SRAM wrapper has two more gates. Their enables need no reset term,
because no flop behind them has a reset. Its request gate opens on the wrapper's ``ce`` and clocks
the address, write data and ``we`` flops. Its read gate opens on ``read_q``,
a flop that takes ``ce_q`` AND NOT ``we_q``, and clocks the output flops in
the cycle after each read. ``ce_q`` and ``read_q`` run on the free clock. On
the workload ``ce`` is high in 23% of cycles at the accumulator memories, 12%
at the histogram memories and 0.7% at the record memories, against 2.65 mW of
clock-pin power in the 2,232 wrapper flops of release 1.0.1 at TT.

Floorplan
=========

The outline is a rectangle of 1.6:1 with its long side west to east. Its area
follows from a starting utilization of 52%, fixed at RTL freeze (see
`Sizes and margins`_). The core is near 240 x 150 um (estimate). Signals route
on M1 to M7. M8 and M9 carry power only.

Because the fakeram pins lie on the macro's west edge on M4, each macro is
placed in R0 (pins west) or MY (pins east) and is not rotated. Each macro pair
faces a channel that opens onto the core and holds the wrapper flops and the
hold buffers of both macros. The accumulator channel is about 20 um wide,
because each of its walls carries 11 signal pins a micron and it holds 616
wrapper flops and about 1,580 hold buffers. At 20 um their density is about 32%
(estimate). The first placement, at 64 bins with ideal clocks and typical SRAM
views only, measured 44.3% density in the channel (16.0 um between the macro
halos) with 316 hold buffers inside it. These figures stay estimates until the
clock tree and all corners have run. The other channels are 10 to 12 um wide.
The arrangement is sketched below.

::

     north
     +-------------------------------------------------------------------------+
     | [ACC0 MY>| 20 um |<ACC1 R0]  [REC0 MY>| |<REC1 R0][REC2 MY>| |<REC3 R0] |
     |                                                                         |
   W | px     front end, accumulate    fit engine, record wrappers             | E
     | pins   histogram counters       frame detector      FIFO      me, res   |
     |                                 result unit                   pins      |
     | [HST0 MY>| |<HST1 R0][HST2 MY>| |<HST3 R0]      bridge                  |
     +------------------------------[ south pins ]-----------------------------+

The record macros stand in one row of four at the north-east (about 89 x 84 um),
because a stack of two pairs is taller than the core. The accumulator pair sits
north-west beside the front end and its 256-bit path. The histogram macros sit
south-west below the counters. The detector, FIFO and result unit sit east
beside their pins, and the bridge at the south-middle pins. Macros stand flush
with the core edge, so no row beside a macro is shorter than a tap pitch.

The pixel inputs are placed on the west edge and the match-error and result
ports on the east edge. The register port, both clocks, both resets and the scan
ports are placed at the middle of the south edge.

Power grid
==========

The grid uses M1 and M2 rails along the cell rows, M5 and M6 straps over the
core, a macro grid of M5 straps over each SRAM that meets its M4 supply pins,
and an M8 and M9 mesh. The supplies are fed from an assumed bump array at 50 um
pitch for each rail, with feed points on the M9 straps under each bump (about 15
bumps a rail over the core, estimate). Static IR drop is limited to 2.5% of the
supply on each rail, measured within this block from the bump feed points. The
power at full rate is estimated at 40 to 70 mW, about 1.5 to 2 W/mm\ :sup:`2`,
of which the macros take 15.2 mW (2.0 mW for each 256 x 128 macro and 1.2 mW for
each other).

Clock tree
==========

The ``clk`` tree starts at the south-middle pin and uses LVT buffers on M4 to M7,
with wires estimated on M5 and a non-default rule of double spacing at the
default width on M5 to M7. A double width was tried first. Its wires broke the
M5 and M6 rule that every shape be a rectangle where it meets a via or a
default wire, and the router still held 1,719 such markers on M5 after eleven
passes, so the width was left at the default. The specification's limits are
350 ps insertion delay and 80 ps skew at SS.

The tree builder's own latency balancing pads every branch to the latest one
and is undone. Each branch (the ungated registers and the registers behind
each clock gate) is then brought within 8 ps of the mean arrival target on
the placement estimate: a branch that is early gets a buffer at its root, and
a gate that is late takes its clock one buffer level higher. Registers hung
alone on an upper-level buffer move to a leaf of their own branch. The SRAM
clock pins are hung on the free-running tree afterwards, each on the nearby
net whose arrival plus one buffer comes nearest the target. The scan chains
are then ordered again by clock leaf (see `Scan`_).

The estimator and interpolator close at the same insertion, and the paths
between the blocks carry no skew allowance. A tree aimed low would leave a
difference of mean arrival between the blocks that comes out of the port
budgets. The tree is therefore built to one mean arrival common to the three
blocks, 310 ps at SS, so that a skew of 80 ps keeps every sink within 350 ps.
The port budgets count from this mean arrival. The check after clock tree
synthesis and at sign-off measures the absolute mean arrival (310 ps within 10
ps), the latest sink (at most 350 ps) and the skew (at most 80 ps), not only the
maximum. The ``reg_clk`` tree follows the same rules without an arrival target.

Sizes and margins
=================

The core area follows from the macro area and the cell estimate at 52%
utilization. The macro area is computed from the macro abstracts in the
following table.

=================  =====  ===============  ===========
Macro              Count  Size (um)        Area (um2)
=================  =====  ===============  ===========
fakeram7_64x256    2      33.25 x 46.80    3,112
fakeram_256x64     4      16.72 x 42.00    2,809
fakeram_256x128    4      16.72 x 84.00    5,618
Total              10                      11,540
=================  =====  ===============  ===========

The cells are estimated at 6,000 to 8,000 um2, which gives a core of 33,700 to
37,600 um2, that is 232 x 145 um to 245 x 153 um at 1.6:1. The plan's count of
about 50,000 cells was estimated by unit, at 64 bins, as 6,000 for the front
end, 3,000 for the accumulator path, 12,000 for the histogram unit, 10,000 for
the fit engine, 4,000 for the detector, 4,000 for the FIFO and packet buffer,
2,500 for the registers and bridge, and 8,500 hold and clock buffers.

The first placement exceeded the plan, and ``HIST_BINS`` was set to 32 from
that count. Halving the bins halves the counter banks (704 counter flops instead
of 1,408), the decode and the flush. The placed counts are listed in the
following table.

=============================  =========  ===================================
Design                         HIST_BINS  Standard cells (taps aside)
=============================  =========  ===================================
Plan                           64         about 50,000 (estimate)
First placement                64         67,678
Placement at 32 bins           32         63,366
Final layout (run 09)          32         75,486
Final layout (run 14)          32         69,687
=============================  =========  ===================================

The planned size is therefore 70,000 cells at 32 bins, of which about a
tenth are buffers that the clock tree, hold repair and timing repair add. The
final layout of run 14 is broken down by kind in the following table (``make
cell-report``), beside run 09's.

=========================  ==========  ==========  ==========  ==========
Kind                       Cells (09)  Area (09)   Cells (14)  Area (14)
=========================  ==========  ==========  ==========  ==========
Logic from synthesis       50,122      4,250       50,157      4,189
Flops                      10,590      3,860       10,600      3,863
Clock gates                23          6           43          11
Clock-tree buffers         1,359       268         1,548       336
Hold buffers               9,538       973         3,435       351
Repair and port buffers    3,849       374         3,899       379
Tie cells                  5           0.2         5           0.2
Total                      75,486      9,731       69,687      9,129
=========================  ==========  ==========  ==========  ==========

Areas are in um2. In run 14 the fit engine holds 27,520 of the cells, the
pixel front end 10,110 and the histogram unit 9,007. No hold buffer drives a
macro input through buffers alone, and 2,301 reach one through buffers and
inverters, since the SRAM inputs need about 50 ps of hold at every corner. The 4,861 tap and end cells
and the fill are counted apart.

The cell list uses LVT, RVT and SLVT, LVT first, with SLVT at most 25% of cells.
It bars ``DFFHQx4``, which has no scan twin, and the 24 ``xp33`` masters that
have no stronger twin of the same footprint. The six that have one (INV, NAND2,
AOI21, AOI22, OAI21 and OAI22, each with an ``xp5`` or ``xp67`` of equal width)
are kept for the later kit update to swap in place.

The frozen design keeps a setup margin for that update. Before RTL freeze, the
placed and routed database is timed with M1 to M7 capacitance scaled by 1.12 and
the twins swapped in. The frozen setup target is the worst slack loss of that
trial plus 25 ps. A first estimate of the loss is about 28 ps (1.3 ps a stage
over 22 stages), before slew growth and twin input capacitance. The target is
therefore at least 53 ps. The measured figure replaces this estimate. Hold keeps
10 ps.

The trial on the run 06 layout lost 53.5 ps at worst, which set the frozen
setup target at 79 ps. On the final layout (run 09) the worst loss is 47.1 ps,
so the target of 79 ps stands.
