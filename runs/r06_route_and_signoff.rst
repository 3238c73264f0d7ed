================================================
Run 06: detailed route, views and first sign-off
================================================

The clock tree and global route of run 05 were built again on the run 04
placement with a clock rule of double spacing at the default width (the double
width had left 1,719 rectangle markers on M5), then routed in detail, filled,
streamed to GDS and written out as hand-off views, 8 threads. The flow files
are those of commit 7af10be. The whole sign-off command then ran on the result
(``signoff run signoff/scd.toml -j 8``), together with the project's own checks
and the ECO margin trial.

Route
=====

The router's violation count fell from 19,460 after its first pass to 2,552,
1,638 and 23, and reached 0 in the eighth pass. Signals use M2 to M7 (349 mm
of wire, 5.3 mm on M7) and nothing above. The flow's own timing on extracted
parasitics read the following.

=============================  ==========  ==========  ===========  ==========
Stage                          WNS (ps)    TNS (ps)    Hold (ps)    clk mean
=============================  ==========  ==========  ===========  ==========
global route, after repair     +22.8       0           +9.9         330.8 ps
detailed route, extracted      +35.3       0           +1.8         308.7 ps
=============================  ==========  ==========  ===========  ==========

``scripts/clock_report.tcl`` on the extracted layout, one corner a session:

==========  ===========  ============  ==========  ===================
Corner      clk mean     latest sink   clk skew    worst sink slew
==========  ===========  ============  ==========  ===================
SS          308.7 ps     337.0 ps      66.0 ps     27.2 ps
TT          231.0 ps     250.2 ps      46.6 ps     19.8 ps
FF          186.5 ps     200.6 ps      35.8 ps     16.1 ps
==========  ===========  ============  ==========  ===================

Sign-off
========

Every check passed apart from static IR drop. The ``pending`` rows written
before the route were all reported as having nothing under them. Slack from
the sign-off reports, with 5% OCV:

==========  ===============  ===============
Mode        SS setup (ps)    FF hold (ps)
==========  ===============  ===============
func        +35.3            +2.1
shift       +255.1           +2.1
==========  ===============  ===============

The IR check failed on VSS::

   fail drop/VSS: 2.6861 % (at most 2.5), 18.8 mV at u_hist_sram0/u_macro (10.52, 22.944)

VDD read 2.37%. The drop was highest over the south-west histogram macros and
the pixel front end, which draw 11.8 mW in the 75 by 25 um strip along the
south-west edge. Under a west bump the drop at the cells was already 9 to 10
mV, against 1.3 mV under an east one, so the current crowds into the single M9
strap of its rail that each 16 um pad covered at 25 um pitch. The next run
puts M8 at 10.8 um and M9 at 12.5 um, so that every pad lands on two straps.

The project's own checks passed on this layout: scan shift through all 16
chains of the final netlist (686 flops in each ``clk`` chain, 76 on
``reg_clk``), the floorplan and scan check, the clock report at every corner
and the Vt report (SLVT 23.6% of 66,846 cells).

ECO margin trial
================

``scripts/eco_margin_trial.tcl`` timed the routed database at SS with every
extracted wire capacitance scaled by 1.12 and the 12,748 ``xp33`` cells swapped
for their twins (9,436 of them ``NAND2xp33``, ``OAI21xp33`` and ``INVxp33`` in
RVT):

======================================  =========
Figure                                  Value
======================================  =========
setup WNS before                        +35.3 ps
setup WNS after                         +5.9 ps
median loss, endpoints within 150 ps    15.3 ps
worst loss, endpoints within 150 ps     53.5 ps
======================================  =========

The worst loss fell on ``u_hist/diff_q[1][18]``. The frozen setup target is
that loss plus 25 ps, 79 ps at SS. The layout met timing after the update
without repair, but held 35.3 ps against the 79 ps target.

Critical paths and the changes that followed
============================================

The endpoints under 80 ps of slack were 647, nearly all in the fit engine's
region sums (``gain_sum_q``, ``offset_sum_q``, ``offset_all_q``,
``fade_count_q``) and the histogram distance (``diff_q``). The worst of them:

* ``u_hist/diff_q[0][2]``, +35.3 ps. From the histogram SRAM wrappers' read
  registers, a 32-bit compare and two 27-bit subtractions in one cycle.
* ``u_fit/gain_sum_q[5][23]``, +44.0 ps. The result unit's beat register
  (``u_res/beat[0]``) selects the read multiplexer that the block update also
  uses, through buffers of 13 and 62 loads, about 240 ps before the adder.

The fit engine's block update now has read multiplexers of its own on the
registered region, and the histogram distance registers both differences and
the compare before it picks one. Setup repair aims at 80 ps in place of 25, and
hold repair at 20 ps in place of 10, which left 2.1 ps here.

Not checked in this run: the mutants and coverage ran on the RTL before these
changes, and the hand-off views were written for SS, TT and FF only as the flow
stood at commit 7af10be.
