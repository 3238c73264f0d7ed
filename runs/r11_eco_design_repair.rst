==================================================
Run 11: kit-update ECO with design repair
==================================================

Run 10 ended with the ECO's sign-off failing the slew limit on 24 to 28 pins
per corner (``r10_kit_update_eco.rst``). ``flow/eco_repair.tcl`` now runs
``repair_design`` with the flow's slew and capacitance margins (20%) ahead of
timing repair (13f37c9). Run 11 is that stage on the same start.

Build
=====

The ECO was built by ``make eco-build THREADS=8`` in a second checkout,
whose ``build/`` held a copy of the frozen build of run 09 (built from an
empty ``build/`` at 593f784). ``make`` checked the frozen database against
``flow/frozen_start.txt`` (``DIGEST PASS``) and kept the swap stage of run 10,
whose inputs had not changed. The repair and route stage ran at commit
d51eec8, the views at 8d44aae, and the record run below at c8717b8; no input
of the ECO stages changed between them.

The repair stage's figures, from its log, are given in the following table.

===============================================  =========
Figure                                           Run 11
===============================================  =========
slew violations found by ``repair_design``       18
cells resized by ``repair_design``               5
buffers added by ``repair_design`` (14 nets)     17
setup violations found (20 ps margin)            0
hold endpoints found (16 ps margin)              7
hold buffers added                               7
cells legalized, all new or resized              29
largest move in legalization                     10.7 um
===============================================  =========

The stage then routed every signal wire again on the guides of the frozen
global route, as in run 10. The router's first pass left 19,431 markers,
and the router converged to 0 violations in 53.6 minutes on 8 threads. The
route fix stage found no marker. On the router's extraction with the updated
rules, setup at SS was +48.5 ps (func) and hold at FF +15.6 ps.

Sign-off
========

``make eco SIGNOFF_ARGS=--record THREADS=8`` ran ``signoff run
signoff/scd_eco.toml --record`` and the ECO's own checks. The sign-off run
ended ``SIGNOFF FAIL`` on two checks, and passed the other 28:

* ``electrical`` passed every item (no pin over the slew or capacitance limit
  at any corner; worst slew 270.6 ps at FF against 320 ps) but failed its
  pending item, because the row ``scd_eco:electrical`` of run 10 had nothing
  left to excuse. The row was removed (afe94c1).
* ``faults`` could not judge the planted banned cell: the command's message
  ``banned xp33 cells left`` is also a row of the check's table on a clean
  database. The message is now the check's failing line, ``ECO CHECK FAIL: 1
  banned xp33 cells left``, which ``scripts/eco_check.py`` printed on a copy
  of the ECO database with one ``INVxp33`` planted by
  ``tests/faults/plant_banned_cell.py`` (1b6b85f).

``lock`` was not applicable in that checkout (no lock beside it), and
``antenna`` and ``levels`` were not applicable to the design. ``rtl`` passed
with 12 of 32,276 compare points on random cycles, as on the frozen design.
``frozen`` found no change of logic, pins, pin order or outline.

The figures of the run are given in the following table, with those of the
frozen design (run 09) beside them.

=======================================  ===============  ===============
Figure                                   Run 09, frozen   Run 11, ECO
=======================================  ===============  ===============
setup WNS, func, SS                      +87.2 ps         +48.5 ps
setup WNS, shift, SS                     +299.9 ps        +287.0 ps
hold WNS, func, FF                       +16.0 ps         +15.5 ps
hold WNS, worst corner (SS)              +9.2 ps          +12.9 ps
worst slew, any corner                   --               270.6 ps (FF)
IR drop VDD, VSS                         1.64%, 1.59%     1.64%, 1.59%
power, func, TT (sign-off)               65.1 mW          65.5 mW
cell area                                9,731.0 um2      9,735.5 um2
wire length                              366,342 um       366,464 um
=======================================  ===============  ===============

The own checks of the ECO passed, as given in the following table.

==============================  =========================================================
Check                           Result
==============================  =========================================================
banned and changed cells        pass: 0 ``xp33`` left, 14,892 swapped, 24 added, 5
                                resized, 0 removed or moved: 29 cells changed besides
                                the swaps (0.04%, limit 10%); 39,640 nets with changed
                                wires
Vt and utilization              pass: SLVT 21.0% of 75,510 cells
clock report                    pass at SS, TT and FF: at SS mean 310.5 ps, latest sink
                                345.3 ps, skew 74.7 ps
scan shift                      pass: 16 chains, 10,582 scan flops
==============================  =========================================================

``runs/signoff.csv`` holds the run's ``scd_eco`` figures.

Release run
===========

``make eco SIGNOFF_ARGS=--release THREADS=8`` then ran in a fresh checkout
of 1b6b85f beside the project's lock, with ``build/`` a link to the ECO's
build. make found every stage unchanged by content; the swap stage ran again,
because its start check's stamp was new in that checkout, and wrote the same
database, so nothing after it ran (0111778 stops that). The sign-off run
ended ``SIGNOFF PASS scd_eco: 32 passed; not applicable: antenna, levels``,
with ``lock``, ``faults`` (the planted banned cell) and ``record`` passing,
and every own check of ``make eco`` passed. The power report of the ECO gave
50.3 mW in func and 10.7 mW in shift (estimated) at TT, without the macros'
core power.

The routed ECO layout (M3 to M7, straps included) is ``r11_eco_routed.png``,
drawn by ``scripts/gds_picture.py`` from ``eco_final.gds``.
