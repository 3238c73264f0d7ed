===============================================
Run 16: release 1.2 design, frozen layout
===============================================

Run 16 built the frozen design of release 1.2 from an empty ``build/`` at
1adffe7, at eight threads. It carries two changes.

- RTL (1adffe7): in ``scd_det``'s frame tracking an abort in the cycle of
  ``frame_start`` wins, so a frame accepted and aborted on its own ``px_sof``
  beat leaves the detector idle (design review P4). The bench case
  ``sof_abort.scn`` (5ed9d84) fails on the RTL before the fix with STATUS
  busy 74 cycles after the aborting beat, at 32 and 64 bins, and passes on
  the fixed RTL. ``make check-4k`` passed on the fixed RTL.
- Constraints (1adffe7): in shift the scan ports take the interface's 4.0 ns
  input and output delays on their chain's clock, in the SDC and in the
  sign-off port entry (design review P5). Func keeps 500 ps.

The flow is the one of release 1.1 with the clock tree and route repair
changes of b4d45ef, which run 15 had tried on its own databases only, and the
route repair aims setup at 110 ps instead of 88 ps (1adffe7): in run 15 its
changed nets lost 22 ps between the placement estimate and extraction.

1. Synthesis to placement
=========================

The placement report is compared with run 15's in the following table (ideal
clocks).

=============================  ===========  ===========
Placement                      Run 15       Run 16
=============================  ===========  ===========
Standard cells, taps aside     65,720       65,691
Flops                          10,600       10,600
Hold buffers                   1,250        1,249
SLVT share                     22.2%        22.3%
Utilization                    54.67%       54.66%
Setup WNS at SS                +73.2 ps     +79.5 ps
Hold WNS at FF                 +10.7 ps     +11.1 ps
=============================  ===========  ===========

2. Clock tree
=============

The stage removed the builder's 48 delay buffers, moved four registers to a
leaf within 30 um (run 15 moved 72, wherever a leaf fitted) and kept 363
outlying registers where they were, since no nearby leaf fitted. It raised 30
late leaves to their driver's input, and hung the 20 record, histogram and
accumulator wrapper flops ``ce_q`` and ``read_q`` on their SRAM's clock net,
which left five leaf buffers without a load (removed). The stage took 47
minutes, against about ten in run 15, most of it in the late-leaf raises and
their estimates. The figures are given in the following table (placement
estimate).

===============================  ===========  ===========
Clock tree stage                 Run 15       Run 16
===============================  ===========  ===========
Mean arrival at SS (estimate)    341.2 ps     340.7 ps
Setup WNS at SS, after repair    +72.2 ps     +59.3 ps
Hold WNS at FF, after repair     +9.5 ps      +12.3 ps
Hold buffers inserted            348          287
===============================  ===========  ===========

3. Routing and repair
=====================

Global routing ended with no overflow and 478,239 um of wire (run 15:
483,898 um), and its repair took setup at SS from -4.8 to +29.4 ps and hold
at FF to +2.8 ps on global-route parasitics (run 15: +36.3 and +2.0 ps).
Detailed routing ended with one marker after a long tail of iterations.

The route repair trimmed seven SRAM clock pins with one buffer each (16.5 ps)
and left every SRAM clock pin within 8.5 ps of the register mean on the
routed wires. Setup repair started at +53.7 ps on extracted wires and ended
at +75.6 ps on its own estimate, short of its 110 ps aim: the worst endpoint
left was the enable of ``u_me``'s clock gate, whose clock pin sits ahead of
the leaves. It added 55 buffers, resized 422 cells and cloned nine. Hold
repair added six buffers and left ``u_me/entry_q[166]/SI`` at 3.8 ps, which
the delay cell ``hold_mend_r0_0`` mended.

On extracted wires after detailed routing the mean clock arrival at SS was
308.4 ps, setup +53.7 ps and hold +4.2 ps at FF.

The repaired nets were then routed again, and ten minutes in the router
stopped::

    [ERROR DRT-1231] Pin u_bridge/hold_rdata\[24\]$_DFFE_PP_/SE does not have access point
    Error: route_repair.tcl, 291 DRT-1231

The router's pin access had found an access point for every pin when it
started (``#stdCellPinNoAp = 0``). Whether the repair had changed the flop
or a neighbour of it was not checked. The
route repair now catches the stop, reads the pin from the router's output,
destroys the wires of every net on that pin's cell and routes again, up to
four times (f6c8f7a). The stage was started again on the same routed
database with that change. Being deterministic at eight threads, it repeated
the repair above and stopped at the same pin 38 minutes in. It caught the
stop and read the pin, but looked the cell up by its name without the
router's escapes and found none::

    Error: route_repair.tcl, 330 DRT-1231 on u_bridge/hold_rdata\[24\]$_DFFE_PP_/SE, whose cell u_bridge/hold_rdata[24]$_DFFE_PP_ is not in the block

The database names the cell with the escapes, as the router prints it, and
the lookup now keeps them (0f415bd). The third route repair ended with the
session that started it, and was started again on the same routed database.
It repeated the repair, stopped at the same pin, found
the cell, destroyed the wires of its five nets and routed again in the same
session. That second ``detailed_route`` began with 14,682 violations after
its first pass, against 2,348 in the first one, and was stopped after its
first optimization pass had started at 21,618. That reads as if the router
had kept the stopped call's work between the calls of one session; this was
not looked into further.

The routing of the changed nets now runs in sessions of its own (bbe7ca9).
``flow/route_repair.tcl`` trims the SRAM clocks, repairs, legalizes, destroys
the changed nets' wires, routes them globally and writes
``7_repair_unrouted.odb``. ``flow/route_changed.tcl`` reads it in a new
session, destroys the wires of every net on each cell listed in
``7_repair_retry.txt``, routes and extracts. A session that stops at
DRT-1231 lists the pin's cell and exits with status 3, and make starts the
next, up to five. The cell and its neighbours within 2 um were the same in
the routed and the repaired database (probe of both), so the stop comes on a
cell that the repair did not touch.

The fourth route repair (bbe7ca9, on the same routed database) repeated the
repair in seven minutes: 94 cells added, 374 resized and 932 nets to route
again, as before. The first routing session stopped at the same pin after 29
minutes (2,110 violations at 50% of the first optimization pass). The second
destroyed the five wires of ``u_bridge/hold_rdata[24]$_DFFE_PP_``, passed
the point of the stop (2,138 violations at 30% and 1,593 at 60% of the
first optimization pass) and stopped 51 minutes in, in the second
optimization pass, at ``u_res/region[538]$_DFF_P_/SI``, another scan pin of
a flop. The third session destroyed the wires of both cells' nets and routed
to the end in 48 minutes: 2,864 violations after the first pass, 101 after
the first optimization pass, 43 after the second, and one left after 58.
The route repair's figures on the extracted layout are given in the
following table.

================================  ===========  ===========
Route repair (extracted)          Run 15       Run 16
================================  ===========  ===========
Setup WNS at SS, before repair    +61.3 ps     +53.7 ps
Setup WNS at SS, after repair     +66.3 ps     +69.6 ps
Hold WNS at FF, before repair     -7.4 ps      +4.2 ps
Hold WNS at FF, after repair      +6.1 ps      +9.7 ps
Cells added                       50           94
Router violations left            n/a          1
================================  ===========  ===========

The setup repair, which reached +75.6 ps on its own estimate, kept +69.6 ps
once its nets were routed and extracted, 10 ps short of the frozen target of
79 ps. Hold at FF came to +9.7 ps, 0.3 ps under the margin of 10 ps.

The route fix then padded the two cells at the remaining marker (M1, nets
``u_pfe/_06519_`` and ``u_pfe/_06545_``), moved them and routed seven nets
again, and its router stopped at the end of its first pass on a broken net
(``checkConnectivity break, net scan_in[7]``), after 177 errors on
zero-length segments of existing wires and 11,145 nets with pins not reached
(1,901,461 violations). The routing session had written the repaired
database after ``extract_parasitics``, and extraction rewrites the wires in
its own order. Counted with ``odb.dbWireDecoder`` (probe, not committed),
the routed database held 4,247,124 wire records, the unrouted repaired one
4,100,103, the repaired one written after extraction 1,931,265, and the
unrouted one extracted in a session of its own and written again 1,899,467.
The 169 points of the zero-length errors are wire points of 151 nets in the
routed database already; the routing sessions of the route repair, which
read those wires before extraction, printed none. The routing session now
writes its database ahead of extraction, as ``flow/route.tcl`` and
``flow/route_fix.tcl`` do, and its third session was run again so, with
the two listed cells, by hand from the same unrouted database; make's stamp
of the stage was written for the changed script first.

That session took 71 minutes against 48 before, on the same routing (2,864
violations after the first pass, one left), and wrote a repaired database of
113.7 MB, against 149.6 MB written after extraction. Its extracted figures
equal the earlier ones: setup at SS +69.6 ps and hold at FF +9.7 ps.

4. Route fix and final layout
=============================

The route fix ran again on the repaired database written ahead of
extraction (make, 06:44 to 07:33). It padded the two cells at the one
remaining marker, moved them and routed seven nets again. Its router
printed no error on zero-length segments or unreached pins: five
violations after the first pass (19 minutes) and none after the first
optimization pass (37 minutes in all). The route fix's report
(``reports/7_fix.txt``) gives the following figures on the extracted
layout.

================================  ===========
Route fix (extracted)             Run 16
================================  ===========
Router markers before             1
Cells moved                       2
Nets routed again                 7
Router violations                 0
Setup WNS at SS                   +69.6 ps
Hold WNS at FF                    +9.7 ps
================================  ===========

The final stage then placed the fillers and checked both power nets as
connected, and wrote ``6_final.odb``.

The layout pictures are ``runs/placement.png`` (cells, macros and M9
straps, drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``) and ``runs/r16_routed.png`` (M3 to M7 of
``6_final.gds``, drawn by ``scripts/gds_picture.py``).

5. Views and clock probe
========================

``make gds views`` wrote the GDS and the views, and ``make views-commit``
copied them to ``views/frozen`` (24ed1af). The LEF abstract is unchanged,
and the shift SDC times the scan ports at 4.0 ns. Before the sign-off run,
``make clock-report CLOCK_SKEW_LIMIT=60`` and
``signoff run signoff/scd.toml --only clocks`` (its own ``--out``) were run
as probes. The clock check passed its 16 items and failed only on the
pending row ``scd:clocks:slew*``, under which nothing failed any more, and
the own clock report met every limit at each corner. Both rows, and the
row of the 60 ps skew target, left the pending list (65defad). The clock
report's figures of ``clk`` in func are given in the following table.

==========  ==================  ==================  ==========
Corner      Mean arrival (ps)   Latest sink (ps)    Skew (ps)
==========  ==================  ==================  ==========
Target, SS  310 +/- 10          at most 350         at most 60
SS          308.5               327.9               51.9
TT          230.3               243.8               37.8
FF          186.4               200.3               33.4
==========  ==================  ==================  ==========

Against run 15 (73.3 ps of skew and a latest sink of 368.7 ps at SS), the
record wrapper flops, now on their SRAM's clock net, and the moves bounded
to leaves within 30 um took the late sinks out. The latest sink at SS is a
register of ``u_regs``; the SRAM clock pins lie between 302.9 and 318.7 ps.

6. Frozen sign-off and own checks
=================================

``make signoff-frozen SIGNOFF_ARGS=--record THREADS=8`` ran at 65defad,
beside the ECO's build. Its sign-off run passed:
``SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, in 3,774 s for its longest check (``rtl``, 12 of 32,388
compare points on random cycles). It wrote 15 figures to
``runs/signoff.csv``. The timing check, with the scan ports at 4.0 ns in
shift, passed every corner. The sign-off figures are given in the
following table.

===================================  ==============  ==============
Figure                               Limit           Run 16, frozen
===================================  ==============  ==============
Setup WNS, func, SS                  0 ps            +69.6 ps
Setup WNS, shift, SS                 0 ps            +241.8 ps
Hold WNS, func and shift, FF         0 ps            +9.7 ps
Hold WNS, SS and TT                  0 ps            +18.4, +15.1 ps
Placed standard cells                --              69,670
Cell area                            --              9,121.7 um2
Utilisation of the core              --              56.3%
Wire length                          --              363,329 um
Router and DRC violations            0               0
Static IR drop, worst rail           2.5%            2.08% (14.6 mV)
Power, func, TT (with macro core)    40 to 70 mW     60.7 mW
Clock skew at SS (sign-off)          80 ps           51.9 ps
===================================  ==============  ==============

The mutant check passed (28 of 30 and 18 of 20 control mutants caught). Its
four survivors are the fit engine's inverted offset pass sign and the
detector's inverted divider count bit, as before, and two that hold a clock
gate open: ``~we_q`` stuck at 1 in ``u_acc_sram1``'s read gate enable and
``frame_abort`` stuck at 1 in ``u_det``'s gate enable. ``make
check-internal`` was run on a copy of the RTL with each of the two new
ones and failed on both (31,800 errors on the read gate enables, and the
detector gate open for 66,735 idle cycles in a row).

The own checks that followed passed, except two. The results are given in
the following table.

=========================  ==================================================
Check                      Result
=========================  ==================================================
``bump-check``             pass
``check-scan``             pass, all 16 chains of the final netlist
``check-xprop``            pass
``check-internal``         pass
``cell-report``            pass: 69,670 cells, SLVT 23.0%, LVT 23.9%
``clock-report`` (60 ps)   pass at SS, TT and FF (table above)
``floorplan-check``        pass
``hold-margin``            fail: func 9.7 ps at FF on ``me_valid`` to
                           ``u_me/sof_pushed_q``, one endpoint under 10 ps;
                           shift 12.5 ps
``power-report``           pass: func 45.50 mW at TT and 43.27 mW at SS
                           (cells and SRAM Liberty power)
``breakdown``              pass: 3,499 hold buffers (451 on the scan chains),
                           standard cells 17.29 mW at TT
``eco-trial``              fail: +69.6 ps against the frozen target of 79 ps;
                           +37.3 ps after the trial update, worst loss
                           51.9 ps at ``u_fit/u_magnitude_q[29]``
=========================  ==================================================

Both misses stand in ``signoff/pending`` with their figures. The hold miss
is 0.3 ps on one input path; a scripted ECO of the frozen layout for it
would have called for a new sign-off of the frozen design and a new ECO
build on it, which did not fit the session.

The release run ``signoff run signoff/scd.toml --release -j 7`` at a93cd5b
passed: ``SIGNOFF PASS scd: 30 passed``, with ``record`` comparing 17
figures with ``runs/signoff.csv``.

7. ECO and its sign-off
=======================

``make eco-build THREADS=8`` built the kit-update ECO on the frozen layout
after the digest check against ``flow/frozen_start.txt`` (e4cb4c7): 14,657
``xp33`` cells swapped, 37 cells added and 1 resized (0.05% besides the
swaps), every signal net routed again with no router violation.
``make eco SIGNOFF_ARGS=--record THREADS=8`` at 152f254 ended with
``SIGNOFF FAIL scd_eco: 30 passed; failed: electrical``: the slew at SS is
340.1 ps at ``u_hist_sram1/_167_/A`` and 325.2 ps at
``u_hist_sram1/rdata[35]$_DFF_P_/SI`` against 320 ps (3 pins of the net
``u_hist_sram1/_025_``, driven by the SDFHx1 scan flop
``u_hist_sram1/rdata[36]`` to the next flop beside it and to an inverter
72 um east), in both modes; TT and FF pass. Its other figures: setup +31.1 ps
(func) and +214.5 ps (shift) at SS, hold +12.4 ps at FF, 69,707 cells,
IR drop VDD 2.10% and VSS 1.59%, power 61.1 mW, and the register check
passed (P3). The ECO's own checks all passed: banned and changed cells,
cell report (SLVT 23.0%), clock report at 60 ps (SS: mean 315.2 ps, latest
sink 334.5 ps, skew 52.3 ps), scan shift through all 16 chains, power
(func 45.85 mW at TT) and breakdown (standard cells 17.65 mW, limit
19.8 mW). The slew miss stands in ``signoff/pending``; with it,
``signoff run signoff/scd_eco.toml --only electrical`` gave ``open:
electrical``. No fix of the routed ECO was built, and no release run of the
ECO was made.
