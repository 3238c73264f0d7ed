====================================================
Run 12: rebuild of both designs from an empty build
====================================================

Run 12 rebuilt the frozen design and its ECO from the committed files of
84d6685 (release 1.0) with an empty ``build/``, to show that make repeats
runs 09 and 11. ``make signoff THREADS=8`` ran in a fresh checkout, followed by
``make eco THREADS=8`` in the same checkout. At 84d6685 the ``signoff`` target
built and signed off the frozen design only; it runs both since f357990.

Frozen design
=============

``make signoff`` took 179.7 minutes. Each stage wrote the same result as
run 09, as the following table shows. The databases from global routing on
differ from run 09's in some bytes, which were not examined further.

=====================================  ===========================================
Result                                 Against run 09 (built at 593f784)
=====================================  ===========================================
synthesis netlist, floorplan,          same bytes
placement and clock tree databases
router's total wire length             366,329 um in both
final netlist (``scd.v``)              same bytes (SHA-256 775c3384...)
final netlist and placement            same digest as ``flow/frozen_start.txt``
                                       (``DIGEST PASS`` of ``make eco``)
GDS                                    1,686 bytes differ, all in the write dates
                                       of its 281 library and structure headers;
                                       with the dates left out, the same digest
SPEF of SS and FF                      the same without the ``*DATE`` line
sign-off figures                       equal to ``runs/signoff.csv`` (``record``
                                       passed 17 of 17)
=====================================  ===========================================

The sign-off run failed one check::

    FAIL  rebuilt      4 of 6 items passed, 0 s
            fail views/frozen/scd_func.sdc: differs from build/scd/views/scd_func.sdc
            fail views/frozen/scd_shift.sdc: differs from build/scd/views/scd_shift.sdc
    SIGNOFF FAIL scd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The rebuilt SDC views held the same lines as the committed ones, but 12
``set_timing_derate`` lines on the SRAM library cells (three macros, early
and late, once for each of the two corners loaded) stood in another order.
``write_sdc`` lists the derates of library cells in no fixed order, so a view
written in another session can differ from the committed one. The release
runs had passed ``rebuilt`` because their views and the committed ones came
from the same session. ``rtl`` passed in 2,928 s, and every other check
passed.

``flow/views.tcl`` now writes both SDC views through one procedure that
drops ``write_sdc``'s date line and sorts each run of derate lines (2368eef).
Both designs' SDC views were written again by it and committed (5269f7a).
``signoff run --only rebuilt`` then passed 6 of 6 on the build of run 09, on
the ECO build of run 11 and on this build.

The project's own checks that ``make signoff`` ran after the sign-off run all
passed with the figures of run 09: the scan shift through all 16 chains, the
four-state and internal-state checks, the cell report (SLVT 21.0%), the clock
report (mean 305.3 ps, latest sink 341.0 ps and skew 75.6 ps at SS), the
floorplan and scan check, the hold margin (16.0 ps in func and 17.3 ps in
shift), the power report (func 49.9 mW at TT) and the ECO margin trial
(87.2 ps, 59.8 ps after the trial update).

ECO
===

``make eco`` checked the rebuilt frozen database against
``flow/frozen_start.txt`` (``DIGEST PASS``) and ran the swap, repair and
route stages on it. The checkout was updated to 5269f7a while the route
stage ran, so the later stages ran with the sorted SDC views, and the
frozen views were written again by ``make views``. The ECO again matched run
11: the netlist had the same bytes, the router's total wire length was
366,463 um in both, and the SPEF and GDS had the same digests without their
dates (``doc/release_views.rst``). Once the ECO was built, its sign-off run
was started again with ``--release`` (``make eco SIGNOFF_ARGS=--release
THREADS=8``) in place of the plain one.

Release runs
============

Both release runs ran at 5269f7a on this build, beside the project's lock,
and ended as follows::

    PASS  rtl          7 of 7 items passed, 3160 s
    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rtl          7 of 7 items passed, 2881 s
    SIGNOFF PASS scd_eco: 32 passed; not applicable: antenna, levels

The frozen release run shared the machine with the ECO's routing on 8
threads, and its ``rtl`` took 232 s longer than in the plain run. ``make
eco`` then ran the ECO's own checks, and all passed with the figures of run
11, as the following table shows.

=================================  ==========================================
Check                              Run 12
=================================  ==========================================
banned and changed cells           0 ``xp33`` left; 24 added, 5 resized, 0.04%
                                   changed besides the swaps; 39,640 nets
                                   rerouted
cell report                        75,510 cells, SLVT 21.0%
clock report at SS                 mean 310.5 ps, latest sink 345.3 ps, skew
                                   74.7 ps
scan shift                         pass, all 16 chains of the ECO netlist
power report, func                 50.3 mW at TT, 47.2 mW at SS
=================================  ==========================================

The clock report was seen to fail on two bad inputs in this build, both at
SS. On the placed database, which has no clock tree, with the ECO's SPEF it
read a mean arrival of 10,110.5 ps, the latest sink at 16,363.1 ps and a skew
of 9,408.8 ps (``clock_report: 3 figure(s) over the limit at SS``). On the ECO
database with ``CLOCK_SKEW_LIMIT=60`` it judged the skew of 74.7 ps ``OVER``.
Both runs exited with status 1.

Release 1.0.1 is declared on these runs. Not run here: ``make signoff`` at
f357990 or later as one command. Its two parts ran as ``make signoff`` and
``make eco`` of 84d6685, with the views written again at 5269f7a.
