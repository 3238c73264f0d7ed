=====================================================
Run 13: where release 1.0.1 spends area and power
=====================================================

Run 13 takes the layout of release 1.0.1 apart before any change for
release 1.1. Every figure below comes from the build of run 12 (frozen design
``6_final.odb`` with its extracted SPEF, ECO ``eco_final.odb``), which equals
runs 09 and 11. The scripts were run on it as follows, each from the project
root with its database, SPEF and activity given in its environment.

=============================  ================================================
Script                         Report
=============================  ================================================
``scripts/hold_classes.tcl``   Hold buffers by stage, by class and by chain,
                               with the skew of each repaired endpoint (FF)
``scripts/power_units.tcl``    Power by group, cell class and unit (func, TT,
                               workload activity)
``scripts/gating_coverage.tcl`` Flops behind each clock gate, enable duty,
                               ungated registers with an enable multiplexer
=============================  ================================================

Each script was seen to exit with status 2 on a bad input (a database without
hold buffers, a missing SPEF, a missing activity file, a cut flop table).

1. Hold buffers
===============

1.1 Count by stage
------------------

The cell report counts 9,538 ``hold*`` cells, while the stage logs report
``RSZ-0032`` figures that add up to 4,318. The difference is in the clock
tree stage. ``repair_timing -hold`` takes back a move that costs setup and
then starts its insertion counter again at zero, so ``RSZ-0032`` gives only
the buffers inserted after the last take-back. The four unused buffer numbers
in ``6_cts.odb`` mark the four take-backs, and the segments between them add
up to the instances found in the database. The counts by stage are listed
in the following table.

===========  ==========  =============  ==========  ===============
Stage        RSZ-0032    hold* in DB    Added       Endpoints added
===========  ==========  =============  ==========  ===============
5_place      1,246       1,246          1,246       1,246
6_cts        3,013       9,486          8,240       9,642
7_1_global   44          9,530          44          44
7_repair     8           9,538          8           8
eco_2_repair 7           9,545          7           7
===========  ==========  =============  ==========  ===============

The clock tree stage added 8,240 buffers in segments of 1,123, 225, 3,271,
608 and 3,013 between its take-backs. The series depth is one buffer at
8,584 endpoints and two at 1,183.

1.2 Classes
-----------

Each buffer was followed back to its launching pin and forward to its sinks.
The classes, with the skew between capture and launch clock at FF on the
extracted parasitics (each clock midway between its early and late arrival),
are listed in the following table. A buffer whose sinks fall in two classes is
counted in the class of the endpoint that would have the least slack without
it (1,409 such buffers, 1,033 of them shared by a wrapper's ``wdata_q`` scan
hop and its macro input).

============================  =======  =========  ==========  ==========  =======
Class                         Buffers  Endpoints  Skew mean   Skew p90    Skew max
============================  =======  =========  ==========  ==========  =======
Scan shift path (QN to SI)    6,718    7,983      0.1 ps      1.8 ps      19.5 ps
Flop to flop in one unit      296      433        1.2 ps      4.0 ps      19.5 ps
Flop to flop between units    45       75         1.2 ps      10.0 ps     18.1 ps
Into the SRAM wrappers        2,252    1,164      4.3 ps      8.5 ps      12.8 ps
From input ports              227      189        n/a         n/a         n/a
============================  =======  =========  ==========  ==========  =======

The hold slack that each repaired endpoint would have without its buffers is
listed in the following table (FF, extracted, 8 ps uncertainty included).

============================  =========  =======  ========  ========  ========
Class                         Endpoints  Median   Min       Below 10  Below 20
============================  =========  =======  ========  ========  ========
Scan shift path               7,983      21.1 ps  -17.0 ps  744       2,976
Flop to flop in one unit      433        16.2 ps  -1.1 ps   24        384
Flop to flop between units    75         15.7 ps  4.4 ps    7         58
Into the SRAM wrappers        1,164      -33.3 ps -45.3 ps  1,164     1,164
From input ports              189        10.1 ps  -35.3 ps  94        140
============================  =========  =======  ========  ========  ========

Of the 10,566 hops between scan flops, 4,592 join two flops on one clock leaf
and 5,974 cross between leaves. The hold check sees the capture clock late and
the launch clock early, so a hop between leaves carries the 5% derate of the
clock path that the two flops do not share. The repaired hops split as listed
in the following table (skew as the hold check sees it, late capture less early
launch less the common-path credit, and slack without the hop's buffers).

=====================  =====  ===========  ==========  ============  ========  ========
Repaired hops          Count  Skew median  Skew p90    Slack mean    Below 10  Below 20
=====================  =====  ===========  ==========  ============  ========  ========
One clock leaf         2,905  0.1 ps       0.3 ps      23.3 ps       0         100
Two clock leaves       5,078  4.9 ps       20.4 ps     17.2 ps       744       2,876
=====================  =====  ===========  ==========  ============  ========  ========

Two causes therefore add up. Hops on one leaf need no buffer on extracted
wires, and were repaired only because the clock tree stage held every endpoint
to a margin of 20 ps on its placement estimate, where their own slack is 14 to
27 ps (median 19.9 ps at FF with ideal clocks, ``5_2_stitch.odb``). The margin
of 20 ps was set for functional paths, whose clock-wire estimate between
distant leaves lost 8 ps against extraction in run 08. Hops between leaves
lose a further 5 to 20 ps to the derate of their unshared clock path. Each
repaired hop got a whole delay cell of about 39 ps, so the median repaired hop
ends with 58.7 ps of hold slack. The SRAM inputs need their buffers, because
the fakeram views ask for about 50 ps of hold.

2. Standard-cell power
======================

2.1 Groups and cell classes
---------------------------

The power by group, func mode at TT on the workload's activity, is listed in
the following table. It equals ``reports/power/func_TT.txt`` of run 12.

==============  ========  =========  =======  ========
Group           Internal  Switching  Leakage  Total
==============  ========  =========  =======  ========
Sequential      9.455     0.569      0.028    10.053 mW
Clock           4.047     3.407      0.005    7.459 mW
Combinational   1.499     2.509      0.128    4.136 mW
Macro           26.925    0.000      1.289    28.214 mW
==============  ========  =========  =======  ========

Inside the groups, 8.598 mW of the flops' internal power is clock-pin power,
which falls only where a gate stops the clock. Clocked from the root without
any gate, the same flops would take 12.547 mW, so the 23 gates save 3.95 mW.
The 1,347 clock tree buffers take 7.367 mW. The hold buffers (``hold*``
cells and the delay cells inside units, 9,555 cells) take 0.241 mW in all, because most of them sit on scan paths whose QN toggles
with the flop's data. Removing them saves area and cells, but little power.

2.2 Units
---------

The units with most standard-cell power are listed in the following table
(the macro group aside).

===============  ==========  ======  =============
Unit             Sequential  Clock   Combinational
===============  ==========  ======  =============
u_pfe            2.065       0.000   2.446 mW
u_fit            2.825       0.002   0.782 mW
u_hist           1.659       0.033   0.177 mW
SRAM wrappers    2.788       0.000   0.224 mW
u_acc            0.465       0.000   0.172 mW
===============  ==========  ======  =============

2.3 Clock-gating coverage
-------------------------

Of 10,590 flops, 5,869 are behind the 23 gates and 4,721 are clocked from
the root. The gates, their flops and the duty of their enables on the
workload are listed in the following table for the larger groups.

================================  =====  ===========  ============
Gate                              Flops  Enable duty  Saved
================================  =====  ===========  ============
u_fit/u_clock_gate                3,054  0.715        1,036 uW
u_res/u_gate_region               768    0.0006       902 uW
u_det/u_gate                      456    0.001        550 uW
u_hist/g_bank[0] and [1]          704    0.466        461 uW
u_me/u_clock_gate                 288    0.029        330 uW
u_regs gates (16)                 535    0.0002-0.92  592 uW
================================  =====  ===========  ============

Of the 4,721 ungated flops, 2,232 are the ten SRAM wrappers' request and
output flops. They load on every edge, with no enable, and their clock pins
take 2.65 mW, 31% of all clock-pin power. Their memories are accessed rarely:
``ce`` is high in 23% of cycles at the accumulator pair, 12% at the histogram
memories and 0.7% at the record memories, and a read happens in 11.5%, 6% and
0.35% of cycles. A further 938 ungated flops in 93 registers have an enable
multiplexer instead of a gate. The largest 20 hold 641 flops and 0.70 mW of
clock-pin power (``u_hist/base_first_q`` and ``base_second_q`` at an enable
duty of 0.12, the ``u_acc/blk_*`` sums at 0.03, ``u_bridge/core_rdata`` at
0.0003), and gating them would save about 0.56 mW. The remaining 3,779
ungated flops (the pixel front end and the histogram lanes) load on every
cycle.

3. Clock skew
=============

The clock report of run 12 gives 75.6 ps of skew at SS, from
``u_fit/o_q[7]`` at 265.4 ps to ``u_regs/flash_step[11]`` at 341.0 ps. The
sink arrivals at SS by branch show two kinds of outlier around a bulk of
about 35 ps. Six registers hang alone on a buffer one level above the leaves
and arrive 30 to 40 ps early (``u_fit/o_q[7]`` and five ungated flops). The
branches of the ``u_regs`` gates of ``cut``, ``flash`` and counter 3 (91
flops) have one buffer level more than the other register gates and arrive
25 ps after the ungated registers. Without these outliers the sinks span
about 35 ps.

4. Causes and fixes
===================

The causes found above, and the change made for each, are listed in the
following table.

===============================  ===================================================
Cause                            Change for release 1.1
===============================  ===================================================
Scan hops repaired to the        Shift paths get a hold margin of their own (14 ps
functional margin of 20 ps       at the tree and global route, 12 ps on extracted
                                 wires), after the chains are ordered by clock leaf
                                 so that launch and capture share one leaf buffer
Six early single sinks           Moved to the nearest leaf of their own branch
Three late register branches     Gate moved up the tree, one buffer level
Ungated SRAM wrapper flops       Request and read clock gates in each wrapper (RTL)
===============================  ===================================================

5. Trials at the clock tree stage
=================================

The clock tree stage was run three times on run 12's placement
(``5_place.odb``), each at four threads in a copy of the checkout, to judge
the changes before a full run. The results are listed in the following table.
Hold buffers are the ``hold*`` cells at the top level of ``6_cts.odb``, and
the scan count is the buffers in series in front of scan inputs. The skew is
the spread of register clock arrivals at SS on the placement estimate, with
the SDC's derates, so it reads higher than the clock report's extracted skew.

========================================  ===========  ===========  =====================
Trial                                     Hold cells   On scan      Skew estimate at SS
========================================  ===========  ===========  =====================
Run 12 as built                           8,175        7,955        68.5 ps
Chains by leaf, 20 ps for every path      6,497        6,279        44.0 ps
Chains by leaf, shift paths at 14 ps      594          378          44.0 ps
========================================  ===========  ===========  =====================

The second trial held the scan inputs out of the second repair call by one
``get_pins`` call on a list of names, which matched none of them because the
escaped brackets reached it escaped twice, so every path went to 20 ps. Its
second call found 6,576 endpoints against run 12's 9,503, and left 6,279
buffers on scan hops against 7,955, which is what leaf order alone gains.
``scan_input_pins`` now looks the pins up one name a call. The third trial's first call (14 ps) and second call
(20 ps, scan inputs held out) found 684 endpoints in the second call. A trial
with the builder's ``-balance_levels`` gave the same branch arrivals as the
second one and was stopped. In the second and third trials the stage stopped after writing
``6_cts.odb`` on its report file, whose name the chain report had taken over;
the chain report has a name of its own since.
