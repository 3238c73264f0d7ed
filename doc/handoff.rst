==============================================
Scene-cut and fade detector: hand-off notes
==============================================

.. sectnum::

Block and outline
=================

The block ``scd`` is the scene-cut and fade detector of the frame-rate
converter. It is one flat ASAP7 macro with ten SRAM macros inside, closed at
1.0 GHz at SS (0.63 V, 100 C). It abuts the FRC line memory on the west and the
motion estimator and interpolator on the east. Its function, ports and
registers are given in *SCD specification* and *SCD interface*. The design
handed off is the kit-update ECO of the frozen layout, which keeps the logic,
outline, pins and pin order of the frozen design.

The outline and the use of the metal layers are given in the following table.
The origin is the south-west corner of the die.

==================  ==========================================================
Item                Value
==================  ==========================================================
Die                 248.832 x 155.520 um (38,698 um2), 1.6:1, long side
                    west to east
Core                244.512 x 151.200 um, 2.16 um inside the die on each side
Signal layers       M1 to M7, with the router given M2 to M7
Clock layers        M4 to M7, double spacing on M5 to M7
Pin layers          M4 on the west and east edges, M5 on the south edge
Power layers        M1 and M2 rails, M5 to M9 straps, supply pins on M9
==================  ==========================================================

The power grid is made of the straps in the following table. M8 and M9 extend
to the die edge. The SRAM straps cross each macro and meet its M4 supply rails.

=========  ============  ============  ===========  ============  ================
Layer      Width (um)    Spacing (um)  Pitch (um)   Offset (um)   Covers
=========  ============  ============  ===========  ============  ================
M1, M2     0.018         --            cell row     --            cell rows
M5         0.12          0.072         5.4          0.300         core
M6         0.288         0.096         5.4          0.513         core
M7         0.544         0.544         21.6         2.0           core
M8         1.6           1.6           10.8         4.0           die
M9         1.6           1.6           12.5         4.0           die
M5         0.12          0.072         2.16         1.08          each SRAM
=========  ============  ============  ===========  ============  ================

The ten macros are placed in R0 or MY, flush with the core edge, each with a
2.0 um halo. They are listed in the following table.

========================================  ===============  ==============  ==========================
Instances                                 Macro            Size (um)       Place
========================================  ===============  ==============  ==========================
``u_acc_sram0``, ``u_acc_sram1``          fakeram7_64x256  33.25 x 46.80   north-west, one pair
``u_rec_sram0`` to ``u_rec_sram3``        fakeram_256x128  16.72 x 84.00   north-east, one row of four
``u_hist_sram0`` to ``u_hist_sram3``      fakeram_256x64   16.72 x 42.00   south-west, one row of four
========================================  ===============  ==============  ==========================

Pins
====

The pixel inputs lie on the west edge facing the line memory, and the
match-error and result ports on the east edge facing the estimator. The
register port, both clocks, both resets and the scan ports lie in the middle of
the south edge, at a pitch of 0.48 um. Every pin reaches 0.192 um into the die.
The ECO keeps every pin where the frozen layout placed it.

The signal pins of the final layout are listed in the following table. A
position is the centre of the pin along its edge, in um from the south-west
corner of the die (y on the west and east edges, x on the south edge). A bus
whose pins are split by other ports takes one row for each part. The supply pins
are the M9 straps of VDD and VSS and are left out.

.. include:: handoff_pins.rst

Clocks
======

Clocks and margins
------------------

The block has two clocks, asynchronous to each other. Each SDC clock carries
the name of its port. Their periods in the two modes are given in the following
table.

=========  =========  ====================  ==============
Clock      Pin        Period, func          Period, shift
=========  =========  ====================  ==============
clk        clk        1,000 ps (1.0 GHz)    10,000 ps
reg_clk    reg_clk    10,000 ps (100 MHz)   10,000 ps
=========  =========  ====================  ==============

Both modes apply the margins in the following table to every clock. Clocks are
propagated once the tree is built.

=====================================  =============================
Margin                                 Value
=====================================  =============================
Setup uncertainty                      30 ps
Hold uncertainty                       8 ps
On-chip variation, cells and wires     0.95 early, 1.05 late
On-chip variation, SRAM cell delays    0.90 early, 1.10 late
Paths between clk and reg_clk          1,000 ps maximum, hold not
                                       checked
=====================================  =============================

The SRAM delays are derated twice as far because their views exist at the
typical corner only. The register-port handshake crosses between the clocks
through two-flop synchronizers, and the bound on those paths ignores clock
latency.

Clock tree
----------

The ``clk`` tree starts at the south pin and is built of LVT buffers. The
estimator and interpolator close at the same insertion, and the paths between
the three blocks carry no skew allowance, so each block builds its tree to one
mean arrival agreed at SS. The mean is taken over the register clock pins. The
``reg_clk`` tree follows the same rules without an arrival target.

The agreed targets and the figures measured by the clock report on the
extracted final layouts are given in the following table: the ECO that is
handed off (run 11, with the kit update's extraction rules) and the frozen
design (run 09).

==============  ==================  ==================  ==================
Corner          Mean arrival (ps)   Latest sink (ps)    Skew (ps)
==============  ==================  ==================  ==================
Target, SS      310 +/- 10          at most 350         at most 80
SS, ECO         310.5               345.3               74.7
TT, ECO         232.5               256.6               54.7
FF, ECO         187.9               205.9               43.2
SS, frozen      305.3               341.0               75.6
TT, frozen      228.8               253.6               55.3
FF, frozen      185.1               203.7               43.7
==============  ==================  ==================  ==================

Port budgets
============

The budgets count from the mean arrival of the port's clock at the registers,
which for ``clk`` is the agreed 310 ps at SS, and not from the clock pin. An
input delay is the time after the clock edge at which the input reaches the
port. An output delay is the time that the receiving block needs before the
next edge. The budgets are given in the following table. Every minimum delay
is 0 ps.

==========================================================  ========  ===========  ============  =====
Ports                                                       Clock     Input delay  Output delay  Load
==========================================================  ========  ===========  ============  =====
``px_*``                                                    clk       400 ps       --            --
``me_valid``, ``me_sof``, ``me_data``                       clk       500 ps       --            --
``me_ready``                                                clk       --           500 ps        10 fF
``res_ready``                                               clk       500 ps       --            --
``res_valid``, ``res_first``, ``res_last``, ``res_data``    clk       --           500 ps        10 fF
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``        reg_clk   4,000 ps     --            --
``cfg_ack``, ``cfg_rdata``                                  reg_clk   --           4,000 ps      5 fF
``scan_in[14:0]``, ``scan_out[14:0]`` (func)                clk       500 ps       500 ps        5 fF
``scan_in[15]``, ``scan_out[15]`` (func)                    reg_clk   500 ps       500 ps        5 fF
``scan_in[14:0]``, ``scan_out[14:0]`` (shift)               clk       4,000 ps     4,000 ps      5 fF
``scan_in[15]``, ``scan_out[15]`` (shift)                   reg_clk   4,000 ps     4,000 ps      5 fF
==========================================================  ========  ===========  ============  =====

The line memory must deliver each pixel beat at the port within 400 ps of the
common mean arrival, and the estimator its match errors and ``res_ready``
within 500 ps. The estimator may take 500 ps from its port to its registers for
``me_ready`` and the result outputs. With the minimum delays at 0 ps, no
neighbour output may change before the common mean arrival. The constraints
drive every input with ``BUFx2_ASAP7_75t_R``.

In shift the scan ports take the 4.0 ns of *SCD interface* on the chain's
clock, which leaves the block 6.0 ns of the 10 ns shift cycle. In func they
take the result outputs' 500 ps, because the last flop of each chain is a
functional flop. The paths from ``rst_n``
and ``reg_rst_n`` to their synchronizers are bounded to 1,000 ps, and hold is
not checked on them. ``scan_en`` and ``scan_mode`` are constant in both modes
and are not timed.

Power
=====

Consumption
-----------

The block has one supply domain, VDD and VSS, fed on the M9 straps. The power
of the final layouts with their parasitics is given by mode in the following
table (``make power-report``: run 11 for the ECO, run 09 for the frozen
design). In func the activity is that of the bench's ``workload`` run at
1.0 GHz, as the sign-off power check recorded it. The shift mode has no
workload, so every net toggles on half the edges of its clock at 100 MHz, and
that figure is an estimate. The figures hold the standard cells and the SRAMs'
Liberty power. The sign-off figure in func at TT is 65.5 mW for the ECO (65.1
mW frozen), because it adds the macros' core power that the specification
estimates (15.2 mW).

===================  ===========  ===========  ==============  ==============
Mode                 ECO, TT      ECO, SS      Frozen, TT      Frozen, SS
===================  ===========  ===========  ==============  ==============
func, workload       50.3 mW      47.2 mW      49.9 mW         46.9 mW
shift, estimated     10.7 mW      10.3 mW      10.5 mW         10.1 mW
===================  ===========  ===========  ==============  ==============

*SCD specification* estimates 40 to 70 mW at full rate, of which the ten macros
take 15.2 mW (2.0 mW for each ``fakeram_256x128`` and 1.2 mW for each other).

Feed points and IR drop
-----------------------

The static IR drop is measured within the block from feed points under an
assumed bump array, and the measured drop holds for that array only. Each rail
has 15 bumps at 50 um pitch in three rows centred on the die, VSS half a pitch
east of VDD. A bump is a 16 um pad, and every M9 strap of its rail under the
pad is fed at 2 um steps along the pad. The bump model is given in the
following table.

=====  ==========================  =====================  =====  ============
Rail   Bump centres, x (um)        Rows, y (um)           Bumps  Feed points
=====  ==========================  =====================  =====  ============
VDD    12.5 to 212.5, 50 apart     27.76, 77.76, 127.76   15     135
VSS    37.5 to 237.5, 50 apart     27.76, 77.76, 127.76   15     270
=====  ==========================  =====================  =====  ============

The limit and the measured drop of each rail are given in the following
table, for the ECO (run 11) and the frozen design (run 09).

=====  ==========================  ================  ================
Rail   Limit (% of the supply)     ECO (%)           Frozen (%)
=====  ==========================  ================  ================
VDD    2.5                         1.64 (11.5 mV)    1.64 (11.5 mV)
VSS    2.5                         1.59 (11.2 mV)    1.59 (11.1 mV)
=====  ==========================  ================  ================

Scan
====

Scan is muxed-D. The flow swaps the flops for ``SDFHx*`` scan flops after the
floorplan and stitches 16 chains by placement after global placement. The scan
ports stand in the RTL with ``scan_out`` tied low, and the checks that compare
the layout with the RTL hold ``scan_en`` and ``scan_mode`` at 0. The
synchronizer flops are left off the chains. The chains are listed in the
following table, with the lengths measured on the run 09 layout, whose flops the
ECO keeps.

=======  ========  =============================  ==================
Chain    Clock     Ports                          Flops
=======  ========  =============================  ==================
0 to 14  clk       ``scan_in[i]``,                700 or 701 each
                   ``scan_out[i]``
15       reg_clk   ``scan_in[15]``,               76
                   ``scan_out[15]``
=======  ========  =============================  ==================

The scan stage splits the ``clk`` flops into 15 strips of equal count, west to
east. Each chain runs north and back south, so both ends lie near the south
ports.

To shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at
10 ns. ``scan_en`` selects SI on every scan flop and opens every clock gate.
``scan_mode`` connects the reset ports directly to the reset nets, so
``rst_n`` and ``reg_rst_n`` must be held high during the shift. A chain takes
``scan_in[i]`` at each rising edge of its clock. Each scan flop inverts from SI
to QN, so a bit leaves a chain inverted when the chain's flops and inverters
are odd in number. ``make check-scan`` traces both counts from the final
netlist and shifts a pattern through every chain.

The shift mode's SDC sets both clocks to 10,000 ps and ``scan_en`` and
``scan_mode`` to 1 by case analysis, and it applies the margins and port
budgets of the functional mode.

Resets
======

The reset ports are given in the following table.

===========  ========  ==============  ======================  ======================
Port         Clock     Synchronizer    Minimum low             Out of reset after
                                                               the port rises
===========  ========  ==============  ======================  ======================
rst_n        clk       ``u_rst_core``  48 ``clk`` cycles       3 or 4 ``clk`` edges
reg_rst_n    reg_clk   ``u_rst_reg``   8 ``reg_clk`` cycles    3 or 4 ``reg_clk``
                                                               edges
===========  ========  ==============  ======================  ======================

Both ports are active low and may change at any time. Each passes through a
two-flop synchronizer of its own clock, and assertion is sampled there like
release, because the ASAP7 scan flops have no asynchronous reset. The block
therefore enters reset 3 or 4 cycles after the port falls, and both clocks must
run while the resets are low. The minimum lengths are stated and derived in
*SCD specification* (resets, minimum lengths).

At power-up both resets are asserted together, in the same ``clk`` cycle.
``reg_rst_n`` may fall earlier than ``rst_n`` but never in a later cycle. A
frame must not start before the fifth rising ``clk`` edge after ``rst_n``
rises. In ``scan_mode`` the reset ports drive the reset nets directly.

Late kit update
===============

The late kit update bars every ``xp33`` master in R, L and SL (90 masters) and
raises the wire capacitance of M1 to M7 by a factor of 1.12.
``flow/kit_update.py`` applies it at build time to copies of the cell list,
extraction rules and wire RC of the kit under ``build/kit_update``, and the
installed kit is left unchanged. The frozen design had already barred the 24
``xp33`` masters of each Vt that have no same-footprint twin.

The ECO starts from the signed-off frozen database and changes it as follows.

1. Every ``xp33`` cell is swapped in place for its twin of the same size and
   pins (``xp5`` or ``xp67`` of INV, NAND2, AOI21, AOI22, OAI21 or OAI22).
2. Design rules (slew and capacitance, with the flow's 20% margins) and then
   timing are repaired under the updated cell list and extraction, by sizing
   and added buffers only, without pin swaps or buffer removal.
3. Cells that kept their master stay locked, and only new and resized cells are
   legalized.
4. Every signal net is routed again on the guides of the frozen global route,
   which the incremental global route changes only for the nets of new,
   resized and swapped cells, and fill is inserted again. A reroute of only
   the touched nets did not converge (run 10).

The figures of the ECO (run 11) are given in the following table.

=====================================  ============  ============
Figure                                 Limit         ECO
=====================================  ============  ============
``xp33`` cells left                    0             0
Cells swapped for their twins          --            14,892
Cells added                            --            24
Cells resized                          --            5
Cells removed or moved                 --            0
Changed besides the swaps              10% of cells  0.04%
Nets with changed wires                --            39,640
Setup WNS, func, SS                    0 ps          +48.5 ps
Setup WNS, shift, SS                   0 ps          +287.0 ps
Hold WNS, func, FF                     0 ps          +15.5 ps
Worst slew, any corner                 320 ps        270.6 ps
SLVT share                             25%           21.0%
=====================================  ============  ============

The slack and slew figures are the sign-off command's, on SPEF extracted with
the kit update's rules. The 24 added cells are 17 buffers of the design-rule
repair and 7 hold buffers.

The margin trial on the frozen layout of run 09 swapped 14,892 ``xp33`` cells
with the updated capacitance and kept 59.8 ps of setup slack at SS without
repair.

Hand-off views
==============

The views are written from the ECO's final database by ``make eco-build``.
The committed ones are copied to ``views/eco`` by ``make eco-views-commit``,
and sign-off compares them with the rebuilt ones. They are listed in the
following table.

=============  ==========================================  ==========  ===============
View           Files                                       Scope       Kept
=============  ==========================================  ==========  ===============
GDS            ``eco_final.gds``                           layout      rebuilt by make
LEF abstract   ``scd.lef``                                 layout      committed
Netlist        ``scd.v``                                   --          rebuilt by make
SDC            ``scd_func.sdc``, ``scd_shift.sdc``         two modes   committed
Liberty        ``scd_SS.lib``, ``scd_TT.lib``,             SS, TT, FF  committed
               ``scd_FF.lib``
SPEF           ``scd_SS.spef``, ``scd_TT.spef``,           SS, TT, FF  rebuilt by make
               ``scd_FF.spef``
=============  ==========================================  ==========  ===============

The netlist leaves out fill and tap cells. The LEF abstract covers each layer
that the block uses with one obstruction over the whole outline. The SPEF is
extracted with the kit update's rules, and because the kit has one RC set, the
three SPEF files differ only in name.

Each corner's Liberty is written in its own OpenROAD session, because with
several corners loaded the fast view took the slow clock-to-output. The
Liberty is written from the functional SDC without its driving cells, because
the timing model otherwise counts the driver of the clock pin into every arc
(25 ps on hold). The integrator's own drivers must therefore be applied at the
block's inputs. The SRAM timing inside every corner's Liberty is the typical
view.

Known weaknesses
================

The following points remain open or were not run.

* Three mutants survive the bench and cannot be caught at the ports. Two leave
  the result unchanged, and the third holds the detector's clock gate open,
  which costs power only. ``make check-internal`` sees all three on internal
  state.
* Match errors are aligned on the estimator's promise to send a frame's
  ``me_sof`` after that frame's ``px_sof`` and before the next one (*SCD
  interface*, match-error input). An estimator that breaks it loses that frame's
  match errors, which are then counted as missing.
* The SRAM timing views are typical only, so paths through the macros, their
  power and the IR drop near them are estimates.
* The clock limits apply at SS only, and the IR drop is static only. Hold is
  worst at SS (+12.9 ps on the ECO, +9.2 ps on the frozen layout), where the
  skew is largest. Hold is required at SS and at FF.
* The ECO's setup slack at SS (+48.5 ps) is 38.7 ps below the frozen
  design's: the kit update's wire capacitance and the full reroute took it.
  It is the margin left for any later change.
* The shift power is an estimate, since there is no shift workload.
* Only the scan shift is verified. No test patterns and no capture timing
  beyond the functional mode are part of the hand-off.
