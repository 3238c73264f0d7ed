================================================
Run 08: route fix and whole sign-off
================================================

``make signoff THREADS=8`` ran again in the clone of run 07, now at commit
2b4aadc with the route-fix stage. Every stage up to detailed routing had the
same inputs and was kept. The route-fix stage, fill, GDS, the views, the whole
sign-off command in both modes at SS, TT and FF and the project's own checks
then ran, in 70 minutes.

Route fix
=========

``flow/route_fix.tcl`` read the router's one marker of run 07, padded the two
abutting cells and legalized them, then routed the nets of the moved cells
again:

==================================  ==========
Figure                              Value
==================================  ==========
router markers before               1
cells moved                         2
nets routed again                   9
router violations after             0
setup WNS at SS, extracted          +76.2 ps
hold WNS at FF, extracted           +10.0 ps
==================================  ==========

Sign-off
========

The command's verdict was ``SIGNOFF OPEN scd (not signed off): 26 passed; open:
rtl, record``. Routing, DRC and LVS now pass, and the register check against the
RTL failed as in run 07 (2,162 of 9,916 registers not proved). The record of
figures was then written by a second whole run with ``--record`` on the same
layout, which gave the same figures. Hold at FF passes at
+8.8 ps, but under the 10 ps that the specification keeps for the kit update,
because routing took 10 ps of the 20 ps left by repair. That miss is listed in
signoff/pending too.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup WNS, func, SS                    +76.2 ps
setup WNS, shift, SS                   +248.9 ps
hold WNS, func and shift, FF           +8.8 ps
static IR drop, VDD and VSS            1.71%, 1.59%
power, test=workload at TT             65.0 mW
wire length                            363.5 mm, none above M7
coverage, lines and branches           99.8%, 99.0%
mutants, all and control               28 of 30, 18 of 20
=====================================  ==========================

Own checks
==========

``make signoff`` then ran the project's own checks on the final layout. All
passed except the ECO margin trial, so the target failed at the end.

=============================  ======================================================
Check                          Result
=============================  ======================================================
feed points                    pass: signoff/scd.toml matches the final database
scan shift, final netlist      pass: 16 chains (700 or 701 flops on ``clk``, 76 on ``reg_clk``)
four-state after reset         pass: no control output unknown at 67,427 edges
Vt and utilization             pass: SLVT 21.1% of 75,147 cells, 57.5% of the core
clock report                   pass at SS, TT and FF
floorplan and scan             pass: 51.82% utilization at floorplan
ECO margin trial               fail: WNS 76.2 ps under the frozen target of 79 ps
=============================  ======================================================

The scan shift was seen to fail on a broken chain of this final netlist: with
the scan input of ``u_hist/bank_count[452]`` moved to a net of another chain,
chain 2 read 60 of 128 bits wrong and the bench printed ``SCAN FAIL``. Each new
check was seen to fail once on a bad input too: the Vt report with its
SLVT limit set to 10% (``--slvt-limit 10``, on the run 06 layout), the feed-point
check on the run 06 database, whose outline and straps differ, and the ECO
margin trial on the run 06 layout (35.3 ps against 79 ps).

The clock report on the extracted layout:

==========  ===========  ============  ==========  ===================
Corner      clk mean     latest sink   clk skew    worst sink slew
==========  ===========  ============  ==========  ===================
SS          305.8 ps     332.4 ps      62.6 ps     27.0 ps
TT          229.1 ps     247.6 ps      44.0 ps     19.6 ps
FF          185.2 ps     199.1 ps      33.3 ps     15.7 ps
==========  ===========  ============  ==========  ===================

The ECO margin trial on this layout:

======================================  =========
Figure                                  Value
======================================  =========
``xp33`` cells swapped for their twins  14,381
setup WNS before                        +76.2 ps
setup WNS after                         +62.4 ps
median loss, endpoints within 150 ps    15.4 ps
worst loss, endpoints within 150 ps     50.1 ps
======================================  =========

The worst loss fell on ``u_fit/u_magnitude_q[30]``. The layout keeps 62.4 ps
of setup slack after the kit update without any repair, but it holds 76.2 ps
against the frozen target of 79 ps, which stands in signoff/pending.

RTL freeze
==========

The RTL is frozen at commit a20c022, the last commit that changed ``rtl/``. The
outline that 52% utilization gives is a die of 248.832 x 155.520 um and a core
of 244.512 x 151.200 um, 1.6:1 with the long side west to east. The floorplan
check measured 51.82% utilization on it (7,618 um2 of cells and 11,539 um2 of
macros).

Synthesis record
================

The synthesis record (``mem.json``) shows why the register check against the
RTL pairs so few registers in the fit engine, the histogram unit and the result
unit. Yosys inferred 40 register arrays as memories and mapped them back to
flops, among them the four region-sum arrays of ``u_fit`` with two read ports
each (16 words of 24 or 8 bits), ``u_res.region``, ``u_hist.lanes_q`` and
``u_hist.onehot_q``. The read-address registers folded into those read ports
come out as the five unnamed ``u_fit`` flops. Writing those arrays as packed
vectors, which Yosys keeps as registers, has not been tried.

Not run here: the late kit update (ECO) itself.
