===============================================
Run 14: release 1.1 design, frozen and ECO
===============================================

Run 14 built the design of release 1.1 from an empty ``build/``: the SRAM
wrapper clock gates in the RTL (51a1d92), and the clock tree stage that orders
the chains by clock leaf and repairs shift paths to their own hold margin
(2153491). All stages ran at eight threads.

1. Synthesis to placement
=========================

Synthesis gave 18,876 um2 of cells against 18,928 um2 at release 1.0.1, and the
floorplan came out at the same outline (248.832 x 155.520 um) with the macros in
the same places, at 51.73% against 51.87% utilization. The placement report is
compared with run 12's in the following table (ideal clocks).

=============================  ===========  ===========
Placement                      Run 12       Run 14
=============================  ===========  ===========
Standard cells, taps aside     65,709       65,793
Flops                          10,590       10,600
Hold buffers                   1,246        1,251
SLVT share                     22.3%        22.4%
Utilization                    54.85%       54.71%
Setup WNS at SS                +78.1 ps     +79.3 ps
Hold WNS at FF                 +11.2 ps     +11.2 ps
=============================  ===========  ===========

2. First clock tree (stopped)
=============================

The clock tree stage at 2153491 ended with the mean arrival at SS far over
its aim on the placement estimate (335 ps, which reads 25 ps over the
extracted arrival)::

    Before repair
      clk mean arrival at SS                  400.6 ps

The 20 wrapper gates took 2,232 flops off the ungated register tree and put
them behind 43 gates in all. The builder balances the gate tree against the
register tree by padding each branch to the latest one with delay buffers in
series (``CTS-0033 Balancing latency``, 49 delay buffers against 28 in run
12), and it put nine of them in front of the ungated registers. The stage's
own loop then found every gated branch 30 to 60 ps ahead of those registers
and delayed each with up to four more buffers. The run was stopped in global
routing.

The stage now takes out the builder's delay buffers and balances every
branch to the mean arrival target itself (80633d5). A branch that is early
gets a buffer at its root, in front of the register tree's root buffer or
after its gate, and a gate that is late takes its clock one buffer level
higher where that brings its branch nearer. Each SRAM clock pin hangs on the
clock input of its wrapper's read gate, behind buffers that bring it to the
target. Taken from the nearest leaf feed of the ungated registers, as before,
the record SRAMs arrived 80 to 90 ps late, because the wrapper flops around
them are gated now.

3. Clock tree
=============

The stage was run again on run 14's placement in a copy of the checkout at
80633d5 (eight threads), and its database was taken into the build with the
stage's stamp, since the stage's inputs were the same. The balance ended with
every branch within 8 ps of the target, the u_fit gate raised one level and
the ungated registers behind five trunk buffers, and every SRAM clock pin
within 6.2 ps of the target::

    Round 5 ungated                               2429 sinks     6.2 ps from the target
    Round 5 SRAM u_rec_sram2/u_macro/clk        -6.2 ps from the target
    Root BUFx6f_ASAP7_75t_L     mean arrival  335.2 ps

    After repair
      clk mean arrival at SS                  335.2 ps
      setup WNS at SS                          56.3 ps
      hold WNS at FF                           14.0 ps

The stage left 673 ``hold*`` cells at the top level, 442 of them on scan hops,
against 8,175 and 7,955 in run 12. The worst setup path at SS is the
``res_ready`` input, 500 ps after the mean arrival, into the enable of the
``u_res`` region gate, whose clock pin arrives 185 ps ahead of the registers
that it clocks (56.3 ps, with the gate's setup time of 61 ps). Timing repair
could not bring it to its margin of 80 ps.

4. Routing and repair
=====================

Global routing ended with no overflow and 482,133 um of wire (run 12: 485,691
um), and its repair took setup at SS from -28.7 to +40.5 ps and hold at FF
from +1.8 to +14.1 ps on global-route parasitics (run 12: -6.3 to +44.1 ps
and +8.1 to +20.0 ps). The stage left 3,426 ``hold`` cells in all. Detailed
routing ended with no violation and 366,976 um of wire (run 12: 366,329 um).
The repair on extracted wires is compared
with run 12's in the following table.

===============================  ===========  ===========
Route repair (extracted)         Run 12       Run 14
===============================  ===========  ===========
Setup WNS at SS, before          +74.0 ps     +66.8 ps
Setup WNS at SS, after           +87.2 ps     +86.9 ps
Hold WNS at FF, before           +2.9 ps      +8.7 ps
Hold WNS at FF, after            +16.0 ps     +10.5 ps
===============================  ===========  ===========

Hold repair on extracted wires could not bring 11 endpoints to their
margins (``RSZ-0064``), so the frozen layout holds 10.5 ps at FF in the flow's
timing, 0.5 ps over the 10 ps kept for the kit update.

5. Final layout
===============

The final frozen layout against release 1.0.1's is given in the following
table. The cell counts come from ``make cell-report``, the hold classes and
power from ``make breakdown``'s scripts on the views' SPEF and the sign-off
run's workload activity (func, TT), and the clock figures from ``make
clock-report`` at SS on the views' SPEF.

=======================================  ==============  ==============
Final frozen layout                      Release 1.0.1   Run 14
=======================================  ==============  ==============
Standard cells                           75,486          69,687
Cell area                                9,731 um2       9,129 um2
Clock gates                              23              43
Clock-tree buffers                       1,359           1,548
Hold buffers                             9,538           3,435
Hold buffers on the scan chains          7,992           451
Hold buffers into the SRAM wrappers      2,252           2,295
SLVT share                               21.0%           23.0%
Mean clock arrival at SS                 305.3 ps        301.7 ps
Latest sink at SS                        341.0 ps        343.5 ps
Clock skew at SS                         75.6 ps         67.0 ps
Clock skew at TT, FF                     n/a             54.8, 49.8 ps
Sequential power, func TT                10.05 mW        7.58 mW
Clock network power                      7.46 mW         5.87 mW
Combinational power                      4.14 mW         3.84 mW
Standard cells, func TT                  21.65 mW        17.29 mW
Flop clock-pin power                     8.60 mW         6.17 mW
=======================================  ==============  ==============

The hold buffers by class are listed in the following table (FF, extracted).

============================  =======  =========  ==================
Class                         Buffers  Endpoints  Slack w/o buffers
============================  =======  =========  ==================
Scan shift path               399      448        median 14.0 ps
Flop to flop in one unit      439      476        median 17.8 ps
Flop to flop between units    77       107        median 16.1 ps
Into the SRAM wrappers        2,295    1,164      median -22.1 ps
From input ports              225      159        median -23.5 ps
============================  =======  =========  ==================

The skew at SS misses the target of 60 ps. The earliest sinks are the SRAM
clock pins (276.5 to 296.5 ps against a register mean of 301.7 ps) and the
latest is ``u_rec_sram3/ce_q`` (343.5 ps)::

    mean arrival                      301.7 ps   window 300 to 320   ok
    latest sink                       343.5 ps   limit  350.0   ok
    skew                               67.0 ps   limit   60.0   OVER

The clock tree stage put every SRAM clock pin within 6.2 ps of its target on
the placement estimate, so the estimate of the SRAM clock nets (a buffer
driving the macro's clock pin from the wrapper gate's input net) reads late
against extraction by up to 25 ps. Eight of the builder's delay buffers, whose
names carry a unit prefix (``u_regs/delaybuf_*``), were not matched by the
stage's name pattern and stayed, and one of them
(``u_hist_sram1/u_request_gate/delaybuf_25_clk``) drives nothing. The branch
balance worked around them, and the stage leaves them as they are in this
release, since a change would move the layout of run 14.

The standard cells take 20.2% less power than in release 1.0.1. The wrapper
gates took 2.4 mW off the flops' clock pins, and the clock network lost 1.6 mW
with the leaves behind them.

6. Sign-off of the frozen layout
================================

The views of run 14 were committed to the checkout (``make views-commit``),
and ``signoff run signoff/scd.toml --record -j 8`` then ran on the build,
beside the ECO's build at eight threads. It took 67 minutes and ended::

    FAIL  rtl          5 of 6 items passed, 4049 s
            fail registers: 4 of 10329 registers' next states differ from the RTL: u_rec_sram0.wdata_q[32], u_rec_sram1.wdata_q[32], u_rec_sram2.wdata_q[32], u_rec_sram3.wdata_q[32]
            note: 1 registers of the RTL have no partner: rec0_wdata[32]
    SIGNOFF FAIL scd (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them ``rebuilt`` against the committed views,
``slack`` (setup +86.9 ps at SS, hold +7.9 ps at SS and +10.6 ps at FF, both
on ``scan_in[12]`` to the first flop of its chain), ``clocks``, ``ir`` (VDD
1.92%, VSS 1.54%), ``drc``, ``lvs``, ``gatesim`` and ``mutants``, whose four
survivors are the three of release 1.0 and survivor 15, ``~we_q`` stuck at 1
in ``u_acc_sram1.read_q``, which ``make check-internal`` catches. The four
registers that the register check finds different take the record's constant
marker bit (bit 32 of the write data, a 1 in every record) through the
wrapper's request gate. That bit comes from ``u_fit``'s ``record_even_q[32]``,
a register without reset whose data is the constant 1. Synthesis folds it to
the constant (the synthesized netlist holds no ``record_even_q[32]``), while
the RTL side keeps it as ``rec0_wdata[32]`` with a free start value. The
wrapper registers now load only with ``ce``, so from a random start the two
sides differ until the first record is written. The bench and the gate-level
runs pass, since a record is written before it is read. The next step is to
drive the marker bit as a constant in the RTL, and the item stands in
``signoff/pending`` until then.

7. Own checks
=============

The own checks of ``make signoff-frozen`` were run one by one on the build,
since the sign-off run had already run. Their results are listed in the
following table.

=============================  ==============================================
Check                          Result
=============================  ==============================================
``bump-check``                 pass
``check-xprop``                pass
``check-internal``             pass (10 wrappers' gate enables, 2 packets)
``check-scan``                 pass, all 16 chains (chain report of the tree
                               stage)
``floorplan-check``            pass
``cell-report``                pass, SLVT 23.0%
``clock-report``               fails at SS: skew 67.0 ps over the 60 ps of
                               release 1.1 (TT and FF pass)
``breakdown``                  hold 3,435 and 451 on the chains, 17.29 mW
                               (scripts run one by one, see section 5)
``hold-margin``                pass, 10.6 ps (func) and 12.8 ps (shift) at FF
``power-report``               pass: func 45.49 mW at TT and 43.27 mW at SS
                               on the workload, shift 10.49 and 10.01 mW
                               (estimated activity), macros from their
                               typical Liberty
``eco-trial``                  pass, setup 86.9 ps against the frozen target
                               of 79 ps, 50.0 ps after the trial (worst loss
                               49.7 ps at ``u_fit/mul_a_q[12]``)
=============================  ==============================================

8. ECO
======

``make eco-start-record`` wrote the digest of run 14's frozen netlist and
placement to ``flow/frozen_start.txt``, and ``make eco-build THREADS=8`` built
the kit-update ECO on it beside the frozen sign-off run. The swap replaced all
14,864 ``xp33`` cells with their twins, and the repair added 28 cells and
resized 7. The stage's timing on the updated extraction is compared with run
11's in the following table.

===============================  ===========  ===========
ECO, extracted, updated rules    Run 11       Run 14
===============================  ===========  ===========
Setup WNS at SS                  +48.5 ps     +51.3 ps
Hold WNS at FF                   +15.5 ps     +12.8 ps
Mean clock arrival at SS         310.5 ps     309.0 ps
===============================  ===========  ===========

Run 11's figures are the sign-off command's, and run 14's the flow's. The
ECO's views were committed (``make eco-views-commit``) and its sign-off run
started after the frozen one. The ECO's own checks that need no sign-off
output were run on the build, as listed in the following table.

=============================  ==============================================
Check                          Result
=============================  ==============================================
``eco-check``                  pass: 0 ``xp33`` left, 14,864 swapped, 28
                               added, 7 resized, 35 changed (0.05%)
``cell-report``                pass: 69,715 cells, 3,436 hold buffers, SLVT
                               23.0%, 9,134 um2
``clock-report``               fails at SS: mean 309.0 ps, latest sink
                               352.9 ps (``u_rec_sram3/ce_q``) over 350 ps,
                               skew 68.3 ps; TT and FF pass
``check-scan``                 pass, all 16 chains
``power-report``               pass, after the sign-off run
``breakdown``                  pass, 17.65 mW against 19.8 mW, after the
                               sign-off run
=============================  ==============================================

The ECO's latest sink is the ungated ``ce_q`` flop of the record wrapper at
the north-east corner, whose leaf lies farthest from the root. The frozen
layout has it at 343.5 ps, and the 12% of extra wire capacitance of the kit
update adds 9.4 ps.

The ECO's sign-off run, ``signoff run signoff/scd_eco.toml --record -j 8``,
took 65 minutes and ended::

    FAIL  rtl          5 of 6 items passed, 3827 s
            fail registers: 4 of 10329 registers' next states differ from the RTL: u_rec_sram0.wdata_q[32], u_rec_sram1.wdata_q[32], u_rec_sram2.wdata_q[32], u_rec_sram3.wdata_q[32]
    SIGNOFF FAIL scd_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, record

The four registers and their cause are those of the frozen layout (section
6). Every other check passed, among them ``frozen`` (logic, pins, pin order
and outline kept), ``faults`` (the planted ``xp33`` cell is found),
``slack`` (setup +51.3 ps at SS, hold +12.8 ps at FF) and ``ir`` (VDD 1.92%).
With the workload activity of the ECO's sign-off run, the ECO's standard cells
take 17.65 mW in func at TT (sequential 7.61, clock 5.96, combinational 4.07
mW), against 22.0 mW in release 1.0's ECO and the limit of 19.8 mW.

9. Next
=======

The following changes are planned for the next build of release 1.1, each at
a cause found above.

- Register check: drive the record's marker bit (bit 32 of each record word)
  as a constant in ``u_fit`` instead of from ``record_even_q[32]``, so that
  synthesis and the RTL agree on it. The bench and the review row P1 cover
  the wrappers. This changes the RTL, and every stage runs again.
- Skew at SS: aim the SRAM clock pins at the register mean on the extracted
  arrival rather than on the placement estimate, which read their nets 5 to
  25 ps late, for example by the SRAM delay buffers' count taken from the
  global-route parasitics. Hang the ungated record wrapper flops (``ce_q``,
  ``read_q``) on a leaf nearer the root, since they set the latest sink and
  the ECO's 352.9 ps.
- Clock tree stage: match the builder's delay buffers by the last part of
  their names, and remove a clock buffer that drives nothing whatever its
  name.
- Then ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, and the
  release runs of both configurations with ``--release``.
