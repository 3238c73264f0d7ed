==========================================================
Scene-cut and fade detector: release note, release 1.0.1
==========================================================

.. sectnum::

Release
=======

Release 1.0.1 hands off the kit-update ECO of the block ``scd``: the frozen
layout of run 09 with every ``xp33`` cell swapped for its twin and repaired
under the late kit update's cell list and extraction rules (run 11). The
design is the one of release 1.0. Release 1.0.1 adds that both designs are
rebuilt from an empty ``build/`` and pass sign-off on the rebuild (run 12),
with the SDC views written in a fixed order. ``make signoff`` builds and signs
off the frozen design and then the ECO (``make signoff-frozen`` and
``make eco``).

Release 1.0.1 is commit 51755cc, which follows its sign-off runs. The runs
are given in the following table. Both ran with ``--release``, which allows
no open item, on the build of run 12, and compared the figures with
``runs/signoff.csv``. The commits after 5269f7a change documents and the
release report (``make release-views`` and ``scripts/release_views.py``)
only.

===========  ===================================  ==========  ============================
Design       Command                              Commit      Verdict
===========  ===================================  ==========  ============================
frozen       ``signoff run signoff/scd.toml       5269f7a     ``SIGNOFF PASS scd``: 30
             --release -j 8``                                 passed; not applicable:
                                                              frozen, antenna, levels,
                                                              faults
ECO          ``make eco SIGNOFF_ARGS=--release    5269f7a     ``SIGNOFF PASS scd_eco``:
             THREADS=8``                                      32 passed; not applicable:
                                                              antenna, levels
===========  ===================================  ==========  ============================

Run 12 built the frozen layout by ``make signoff THREADS=8`` from an empty
``build/`` in a fresh checkout of 84d6685 (release 1.0), and the ECO by
``make eco THREADS=8`` on it, after make had checked the rebuilt frozen
database's netlist and placement digest against ``flow/frozen_start.txt``.
Both wrote the same netlists, placements and routes as runs 09 and 11, and
the same SPEF and GDS apart from their write dates. The first sign-off run of
the frozen design failed ``rebuilt`` only: ``write_sdc`` had listed the SRAM
derates of the SDC views in another order than the committed views, which
came from the session of run 09. ``flow/views.tcl`` now sorts them
(2368eef), and the SDC views of both designs were committed again with the
same lines (5269f7a). The checkout was then updated to 5269f7a, and the views
of both designs were written again by it before the release runs. Both
release runs ran beside the project's lock, and their ``lock`` checks passed.

``make eco`` also ran the ECO's own checks after the sign-off run, and all
passed: no ``xp33`` cell left and 0.04% of the cells changed besides the
swaps (24 added, 5 resized), SLVT 21.0%, the clock report at SS, TT and FF
(mean 310.5 ps, latest sink 345.3 ps and skew 74.7 ps at SS), the scan shift
through all 16 chains of the ECO netlist, and the power report (func
50.3 mW at TT).
The frozen design's own checks passed in run 12's ``make signoff`` on the
same layout (scan shift, four-state and internal-state checks, cell, clock
and floorplan checks, hold margin, power report and the ECO margin trial).

Release 1.0, at 84d6685, handed off the same design from the builds of runs 09
and 11. Its release runs passed at 1b6b85f (ECO, ``SIGNOFF PASS scd_eco``: 32
passed) and 1b5eab3 (frozen, ``SIGNOFF PASS scd``: 30 passed). A rebuild at
its commit can fail ``rebuilt`` on the SDC views, as run 12's did.

Hand-off views
==============

The views are written by ``flow/views.tcl``, each corner's Liberty and SPEF in
an OpenROAD session of its own. The LEF abstract, the Liberty of SS, TT and
FF and the SDC of both modes are committed under ``views/eco`` (the ECO) and
``views/frozen`` (the frozen design), and each sign-off run compared them
with the views that it rebuilt (``rebuilt``). The netlist, the SPEF of SS, TT
and FF and the GDS are not committed: ``make eco`` and ``make signoff``
rebuild them. Their sizes and SHA-256 digests, as built for the release runs,
are given in `release_views.rst <release_views.rst>`_. Each SPEF carries the
time of its writing in its ``*DATE`` line and the GDS in the dates of its
library and structure headers, so their plain digests change with each
rebuild. The table's last column digests each file with those dates left
out, and run 12 found it equal to the builds of runs 09 and 11 for every
view of both designs. The netlist is the same bytes at every rebuild.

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
  with ``-j 8`` on an otherwise idle machine. Run 12's runs of the check, all
  with ``-j 8``, passed: 2,928 s on the rebuilt frozen layout, 3,160 s in its
  release run, while the ECO's routing ran beside it, and 2,881 s in the
  ECO's release run.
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
