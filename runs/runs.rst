================================================
Runs
================================================

Each run that decided something has a record in this folder. Figures are at SS
for setup and FF for hold, from the flow's own timing with ideal clocks unless
the stage says otherwise. From run 06 on, slack comes from the sign-off command
on extracted parasitics and DRC is the router's count. Overflow and DRC apply
from global routing on. ``signoff.csv`` holds the sign-off figures of run 16, frozen
and ECO, each written by a sign-off run with ``--record``. Run 09 is the
first to pass every sign-off check. Run 10 is the late kit update by ECO on the
run 09 database; its figures are the router's on the updated extraction, and
its sign-off failed the slew limit (``r10_kit_update_eco.rst``). Run 11 is the
ECO with design repair ahead of timing repair, and its figures are the
sign-off command's (``r11_eco_design_repair.rst``). Run 12 rebuilt both designs from an empty ``build/`` and
repeated the figures of runs 09 and 11 (``r12_rebuild_from_empty.rst``).
Record 13 takes release 1.0.1 apart by hold-buffer class, power and clock-gate
coverage, and tries the new clock tree stage on run 12's placement
(``r13_causes.rst``). Run 14 builds the design of release 1.1, frozen and ECO
(``r14_release_1_1.rst``), and run 15 builds its frozen design again with the
RTL and clock changes that run 14 called for (``r15_release_1_1.rst``). Run
16 builds the design of release 1.2, frozen and ECO (``r16_release_1_2.rst``);
its first two rows give the extracted figures of detailed routing and of the
route repair, and its sign-off rows the sign-off command's.

====  ========================  ==========  =========  =========  =========  ==========  =========  ==========  ==========================
Run   Stage reached             Commit      WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC        Cells       Area (um2, cells)
====  ========================  ==========  =========  =========  =========  ==========  =========  ==========  ==========================
01    synthesis (3 styles)      f692a67     +95        0          n/a        n/a         n/a        67,862      n/a
02    placement, 64 bins        f692a67     +24.3      0          +12.5      n/a         n/a        67,678      9,203
03    placement, 32 bins        b59d0ce     +24.9      0          +10.4      n/a         n/a        63,366      8,533
04    placement, 1.6:1 die      8a229ea     +22.8      0          +10.9      n/a         n/a        63,258      8,512
05    global route              8a229ea     +22.6      0          +10.1      0           n/a        n/a         n/a
06    sign-off, routed          7af10be     +35.3      0          +2.1       0           0          66,846      8,869
07    make signoff              39e4d35     +76.2      0          +8.8       0           1          75,147      9,701
08    make signoff, route fix   2b4aadc     +76.2      0          +8.8       0           0          75,147      9,701
09    make signoff, pass        593f784     +87.2      0          +16.0      0           0          75,486      9,731
10    kit-update ECO, routed    4506d5a     +49.8      0          +15.3      0           0          75,490      9,731
11    ECO with design repair    c8717b8     +48.5      0          +15.5      0           0          75,510      9,736
12    rebuild, frozen           84d6685     +87.2      0          +16.0      0           0          75,486      9,731
12    rebuild, ECO              84d6685     +48.5      0          +15.5      0           0          75,510      9,736
13    tree trial, run 12 place  2153491     n/a        n/a        n/a        n/a         n/a        n/a         n/a
14    tree stopped, 400 ps      2153491     n/a        n/a        n/a        n/a         n/a        n/a         n/a
14    sign-off, frozen          80633d5     +86.9      0          +10.6      0           0          69,687      9,129
14    sign-off, ECO             80633d5     +51.3      0          +12.8      0           0          69,715      9,134
15    sign-off, frozen          faa97fd     +66.3      0          +6.0       0           0          69,794      9,137
16    detailed route, frozen    1adffe7     +53.7      0          +4.2       0           1          n/a         n/a
16    route repair, frozen      299c69c     +69.6      0          +9.7       n/a         1          n/a         n/a
16    sign-off, frozen          65defad     +69.6      0          +9.7       0           0          69,670      9,122
16    sign-off, ECO             152f254     +31.1      0          +12.4      0           0          69,707      9,126
====  ========================  ==========  =========  =========  =========  ==========  =========  ==========  ==========================
