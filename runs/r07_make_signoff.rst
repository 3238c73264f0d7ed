================================================
Run 07: first make signoff from a clean checkout
================================================

``make signoff THREADS=8`` ran in a fresh clone, first at commit ea83e26. It
was stopped during placement and started again at commit 39e4d35, whose only
changes were in the repair steps. Synthesis was not repeated, because its
inputs were the same. The run carried the last RTL changes of run 06 and the
power grid with M8 and M9 at half pitch. The whole sign-off command then ran on
the result. The project's own checks after it were stopped, because the clone
had meanwhile taken the route-fix stage of run 08.

Stages
======

The first start showed that hold repair after the tree undid setup repair.
With setup repaired to +80 ps, hold repair put a 121 ps delay cell
(``hold13193``) at the start of the worst path, ``u_pfe/col_q[2]`` to
``u_pfe/seg_sxx[11]``, and left +25.0 ps. Hold repair now keeps the setup margin,
and placement keeps a hold margin of 10 ps, since 20 ps with ideal clocks took
6,455 hold buffers against 1,237.

===============================  ==========  ===========  ==========
Stage (flow's own timing)        WNS (ps)    Hold (ps)    clk mean
===============================  ==========  ===========  ==========
placement, ideal clocks          +79.5       +10.1        n/a
tree, after repair               +76.2       +19.2        328.5 ps
global route, after repair       +50.1       +20.0        326.0 ps
detailed route, extracted        +76.2       +10.0        305.8 ps
===============================  ==========  ===========  ==========

Global routing had no overflow. Repair at global route reached +52.9 ps on
global-route parasitics, with the fit engine's ``offset_sum_q`` still the
worst endpoint. Detailed routing left one marker after 64 passes::

   violation type: Metal Spacing
       srcs: net:u_fit/_14083_ net:u_fit/_14090_
       bbox = (131.6350, 65.5460) - (131.6520, 65.5470) on Layer M1

The two nets are the outputs of an abutting ``MAJIxp5`` and ``NAND5xp2``.

Sign-off
========

The whole command ran in both modes at SS, TT and FF. The pending list still
held the rows from before routing, and every one of them was reported as having
nothing under it. The real misses were the M1 marker above (``routing``), the
register check against the RTL (``rtl``) and the missing figure record.

===================================  =================  ==========================
Figure                               Run 06             Run 07
===================================  =================  ==========================
setup WNS, func, SS                  +35.3 ps           +76.2 ps
hold WNS, func, FF                   +2.1 ps            +8.8 ps
setup WNS, shift, SS                 +255.1 ps          +248.8 ps
clk mean arrival, latency at SS      308.7 ps           305.8 ps
clk skew at SS                       66.0 ps            62.7 ps
static IR drop, VDD and VSS          2.37%, 2.69%       1.71%, 1.59%
power, test=workload at TT           64.4 mW            65.0 mW
placed cells                         66,846             75,147
SLVT share                           23.6%              21.1%
router markers                       0                  1
DRC deck, lvs, antenna               pass               pass
===================================  =================  ==========================

The register check against the RTL failed::

   fail registers: 2162 of 9916 registers' next states differ from the RTL:
   u_hist.lanes_q[1][0], u_hist.lanes_q[1][1], u_hist.lanes_q[1][2],
   u_pfe.seg_col[0], u_pfe.seg_col[1] and 2157 more

Of these, 143 differ (136 in ``u_pfe.seg_*``) and 2,019 found no partner, among
them all of the fit engine's region sums. The same check on the run 06 layout
against this RTL gave 125. The final netlist is equivalent to the synthesized
one (``equiv``), and the bench passes on it (``gatesim``), so the cause is
sought in how the check pairs registers. Synthesis left five flops of
``u_fit`` without names (``_33880_`` to ``_33884_``, one of them the start of the
worst global-route path), which suggests that the registered region was
duplicated or folded into the read multiplexers of the region sums. The miss
stays in the pending list.

The frozen setup target of 79 ps is missed by 2.8 ps. The outline at freeze is
248.832 x 155.520 um (die) and 244.512 x 151.200 um (core), 1.6:1 with the long
side west to east. The floorplan check measured its utilization in run 08.
