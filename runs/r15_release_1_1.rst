===============================================
Run 15: release 1.1 design, second build
===============================================

Run 15 built the design of release 1.1 again, with the changes that run 14's
record planned (``r14_release_1_1.rst``, section 9). All stages ran at eight
threads on the build folder of run 14, and every stage ran again, since the
RTL changed. The run started at faa97fd.

- RTL (8b9ee6c): ``u_fit`` holds the even record without its constant marker
  bit and writes the marker as a constant, after the design review row P3
  (``doc/design_review.rst``). The sign-off bench passed on the RTL (lock,
  design and bench) before the build.
- Clock tree stage (faa97fd): the builder's delay buffers are matched on the
  last part of their names; buffers without a load are removed until none is
  left; registers more than 20 ps late on the estimate move to a fitting
  leaf of their branch, as the early ones did; and the placement estimate's
  offset to the extracted mean arrival is 30 ps (run 14 read 33.5 ps).
- Route repair (faa97fd): each SRAM clock pin more than 8 ps ahead of the
  register mean on the routed wires gets a buffer in front of it.

Both stage changes were first run on run 14's databases in a scratch copy
of the checkout (four threads): the clock tree stage on run 14's placement
moved 14 sinks, the eight record wrapper flops among them, and removed the
three leaf buffers that they left; the route repair on run 14's routed
database put 14 buffers in front of seven SRAM clock pins and routed them
with no violation. On that layout's extraction afterwards the SRAM clock pins
lay 7.9 ps ahead of to 10.1 ps behind the register mean, against 7.9 to
29.0 ps ahead before.

1. Synthesis to placement
=========================

The placement report is compared with run 14's in the following table (ideal
clocks).

=============================  ===========  ===========
Placement                      Run 14       Run 15
=============================  ===========  ===========
Standard cells, taps aside     65,793       65,720
Flops                          10,600       10,600
Hold buffers                   1,251        1,250
SLVT share                     22.4%        22.2%
Utilization                    54.71%       54.67%
Setup WNS at SS                +79.3 ps     +73.2 ps
Hold WNS at FF                 +11.2 ps     +10.7 ps
=============================  ===========  ===========

2. Clock tree
=============

The stage removed all 49 delay buffers that the builder had inserted (run
14: 40, eight with a unit prefix left), balanced every branch to within 8 ps
of the target (the ungated registers from 85.8 ps ahead to 2.2 ps ahead,
behind trunk buffers), and put each SRAM clock pin within 9.6 ps of the
target on the estimate. It moved 72 registers that lay more than 20 ps from
the target to a fitting leaf: the eight ungated record wrapper flops
(``ce_q``, ``read_q``), 60 ``u_hist`` flops on six leaves, and two each in
``u_acc`` and ``u_fit``. It then removed the ten clock buffers left without a
load, and four ``u_pfe`` buffers that drove nothing. The root buffer
BUFx12f set the estimated mean arrival at 341.2 ps, against the aim of 340
ps. Hold repair inserted 348 buffers (``RSZ-0032``). The stage's figures
against run 14's are given in the following table
(placement estimate).

===============================  ===========  ===========
Clock tree stage                 Run 14       Run 15
===============================  ===========  ===========
Mean arrival at SS (estimate)    335.2 ps     341.2 ps
Setup WNS at SS, after repair    +56.3 ps     +72.2 ps
Hold WNS at FF, after repair     +14.0 ps     +9.5 ps
===============================  ===========  ===========

3. Routing and repair
=====================

Global routing ended with no overflow and 483,898 um of wire (run 14:
482,133 um), and its repair took setup at SS from -29.6 to +36.3 ps and hold
at FF from +5.6 to +2.0 ps on global-route parasitics (run 14: -28.7 to +40.5
ps and +1.8 to +14.1 ps). Detailed routing ended with one marker (an M1
spacing between two ``u_pfe`` nets) and 368,283 um of wire (run 14: 366,976
um, no marker). On extracted wires the mean clock arrival at SS was 308.7 ps.

The route repair trimmed the SRAM clock pins first, with nine buffers, and
left every SRAM clock pin between 5.9 ps ahead of and 6.5 ps behind the
register mean on the routed wires::

    SRAM clock trim (extracted, late arrival at SS against the register mean)
      register mean                           333.8 ps
      u_acc_sram0/u_macro/clk                  -1.7 ps
      u_hist_sram3/u_macro/clk                 -5.9 ps
      u_rec_sram1/u_macro/clk                   6.5 ps
      trim buffers                                9

The repair on extracted wires is compared with run 14's in the following
table.

===============================  ===========  ===========
Route repair (extracted)         Run 14       Run 15
===============================  ===========  ===========
Setup WNS at SS, before          +66.8 ps     +61.3 ps
Setup WNS at SS, after           +86.9 ps     +66.3 ps
Hold WNS at FF, before           +8.7 ps      -7.4 ps
Hold WNS at FF, after            +10.5 ps     +6.1 ps
Cells added                      9            50
===============================  ===========  ===========

Run 15's repair ended at +88.1 ps of setup on its own estimate, where the
changed nets are estimated from placement. Routed and extracted, the worst
path, ``u_fit/region_s3_q[1]`` to ``u_fit/offset_all_q[94]``, came out at
+66.3 ps: it runs through a 135-load net whose buffer the repair had fed
through a new ``rebuffer`` cell, and the capture flop's clock arrives 20 ps
ahead of the launch flop's inside the ``u_fit`` branch. Hold repair left
``scan_in[14]`` to ``u_res/class_beat[19]/SI``, the first flop of chain 14,
under its margin (``RSZ-0064``): the input buffer drives a long wire to the
flop, and the path holds 10.0 ps at FF. The route fix stage padded the two
cells at the router's marker, routed four nets again and ended with no
marker.

4. Sign-off of the frozen layout
================================

The views of run 15 were committed to the checkout (``make views-commit``),
and ``make signoff-frozen THREADS=8 SIGNOFF_ARGS=--record`` then ran on the
build. The ECO was not built in this run: its build and sign-off take about
two and a half hours after the frozen layout, more than the session had
left, and the run's ECO part was stopped as it started. The sign-off run
took 58 minutes and ended::

    FAIL  clocks       14 of 16 items passed, 967 s
            fail slew/func/TT: 140.19 ps (at most 60), u_rec_sram1/ce_q$_DFF_P_/CLK; 17 of 10600 pins over
            fail slew/shift/TT: 140.19 ps (at most 60), u_rec_sram1/ce_q$_DFF_P_/CLK; 17 of 10600 pins over
    FAIL  rtl          7 of 8 items passed, 3502 s
            fail pending/registers: nothing fails under the pending row scd:rtl:registers: remove the row
    SIGNOFF FAIL scd (not signed off): 27 passed; failed: rtl, clocks; not applicable: frozen, antenna, levels, faults, record

The register check passes on every register: the RTL change of 8b9ee6c
mends the fault of run 14, and the only ``rtl`` item that fails is the stale
pending row, which is now removed. The clock slew fails at 17 clock pins,
the worst the record wrapper flop ``u_rec_sram1/ce_q``, which the clock tree
stage had moved to a leaf on the far side of the core (section 6). Every
other check passed, among them ``rebuilt``, ``slack`` (setup +66.3 ps at SS;
hold +0.6 ps at SS, +3.9 ps at TT and +6.0 ps at FF, all on ``scan_in[14]``
to ``u_res/class_beat[19]/SI``), ``drc``, ``lvs``, ``ir``, ``gatesim`` and
``mutants``. The port skew at SS is 21.9 ps against 50 ps.

5. Own checks
=============

``make signoff-frozen`` ran the project's own checks after the sign-off run.
Their results are listed in the following table.

=============================  ==============================================
Check                          Result
=============================  ==============================================
``bump-check``                 pass
``check-scan``                 pass, all 16 chains
``check-xprop``                pass
``check-internal``             pass
``cell-report``                fails: the nine ``clkbuf_sram_trim_*``
                               buffers of the route repair fit no kind of
                               the report. The report now knows them
                               (``scripts/cell_report.py``), and run again
                               on the same database it passes: 69,794
                               cells, 9,137 um2, 3,626 hold buffers, SLVT
                               23.0%
``clock-report``               fails at SS, TT and FF (below)
``floorplan-check``            pass
``hold-margin``                fails in func: 6.0 ps at FF on
                               ``scan_in[14]`` (limit 10 ps); shift 13.7 ps
``power-report``               pass: func 45.56 mW at TT and 43.31 mW at SS
                               on the workload
``breakdown``                  pass: 3,626 hold buffers, 497 on the scan
                               chains; standard cells 17.35 mW in func at
                               TT (sequential 7.58, clock 5.94,
                               combinational 3.83 mW)
``eco-trial``                  fails: setup 66.3 ps under the frozen target
                               of 79 ps; 40.1 ps after the trial (worst
                               loss 52.4 ps at
                               ``u_fit/u_residual_div/remainder_q[1]``)
=============================  ==============================================

The clock report at SS reads::

    mean arrival                      308.8 ps   window 300 to 320   ok
    latest sink                       368.7 ps   limit  350.0   OVER
    skew                               73.3 ps   limit   60.0   OVER

with the latest sink ``u_rec_sram1/ce_q`` (368.7 ps); the skew is 65.5 ps at
TT and 61.5 ps at FF.

6. What the clock tree changes did
==================================

The SRAM trim on extracted wires did what it was for: every SRAM clock pin
of the final layout lies within 6.5 ps of the register mean at SS, where run
14 had them 8 to 29 ps early. The sink mover made the skew worse. It took
every register more than 20 ps from the target on the placement estimate to
the nearest leaf with room whose mean was on target, wherever that leaf lay,
and did not read the estimate again. The ungated record wrapper flops
(``ce_q``, ``read_q``) went to leaves 107 and 129, and 60 ``u_hist`` flops
that were 20 to 21 ps early went to six leaves across the core. Those leaves
came 30 to 60 ps late on the extracted wires, and ``u_rec_sram1/ce_q``'s
clock slew reached 140 ps. Read with the same probe on the stage's own
database (placement estimate, late arrival at SS), the registers of run 15's
tree spread from 345.3 to 499.4 ps, with 205 more than 20 ps over their mean
and 143 more than 20 ps under it.

The clock tree stage was changed after this run, and the change was run on
run 15's placement in a scratch copy of the checkout (four threads):

- a register moves only to a leaf whose buffer lies within 30 um of it (two
  cluster diameters), and after all moves the estimate is read again: a
  leaf that now has a sink beyond the tolerance gives back all that it took,
  and a moved register that lies farther from the target than before goes
  back;
- a leaf whose sinks come on average more than 20 ps late takes its clock
  one buffer level higher, where that brings it nearer the target;
- the free-running wrapper flops ``ce_q`` and ``read_q`` hang on their
  SRAM's clock net, which is balanced to the target and ends beside them,
  and the route repair's SRAM trim moves them with the SRAM pin.

On that trial the stage moved 4 registers, raised 31 late leaves (most of
them in the record wrappers' read branches, 22 to 36 ps late before and 5 to
17 ps after), and hung the 20 wrapper flops on their SRAM nets. Read with the
same probe, its registers spread from 326.8 to 399.5 ps around a mean of
367.4 ps, with 7 more than 20 ps over the mean and 60 more than 20 ps under
it. The latest are 8 ``u_rec_sram1`` read-data flops on one leaf (32 ps
late), and the earliest one ``u_fit`` flop on an upper level of its branch
(41 ps early), which no nearby leaf could take. The estimate is not the
extracted figure, so this trial judges the change and does not meet the
target. The trial's setup at SS after the stage's repair was +53.3 ps and
its hold at FF +13.8 ps on the estimate.

7. Route repair in rounds (stopped)
===================================

The route repair's single round ends on the placement estimate of the nets
that it changed, and routed and extracted they lost 22 ps of setup (section
3). A repair in up to three rounds, each routed and extracted before the
next, was run on run 15's routed database in a scratch copy (four threads).
Its first round repeated run 15's figures exactly (+66.3 ps setup, +6.1 ps
hold). The second round stopped at once in setup repair with ``RSZ-0074``
(no tree from the global routes for ``u_fit/_06623_``, a route to one of its
three pins). A second round run alone, in a new session on run 15's repaired
database and its extraction, stopped at the same net. The first round's
incremental routing leaves that net's global route incomplete, and setup
repair, which reads the global routes of the nets that it changes, cannot
use it. The stage therefore runs one round until the rounds start from
complete global routes.

The delay cell for leftover hold endpoints was tried on run 15's repaired
database in a scratch session: ``u_res/class_beat[19]/SI`` (3.6 ps over all
corners) got one ``HB2xp67`` in front of its pin, and the path then held
69.7 ps at FF on that session's parasitics, with its setup slack of 299 ps
left ample. It is now part of the route repair's round. The route repair of b4d45ef
(one round, with the trim that carries the wrapper flops and the delay
cell) was then started on run 15's routed database in a scratch copy (eight
threads): it placed the same nine trim buffers, repaired as run 15 did, put
one ``HB2xp67`` in front of ``u_res/class_beat[19]/SI`` (-1.7 ps against its
margin of 12 ps on the stage's estimate) and went on to detailed routing.
Its routing and extraction had not ended when this record was written, so
it gives no extracted figure.

8. Next
=======

- Setup after route repair: rounds that start from complete global routes
  (a full global route ahead of each later round), or a setup margin in the
  single round that allows for the 22 ps that the changed nets lost once
  routed; judged on the extracted figure against the frozen target of 79 ps.
- The delay cell for leftover hold endpoints, now in the round, built
  through; hold at FF to reach the 10 ps margin.
- The clock tree stage of section 6, built through, and judged on the
  extracted clock report; this is the third attempt at the skew target.
- Then the ECO on the new frozen layout, ``make signoff
  SIGNOFF_ARGS=--record`` from a clean checkout, and the release runs of both
  configurations with ``--release``.
