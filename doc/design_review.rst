=============================================
Scene-cut and fade detector: design review
=============================================

.. sectnum::

Findings
========

The architecture was reviewed twice before design work, each time by working
concrete cases through it. The first review found R1 to R12 and the second
review S1 to S5. Each fault was shown with a failing case, and the architecture
was fixed as stated. Row A1 records a change of architecture made after the
second review. Row X1 was found by the four-state check after reset, not by a
review. Rows P1 and P2 come from the review of the SRAM wrapper clock gates of
release 1.1, made before the RTL change, which worked the gated wrappers through
every consumer of their read data, the resets, scan, the four-state check and
the gate enable timing. It showed no fault at the block ports. Row P3 comes from
the register check of run 14 and was reviewed before its RTL change. Row P4
is a fault at the block ports, a frame aborted on its own ``px_sof`` beat, and
row P5 a scan port budget that was weaker than the interface's. High severity means a wrong result or a missed target in normal use, and
medium means a fault at a limit or in a rare case. A covering test named
test=NAME is a testbench run.

The State column follows the runs. It reads Passed when every covering run has
passed, Partly when some of them have, Measured when a run has recorded figures
that are still estimates, and Planned when no covering run has been made yet.
All 12 testbench runs pass on the RTL and on the final netlist in the sign-off
bench and gate-level checks, with every packet word for word against the
reference model, and the coverage and mutant checks pass (run 09). The first
placement ran at 64 bins with ideal clocks and typical SRAM views only, so its
figures are estimates.

The findings are listed in the following table.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covering test or run", "State"
   :widths: 4, 30, 6, 24, 18, 18

   "R1", "The accumulator channel holds 616 wrapper flops and about 1,580 hold buffers between walls that carry 11 signal pins a micron. At 10 to 12 um it fills to 56 to 68%, over 85% with the row halo, and the cell estimate lacked about 3,000 hold buffers.", "high", "Channel about 20 um wide. The 106 unused data bits of each word are tied off. Hold and clock buffers are estimated at 8,500.", "First placement run: channel density, hold-buffer count and layout picture", "Measured. The channel is at 44.3% density with 316 hold buffers inside it, and the block has 1,238 hold buffers in all (run 02; 44.1% and 1,241 at 32 bins, run 03). The layout picture of run 03 is in runs/."
   "R2", "Record macros in two stacked pairs need 168 um, and the core is 145 to 153 um tall.", "medium", "Record macros in one row of four at the north-east.", "Floorplan check in CI: every macro inside the core, in R0 or MY", "Passed. The floorplan check found every macro inside the core in R0 or MY."
   "R3", "Only six of the 30 ``xp33`` masters have an ``xp5`` or ``xp67`` twin of the same width. The kit update would turn the others into logic changes that move neighbours, beyond the 10% limit.", "high", "The frozen cell list bars the 24 masters without a twin and keeps the six.", "Synthesis report of ``xp33`` masters used. ECO run: banned and changed instance counts", "Yes. The ECO of run 11 swapped all 14,892 ``xp33`` cells of the frozen layout for their twins in place, added 24 cells and resized 5 (0.04% changed besides the swaps), and no ``xp33`` cell is left (``make eco-check``, and the sign-off fault that plants one). ``signoff run signoff/scd_eco.toml --release`` passed at 1b6b85f."
   "R4", "A one-line last block row at 16 x 8 keeps the fit engine busy about 3,120 cycles after the last pixel, past a blanking of 2,048. A geometry change at the next ``px_sof`` reaches the frame's last fits (N = 32 instead of 16).", "medium", "Minimum vertical blanking 4,096 cycles. Geometry latched at ``px_sof`` into a frame context that holds until the tail ends, and no frame is accepted before then.", "test=geometry (one-line last row at the minimum blanking, then a geometry change)", "Passed."
   "R5", "12% more wire capacitance costs about 1.3 ps a stage, 28 ps on a 22-stage path before slew growth and twin input capacitance, more than a 25 ps margin.", "medium", "Before freeze the routed database is timed with M1 to M7 capacitance x 1.12 and the twins swapped in. The frozen setup target is that loss plus 25 ps.", "Trial timing run recorded in runs/ before freeze", "Passed. The trial lost 53.5 ps at worst on the run 06 layout, which set the frozen setup target at 79 ps. After the route repair the frozen layout holds 87.2 ps at SS, and the trial on it loses 47.1 ps at worst and keeps 59.8 ps (run 09, ``make eco-trial``)."
   "R6", "Histogram pairs are reused every second frame and never cleared. A still scene shows half a cut's distance every second frame, and 32-bit bins wrap after about 1,940 frames at 8K.", "high", "On the first line of each region row the flush writes without a read.", "test=cut (still scene over four frames or more, distance 0). The model checks bin totals against region pixel counts", "Passed."
   "R7", "Flat previous luma (letterbox bars, 480 of 2,040 blocks at 4K 2.39:1, and every block of a fade from black) makes N Sxx - Sx Sx zero, so the gain divides by zero.", "high", "Flat blocks and regions get gain 1.0, the mean luma step as offset and a flat flag, and are left out of the fade-consistent count.", "test=fade (letterboxed frames, fade from black)", "Passed."
   "R8", "The offset and residual also divide by N, which is 3,072 in the 4K last block row and never a power of two for a region, but the fit budget held one division.", "medium", "Further divisions after the gain, with the initiation interval recounted at 24 cycles or less.", "Region and class beats checked against the model in every run. 4K frame against the model outside the bench", "Passed. The beats match in every bench run, and ``make check-4k`` runs eight 4K frames word for word against the model."
   "R9", "A reset taken in vertical blanking reaches no gated flop, because idle units have their clock gates closed. Packet valid, FIFO pointers and class state keep old or unknown values.", "high", "Each unit's reset is ORed into its clock-gate enables and counted in the reset minimum.", "test=reset_core (reset in idle blanking). Four-state Icarus check after reset", "Passed. test=reset_core passes, and so does the four-state Icarus check (``make check-xprop``) since the fix of X1."
   "R10", "On release ``me_ready`` rose a cycle before the FIFO left reset, so the held ``me_sof`` beat was lost. On assertion, ports fell through the synchronizer's clear at any time in the cycle.", "high", "``me_ready``, ``res_valid`` and ``cfg_ack`` are forced idle by the registered reset of their own unit.", "test=reset_core (release while the estimator holds ``me_sof``). Assertions that each port is idle from the first edge of reset to the edge after release", "Passed."
   "R11", "After a reset or a dropped frame the records and the previous histogram pair hold garbage or an older frame. The first frame reads as a cut, and a fade after a drop looks twice its size.", "high", "History flag, cleared by core reset, a dropped or aborted frame or a geometry change and set by a completed frame. While it is clear, compares and distance are skipped and the class is normal.", "test=reset_core (first frame after reset, reset in mid-frame), test=malformed (dropped frame)", "Passed."
   "R12", "With one packet buffer, ``res_ready`` held low for longer than a frame leaves the next packet nowhere to go. Overwriting breaks valid/ready and mixes two frames.", "medium", "Region results kept in the fit engine until the packet is loaded. The buffer is loaded whole only when empty, otherwise the new packet is dropped whole and counted.", "test=stalls (``res_ready`` low across two frames, then one whole packet and a drop count of 1)", "Passed."
   "S1", "After a dropped frame or a core reset the next ``me_sof`` pairs with the wrong frame, and match errors are applied one frame late from then on.", "high", "One frame-mark flag, set by an accepted ``px_sof`` and cleared by any other ``px_sof``, by the end or abort of the accepted frame and by core reset. Each ``me_sof`` entering the FIFO is tagged with the flag, and the end or abort clears every tag. An ``me_sof`` tagged 0 is discarded with its beats. The estimator sends frame N's ``me_sof`` from the edge after frame N's ``px_sof`` up to the edge of frame N+1's ``px_sof``.", "test=match_errors (stray frame, dropped frame with its match errors), test=malformed (frame without match errors, then a dropped frame with match errors, then a normal frame), test=reset_core (release while the estimator holds ``me_sof``)", "Passed."
   "S2", "One history flag serves two frames. A frame dropped during frame N's tail clears the flag under N's own compares, and N's completion sets it again, so the frame after the drop is compared with N, two frames back.", "high", "``ref_valid`` is latched into the frame context at ``px_sof``. At completion the flag is set only if no drop occurred since that ``px_sof``.", "test=match_errors (a frame dropped during the previous frame's tail: that frame still has REF 1, and the next has REF 0)", "Passed."
   "S3", "The clock tree aimed at 300 ps while the estimator and interpolator close at 350 ps. The paths between the blocks have no skew allowance, so the difference comes out of the 400 and 500 ps port budgets.", "high", "One mean arrival common to the three blocks, 310 ps at SS with at most 80 ps skew and 350 ps latest sink. Port budgets count from it, and the absolute mean arrival is checked, not only the maximum.", "Clock tree run and sign-off: mean arrival, latest sink and skew at SS", "Passed. On the extracted layout of run 09 the mean arrival is 305.3 ps, the latest sink 341.0 ps and the skew 75.6 ps at SS (``make clock-report``), and the sign-off clock check passes."
   "S4", "Reset assertion reached single flops through the synchronizer's clear without synchronization, so a reset just before an edge could catch part of a unit in one cycle and the rest in the next, and a transfer could be taken on one side only.", "high", "Assertion and release both synchronous through ``scd_reset_sync``. Each unit resets from its registered ``rst_q``.", "test=reset_core, test=reset_reg, test=reset_both (minimum length, random start, each cycle of a register transfer). Clock-domain crossing check", "Passed. The three reset runs pass, and the sign-off crossing check passed on the routed layout of run 06."
   "S5", "A core reset during a packet drops ``res_valid`` without ``res_last``, and the receiver cannot tell the next packet's first beat from the rest of the old packet.", "medium", "New port ``res_first`` marks the class beat. The receiver discards an unfinished packet when ``res_first`` arrives.", "test=reset_core (reset during a packet)", "Passed."
   "A1", "A least-squares fit over region sums needs products of up to 63 bits (N x Sxx reaches 5.1 x 10^18 for an 8K region), beyond the 25 x 38-bit block-fit multiplier.", "medium", "Region gain and offset are the mean of the region's non-flat block fits. An all-flat region gets gain 1.0 and the mean offset of its blocks.", "Region beats checked against the model in every run, test=fade", "Passed."
   "X1", "Both resets asserted together at power-up, each at its minimum length then (``rst_n`` 32 ``clk`` cycles, ``reg_rst_n`` 8 ``reg_clk`` cycles). The register reset clears the bridge's ``xreq`` at the fourth ``reg_clk`` edge after ``reg_rst_n`` falls, up to 40 ns later, and the clear reaches the core's request detector two ``clk`` edges after that. The core left reset about 35 ns after ``rst_n`` fell, saw a random ``xreq`` and performed a register access with the bridge's random held address, data and direction. In the four-state check CTRL.ENABLE went unknown, and ``me_ready`` was unknown from 289 ns.", "high", "No RTL change. The minimum length of ``rst_n`` is 48 ``clk`` cycles, derived from the clearing of ``xreq`` (at least 40) with 8 cycles of margin, and both resets are asserted together at power-up.", "``make check-xprop`` (both resets at their minimum lengths, every flop unknown at the start, first ``reg_clk`` edge late in its period), test=reset_both", "Passed. ``make check-xprop`` passes at 48 cycles and fails at 38 and at 32. test=reset_both passes at 48 cycles."
   "P1", "A mutant that holds a wrapper's read gate open (``read_q`` stuck at 1, or the gate's enable tied high) loads ``rdata_q`` with an unchanged ``rd_out`` and changes no block output, so no testbench run fails. The sign-off mutant check cannot prove it equal, because its proof cuts out the macros.", "low", "The internal-state bench checks in every wrapper that the read gate opens exactly in the cycle after ``ce_q`` AND NOT ``we_q`` and the request gate exactly with ``ce``.", "``make check-internal``, seen to fail on copies of the RTL with each such mutant", "Passed. The check passes on the RTL and failed on copies with ``read_q`` stuck at 1, the read gate's enable tied high, the request gate's enable tied high, ``read_q``'s ``ce_q`` term stuck at 1, and the sign-off draw's survivor 15 (``~we_q`` stuck at 1 in ``u_acc_sram1``)."
   "P2", "The specification listed only the unit clock gates and said that every gate enable is ORed with its unit's ``rst_q``. The wrapper gates have no reset term.", "low", "The clock gating section lists the wrapper gates and says why they need no reset term (no flop behind them has a reset). The cell counts are written again from the final layout.", "Specification, cell report of the final layout", "Passed. The clock gating section lists the wrapper gates, and the size tables give run 14's cell report (43 clock gates)."
   "P3", "The record's marker bit (bit 32, a constant 1) is stored in ``u_fit``'s ``record_even_q``, a register without reset. Synthesis folds it to a constant, while the RTL keeps a free start value; behind the wrapper's request gate the record wrappers' ``wdata_q[32]`` then differ between RTL and netlist from a random start, and the register check fails on 4 of 10,329 registers (run 14, frozen layout and ECO).", "low", "``record_even_q`` holds only the 63 variable bits, and the marker is put back as a constant when the word is written. The written word is unchanged.", "Testbench runs on the RTL, register check of the sign-off run", "Passed. The sign-off bench passed on the RTL, and run 15's frozen sign-off run passed the register check on every register (its ECO is not built yet)."
   "P4", "A frame accepted and aborted on its own ``px_sof`` beat (``px_sof`` with ``px_sol``, ``px_eol`` and ``px_eof`` on one beat, without ``px_sol``, or with ``px_eol``) brings ``frame_start`` and ``frame_abort`` to ``scd_det`` in one cycle. The start was taken first and set ``live``, no result of the frame ever came, and STATUS.busy stayed 1 until a core reset, so every later ``px_sof`` was dropped.", "high", "The abort wins over the start in ``scd_det``'s frame tracking, as it already did in ``scd_hist`` and the match-error mark.", "test=malformed (``sof_abort.scn``: each of the three beats after an idle block, STATUS read at 74 cycles after the beat, the next frame at 74 cycles, packets and counters), seen to fail on the RTL before the fix at 32 and 64 bins", "Passed. The run passes on the RTL and on run 16's final netlist (sign-off ``gatesim``), and failed on the RTL before the fix with STATUS busy 74 cycles after the aborting beat."
   "P5", "The constraints and the sign-off port entry timed the scan ports at 500 ps in shift, a weaker check than the 4.0 ns that the interface gives the tester.", "low", "In shift the scan ports take 4.0 ns input and output delays on their chain's clock, in the constraints and the sign-off port entry. Func keeps 500 ps.", "Sign-off timing in mode shift", "Passed. The sign-off timing of run 16's frozen layout passed at every corner in mode shift with the 4.0 ns delays (+241.8 ps setup at SS)."
