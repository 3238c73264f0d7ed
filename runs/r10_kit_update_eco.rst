==================================
Run 10: late kit update by ECO
==================================

The late kit update bars every ``xp33`` master in R, L and SL and raises the
wire capacitance of M1 to M7 by 12%. ``flow/kit_update.py`` wrote the updated
cell list, extraction rules and wire RC under ``build/kit_update`` and
recorded a digest of the seven kit files that it read, the same before and
after. ``kit_update_diff.txt`` in this folder is its diff excerpt against the
kit: only the 90 ``xp33`` names of the cell list, the M1 to M7 rows of the
extraction rules and nine lines of the wire RC change.

The ECO ran in a second clone of the project from the frozen database of run
09, whose netlist and placement digest make checked against
``flow/frozen_start.txt`` before the first step (``DIGEST PASS``). The check
was seen to fail on a record with one changed digit.

Swap, repair and route
======================

``flow/eco_swap.tcl`` swapped every ``xp33`` cell in place for its twin of the
same size, and ``flow/eco_repair.tcl`` repaired timing with the updated
extraction under the updated cell list, legalized only the new cells and
routed again. The figures are given in the following table.

==========================================  ==========  ==========
Figure                                      After swap  After route
==========================================  ==========  ==========
``xp33`` cells swapped for their twins      14,892      --
``xp33`` cells left                         0           0
cells added (hold buffers)                  --          4
cells resized, moved or removed             --          0
nets on changed pins and new cells          --          12,073
nets routed again                           --          64,264
router violations                           --          0
clk mean arrival at SS                      310.6 ps    310.6 ps
setup WNS at SS, extracted, updated rules   +66.3 ps    +49.8 ps
hold WNS at FF, extracted, updated rules    +14.1 ps    +15.3 ps
==========================================  ==========  ==========

Setup repair found no violation, and hold repair added four buffers. The full
reroute took 16.5 ps of setup slack at SS on the updated extraction.

The first ECO run destroyed the wires of only the 12,073 nets on swapped pins
whose shapes had changed (by 1 nm in most twins) and of the new cells, and
left the rest in place. The router's first pass on that database reached 1.1
million markers at 80% of the die, against 19,088 for the whole first route
of the frozen design, and grew with each region, so the run was stopped. The
markers lay on kept nets such as the scan-enable tree, next to new routes.
The second run routed every signal wire again on the guides of the frozen
global route, which the incremental global route changed only for the touched
nets. Its first pass left 19,541 markers, as in the frozen route, and the
router converged to 0 violations in the same number of iterations.

Sign-off
========

``make eco`` then ran the ECO's own checks and ``signoff run
signoff/scd_eco.toml``. The own checks are given in the following table.

==============================  =========================================================
Check                           Result
==============================  =========================================================
banned cells and changed cells  pass: 0 ``xp33`` left, 4 cells changed besides the 14,892
                                swaps (0.01%, limit 10%), 39,557 nets with changed wires
Vt and utilization              pass: SLVT 21.0% of 75,490 cells, 57.5% of the core
clock report                    pass at SS, TT and FF: mean 310.6 ps, latest sink
                                344.5 ps and skew 73.0 ps at SS
==============================  =========================================================

The check was seen to fail on the frozen database against itself (14,892
``xp33`` cells left) and on the placed database of run 09 against the frozen
one (27.78% of the cells changed besides swaps). The sign-off configuration
also plants one banned cell in the ECO database as a ``[[fault]]``.

The sign-off run failed ``electrical``: 26 pins at SS, 24 at TT and 28 at FF
were over the 320 ps slew limit, the worst at 348 ps (``u_fit/_28520_/A2``
at FF) and 342 ps (``u_hist_sram1/_256_/A`` at SS). The ECO repair stage had
repaired timing only, and the added wire capacitance and the new routes
pushed these nets over. ``slack``, ``corners``, ``parasitics`` and ``lvs``
passed. ``flow/eco_repair.tcl`` now runs ``repair_design`` ahead of timing
repair (13f37c9), and the ECO is to be built and signed off again with it.
When this record was written, these checks of that run had passed:
``rebuilt``, ``size``, ``structure``, ``design``, ``bench``, ``coverage``,
``equiv``, ``crossings``, ``frozen`` (logic, pins, pin order and outline
kept), ``placement``, ``grid``, ``lvs``, ``parasitics``, ``slack``,
``corners``, ``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``power``,
``macros``, ``ir`` and ``routing``. ``lock`` was not applicable in the clone,
and ``drc``, ``gatesim``, ``mutants``, ``rtl``, ``faults``, ``goals`` and
``record`` had not reported. Nor had the scan shift of the ECO
netlist, which ``make eco`` runs after the sign-off run.

Not run here: the ECO with the design repair, its sign-off with ``--release``
and release 1.0.

The ECO with the design repair is run 11 (``r11_eco_design_repair.rst``).
