==========================================================
Scene-cut and fade detector: release note, release 1.0
==========================================================

.. sectnum::

Release
=======

Release 1.0 hands off the kit-update ECO of the block ``scd`` (run 11): the
frozen layout of run 09 with every ``xp33`` cell swapped for its twin and
repaired under the late kit update's cell list and extraction rules. The
frozen design stays buildable by ``make signoff`` and signed off, and the
ECO is rebuilt from it by ``make eco``.

Release 1.0 is the commit that adds this note, which follows its sign-off
runs. The runs are given in the following table. Both ran with
``--release``, which allows no open item, and compared the figures with
``runs/signoff.csv``. The commits after 1b6b85f change documents, the
``release-views`` target and make's dependency of the ECO swap on its start
check only, and those after 1b5eab3 documents only.

===========  ===================================  ==========  ============================
Design       Command                              Commit      Verdict
===========  ===================================  ==========  ============================
frozen       ``signoff run signoff/scd.toml       1b5eab3     ``SIGNOFF PASS scd``: 30
             --release -j 8``                                 passed; not applicable:
                                                              frozen, antenna, levels,
                                                              faults
ECO          ``make eco SIGNOFF_ARGS=--release    1b6b85f     ``SIGNOFF PASS scd_eco``:
             THREADS=8``                                      32 passed; not applicable:
                                                              antenna, levels
===========  ===================================  ==========  ============================

The frozen layout was built by ``make signoff`` from an empty ``build/`` at
593f784 (run 09), the commit at which the RTL last changed, and the ECO by
``make eco-build`` from a copy of that build (run 11), after make had checked
the frozen database's netlist and placement digest against
``flow/frozen_start.txt``. Each release run was made in a fresh checkout of
its commit, whose ``build/`` was a link to the build of its design. Before
the ECO's release run, make found every stage unchanged by content; the swap
ran again and wrote the same database, so nothing after it ran. Before the
frozen release run, ``make signoff`` at c8717b8 synthesised again once, to
the same netlist, because the synthesis stamp had changed its form
(adef944), and wrote the views again; no layout stage ran. Both release runs ran
beside the project's lock, and their ``lock`` checks passed. Both runs compared
their figures with ``runs/signoff.csv`` (``record``), which holds the
figures of the record runs of run 09 and run 11.

``make eco`` also ran the ECO's own checks after the sign-off run, and all
passed: no ``xp33`` cell left and 0.04% of the cells changed besides the
swaps, SLVT 21.0%, the clock report at SS, TT and FF, the scan shift through
all 16 chains of the ECO netlist, and the power report. The frozen design's
own checks passed in ``make signoff SIGNOFF_ARGS=--release THREADS=4`` at
c8717b8 on the same build (scan shift, four-state and internal-state checks,
cell, clock and floorplan checks, hold margin, power report and the ECO
margin trial); the sign-off run of that ``make signoff`` failed ``rtl`` (see
*Open items and weaknesses*), and the frozen release run above followed it on the
same build.

Hand-off views
==============

The views are written by ``flow/views.tcl``, each corner's Liberty and SPEF in
an OpenROAD session of its own. The LEF abstract, the Liberty of SS, TT and
FF and the SDC of both modes are committed under ``views/eco`` (the ECO) and
``views/frozen`` (the frozen design), and each sign-off run compared them
with the views that it rebuilt (``rebuilt``). The netlist, the SPEF of SS, TT
and FF and the GDS are not committed: ``make eco`` and ``make signoff``
rebuild them. Their sizes and SHA-256 digests, as built for the release runs,
are given in `release_views.rst <release_views.rst>`_. The netlist and the
GDS are the same bytes at every rebuild of the same database; each SPEF
carries the time of its writing in its ``*DATE`` line, so its digest changes
with each rebuild.

=============  ==========================================  ==========================
View           Files                                       Where
=============  ==========================================  ==========================
GDS            ``eco_final.gds`` (``6_final.gds``)         ``build/scd``, rebuilt
LEF abstract   ``scd.lef``                                 ``views/eco``, committed
Netlist        ``scd.v``                                   ``build/scd/eco_views``,
                                                           rebuilt
SDC            ``scd_func.sdc``, ``scd_shift.sdc``         ``views/eco``, committed
Liberty        ``scd_SS.lib``, ``scd_TT.lib``,             ``views/eco``, committed
               ``scd_FF.lib``
SPEF           ``scd_SS.spef``, ``scd_TT.spef``,           ``build/scd/eco_views``,
               ``scd_FF.spef``                             rebuilt
=============  ==========================================  ==========================

The frozen design's views have the same names, under ``build/scd/views`` and
``views/frozen``.

Figures
=======

The main figures of the released ECO and of the frozen design are given in the
following table, from the sign-off command's runs unless the row says
otherwise.

=======================================  ===============  ===============  ===============
Figure                                   Limit            ECO, run 11      Frozen, run 09
=======================================  ===============  ===============  ===============
Setup WNS, func, SS (1.0 GHz)            0 ps             +48.5 ps         +87.2 ps
Setup WNS, shift, SS                     0 ps             +287.0 ps        +299.9 ps
Hold WNS, FF                             0 ps             +15.5 ps         +16.0 ps
Hold WNS, worst corner                   --               +12.9 ps (SS)    +9.2 ps (SS)
Clock at SS: mean, latest, skew          310 +/- 10,      310.5, 345.3,    305.3, 341.0,
(own clock report)                       350, 80 ps       74.7 ps          75.6 ps
Static IR drop, VDD and VSS              2.5%             1.64%, 1.59%     1.64%, 1.59%
Power, func, TT                          40 to 70 mW      65.5 mW          65.1 mW
Standard cells (own cell report)         100,000          75,510           75,486
SLVT share (own cell report)             25%              21.0%            21.0%
``xp33`` cells (own ECO check)           0 in the ECO     0                14,892
Changed besides the swaps (own check)    10%              0.04%            --
=======================================  ===============  ===============  ===============

The hand-off notes (*Scene-cut and fade detector: hand-off notes*) give the
pins, clocks, port budgets, power by mode, the bump model, scan, resets and
the kit update for the integrator.

Open items and weaknesses
=========================

No item of the requirements is open, and ``signoff/pending`` is empty. The
following points are known; the README and the hand-off notes list the rest.

* Two release runs of the frozen design before the one above failed the
  register check against the RTL (``rtl``) on the same layout: at d51eec8 and
  c8717b8, both with ``-j 4`` while other runs shared the machine, taking
  5,567 and 4,672 s. They paired only 6,972 and 10,271 registers and reported
  over a thousand as different, where every other run of the check on this
  RTL (five, 2,722 to 3,344 s) proved all but 12 of 32,276 compare points.
  The check's search for register invariants stops after a fixed wall-clock
  time (30 minutes in signoff 1.6d). Sign-off runs of this design are made
  with ``-j 8`` on an otherwise idle machine.
* The SRAM timing views are typical only, so paths through the macros, their
  power and the IR drop near them are estimates.
* The ECO keeps +48.5 ps of setup slack at SS, 38.7 ps less than the frozen
  design.
* Three mutants survive the bench; ``make check-internal`` sees each of them
  on internal state.
* Only the scan shift is verified; no test patterns are part of the hand-off.

Not run for this release: a gate-level simulation with delays (the sign-off
command's ``gatesim`` runs the bench on the final netlists without delays),
dynamic IR drop, and any check of the block inside the SoC.
