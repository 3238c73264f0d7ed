# Attic-SCD: scene-cut and fade detector

Attic-SCD is the scene-cut and fade detector of an 8K TV SoC's frame-rate
converter. It takes the co-located current and previous luma of four pixels a
cycle from the line memory on its west edge, classes every frame as normal,
cut, fade or flash, and sends the class and a luma gain and offset for each of
16 regions to the motion estimator and interpolator on its east edge. The block
is one flat level, `scd`, implemented in ASAP7 at 1.0 GHz with ten SRAM macros.
The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![Final layout](runs/placement.png)

The picture shows the final frozen layout of run 14, the design of release
1.1 (cells light, macros dark, M9 power straps orange): the accumulator pair
at the north-west, the record macros in one row at the north-east and the
histogram macros along the south-west. Its routed layout is
[runs/r14_routed.png](runs/r14_routed.png). The routed layouts of release
1.0.1 are [runs/r09_routed.png](runs/r09_routed.png) (frozen, with the
global-route congestion in [runs/r09_congestion.png](runs/r09_congestion.png))
and [runs/r11_eco_routed.png](runs/r11_eco_routed.png) (ECO).

## Status

### Release 1.2, in progress

Release 1.2 mends two faults of the released design. It is not declared yet,
and release 1.0.1 below stays the signed-off design.

- RTL (`1adffe7`): a frame accepted and aborted on its own `px_sof` beat
  (`px_sof` with `px_sol`, `px_eol` and `px_eof` on one beat, without
  `px_sol`, or with `px_eol`) left STATUS.busy at 1 until a core reset, and
  every later frame was dropped. In `scd_det`'s frame tracking the abort now
  wins over the start ([doc/design_review.rst](doc/design_review.rst), P4).
  The bench run test=malformed goes on to `tests/cases/sof_abort.scn`
  (`5ed9d84`), which sends each of the three beats after an idle block, reads
  STATUS 74 cycles after the aborting beat and checks the next frame's packet
  and the counters. The run failed on the RTL before the fix, at 32 and 64
  bins, and passes on the fixed RTL.
- Constraints (`1adffe7`): in shift the scan ports are timed at the
  interface's 4.0 ns input and output delays on their chain's clock, in the
  SDC and in the sign-off port entry (P5). Func keeps 500 ps.

The function checks of `.ci/run` passed on `2d57c38`, whose RTL, bench and
cases are those of now (design, bench 16 of 16, coverage, mutants 28 of 30
and 18 of 20 caught, in 28 minutes at `THREADS=4` with an empty `HOME`), and
so did `make check-4k`.

Run 16 builds the frozen layout from an empty `build/` at `1adffe7`, with the
flow of release 1.1 and its clock tree and route repair changes of `b4d45ef`
([runs/r16_release_1_2.rst](runs/r16_release_1_2.rst)). Placement, the clock
tree, global routing (no overflow), detailed routing (one marker) and the
route repair are done. The route repair routes its changed nets in sessions
of its own, each starting from the unrouted repaired database, and one that
stops on a pin without an access point (`DRT-1231`) lists the pin's cell for
the next (`bbe7ca9`): run 16 stopped at two scan pins and routed in its third
session, with setup at SS +69.6 ps and hold at FF +9.7 ps on the extracted
layout. The route fix's router then failed on that database, which the
routing session had written after extraction, and extraction rewrites the
wires. The session now writes it first (`299c69c`), and its third session,
run again so, gave the same figures; the route fix was started again on that
database and stopped before its end when the session closed. Open for
release 1.2: run 16's route fix and final layout, its views, its sign-off run and own checks, the ECO on the new
layout and its sign-off, and the release runs with `--release`. The item P5
is checked only by a sign-off run of the new layout. `runs/signoff.csv` and
the committed views are still run 15's (frozen) and run 14's (ECO).

### Release 1.1, not signed off

Release 1.1 recovers the area and power that closure spent in release 1.0
([runs/r13_causes.rst](runs/r13_causes.rst)). Each SRAM wrapper clocks its
request flops through a gate that opens on `ce` and its output flops through
a gate that opens in the cycle after a read (`51a1d92`, design review P1 and
P2), and the record's marker bit is written as a constant (`8b9ee6c`, P3).
The clock tree stage undoes the builder's latency-balancing buffers, balances
every branch to the mean arrival target, takes the SRAM clocks beside their
wrapper's read gate, orders the scan chains again by clock leaf and repairs
shift paths to a hold margin of their own (`2153491`, `80633d5`), and the
route repair trims each SRAM clock pin to the register mean on the routed
wires (`faa97fd`). Its work ended at `baa08b3` without a signed-off layout.
Run 14 ([runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)) failed the
register check on the marker bit, and run 15
([runs/r15_release_1_1.rst](runs/r15_release_1_1.rst)) failed the clock slew
limit at TT (140.2 ps against 60 ps), after its clock tree stage had moved
the record wrapper flops to leaves far across the core. Its design changes
are part of release 1.2, and its missed targets stand in `signoff/pending`.
Its figures are given in the following table.

| Target of release 1.1 | Limit | Release 1.0 (runs 09, 11) | Run 14, frozen | Run 15, frozen |
|---|---|---|---|---|
| Hold buffers, frozen | at most 4,000 | 9,538 | 3,435 (`make breakdown`) | 3,626 |
| of them on the scan chains | at most 2,000 | 7,992 | 451 | 497 |
| Placed standard cells | below 75,486 | 75,486 | 69,687 | 69,794 |
| Cell area | below 9,731 um2 | 9,731 um2 | 9,129 um2 | 9,137 um2 |
| Clock skew at SS | at most 60 ps | 75.6 ps (ECO 74.7 ps) | 67.0 ps, missed (54.8 ps at TT); ECO 68.3 ps, missed | 73.3 ps, missed (65.5 ps at TT); no ECO |
| Mean arrival at SS | 310 +/- 10 ps | 305.3 ps (ECO 310.5 ps) | 301.7 ps | 308.8 ps |
| Latest sink at SS | at most 350 ps | 341.0 ps (ECO 345.3 ps) | 343.5 ps; ECO 352.9 ps, missed | 368.7 ps, missed |
| Standard-cell power, func at TT | 19.5 mW frozen, 19.8 mW ECO | 21.65 mW (ECO 22.0 mW) | 17.29 mW (sequential 7.58, clock 5.87, combinational 3.84); ECO 17.65 mW | 17.35 mW (sequential 7.58, clock 5.94, combinational 3.83) |
| SLVT share | at most 25% | 21.0% | 23.0% | 23.0% |
| Outline and macros | unchanged | 248.832 x 155.520 um | same outline and macro places | same outline and macro places |
| Setup at SS, sign-off | 79 ps frozen target | +87.2 ps; +59.8 ps after the kit-update trial | +86.9 ps; +50.0 ps after the trial (`make eco-trial` passes) | +66.3 ps, under the frozen target |
| Hold at FF, sign-off | 10 ps margin | +16.0 ps (func), 17.3 ps (shift) | +10.6 ps (func, scan_in[12] to its first flop), 12.8 ps (shift) (`make hold-margin` passes) | +6.0 ps (func, scan_in[14]), missed; 13.7 ps (shift) |
| Static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.59% | VDD 1.92%, VSS 1.54% | VDD 1.98%, VSS 1.54% |

### Release 1.0.1

Release 1.0.1 is declared at `51755cc`, which follows its release runs; its
release note is [doc/release.rst](doc/release.rst). It hands off the late kit
update's ECO of the frozen layout, the design of release 1.0. For it both
designs were rebuilt from an empty `build/` (run 12): `make signoff` at
`84d6685` built and signed off the frozen design, and `make eco` built the ECO
on it. Run 12 wrote the same netlists, placements and routes as runs 09 and
11, the same SPEF and GDS apart from their write dates, and the same sign-off
figures. Its first sign-off run of the frozen design failed `rebuilt` only,
because `write_sdc` listed the SRAM derates in another order than the
committed SDC views. `flow/views.tcl` now sorts them (`2368eef`), and the SDC
views of both designs were committed again (`5269f7a`). Both configurations
then passed the sign-off command with `--release`, which allows no open item,
on the build of run 12:

| Design | Run | Commit | Verdict |
|---|---|---|---|
| ECO, `signoff/scd_eco.toml` | `make eco SIGNOFF_ARGS=--release THREADS=8` | `5269f7a` | `SIGNOFF PASS scd_eco: 32 passed; not applicable: antenna, levels` |
| frozen, `signoff/scd.toml` | `signoff run signoff/scd.toml --release -j 8` | `5269f7a` | `SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults` |

Both release runs ran beside the project's lock (`lock` passed). The commits
after `5269f7a` change documents and the release report (`make release-views`
and `scripts/release_views.py`) only. Release 1.0 (`84d6685`) handed off the
same design from the builds of runs 09 and 11, whose release runs passed at
`1b6b85f` (ECO) and `1b5eab3` (frozen); a rebuild at its commit can fail
`rebuilt`, as run 12's did. The figures below are those of runs 09 and 11,
which run 12 repeated. The RTL last changed at `593f784` (run 09), in register
names only. The following table gives the targets against the measured
figures, each with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | ECO: setup WNS +48.5 ps (func), +287.0 ps (shift). Frozen: +87.2 ps, +299.9 ps | run 11, `1b6b85f`; run 09, `593f784` |
| Hold at FF, 8 ps uncertainty | 0 ps | ECO: +15.5 ps (func and shift). Frozen: +16.0 ps; worst over the corners +12.9 and +9.2 ps at SS | run 11, `1b6b85f`; run 09, `593f784` |
| Frozen setup target for the kit update | 79 ps at SS | 87.2 ps; +59.8 ps after the trial update (worst loss 47.1 ps) | run 09, `593f784` |
| Frozen hold margin for the kit update | 10 ps at FF | 16.0 ps (func), 17.3 ps (shift), own check | run 09, `593f784` |
| Throughput | 4 pixels a cycle | 4.00 (bench `workload`) | run 11, `1b6b85f` |
| Standard cells | 50,000 planned, 100,000 ceiling | ECO 75,510; frozen 75,486 placed (50,122 logic, 10,590 flops, 9,538 hold buffers) | run 11; run 09 |
| Outline | 1.6:1, long side west to east | die 248.832 x 155.520 um (38,698 um2), core 244.512 x 151.200 um | run 09, kept by the ECO |
| Starting utilization, fixed at freeze | 52% | 51.9% at floorplan (own check) | run 09, `593f784` |
| SLVT share | at most 25% of cells | 21.0% (ECO and frozen) | run 11; run 09 |
| Clock at SS | mean 310 +/- 10 ps, latest 350 ps, skew 80 ps | ECO: mean 310.5 ps, latest sink 345.3 ps, skew 74.7 ps. Frozen: 305.3, 341.0, 75.6 ps (own clock report) | run 11, `1b6b85f`; run 09 |
| Static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.59% (ECO and frozen) | run 11; run 09 |
| Power, func at TT | 40 to 70 mW estimated | ECO 65.5 mW, frozen 65.1 mW (workload) | run 11; run 09 |
| Routing layers | signals M1 to M7 | no signal above M7 | run 11; run 09 |
| DRC and LVS | no class beyond a stock block's | pass | run 11; run 09 |
| Register check against the RTL | every register proved | pass (12 of 32,276 points on random cycles) | run 11; run 09 |
| ECO: banned cells, changed cells | 0, at most 10% | 0 `xp33` left of 14,892 swapped; 24 added and 5 resized (0.04%) | run 11, `1b6b85f` |
| ECO: sign-off | `SIGNOFF PASS` | pass with `--release` | run 11, `1b6b85f` |

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench (12 runs, all passing word for word against the model,
also on the final netlists), coverage, mutants (29 of 30 and 18 of 20 caught),
constraints of both modes, clock-domain crossings, equivalence of the final
netlists with the synthesized one and with the RTL, timing in both modes at
every corner, electrical rules, placement, power grid, routing, DRC, LVS,
static IR drop, the hand-off views of both designs, the kit-update margins,
the kit update by ECO, and the project's own checks (scan shift through all
16 chains of both final netlists, the four-state check after reset, the
internal-state check, the 4K frames against the model, the floorplan and scan
check, the clock, cell, hold-margin and power reports, the ECO's banned-cell
and changed-cell check, and the ECO margin trial). `make check-4k` last passed
on the RTL of `593f784`. `signoff/pending` was empty at release 1.0.1, and
holds the open items of releases 1.1 and 1.2 now.

Open: nothing of the requirements. Two release runs of the frozen design
for release 1.0 failed the register check against the RTL on the same layout
(see the known weaknesses); every run of the check since has passed.

[runs/signoff.csv](runs/signoff.csv) holds the figures of run 09 (`scd`) and
run 11 (`scd_eco`), each written by `signoff run --record` in a run of its
own; the release runs of run 12 compared their figures with it and found them
equal. `signoff lock` in the project checkout passed (0 of 1 locked files
missing or changed), and both release runs compared the lock too. The design
is flat, so flat timing across a hierarchy does not apply.

## Known weaknesses

- Release 1.1 (run 14): eight of the tree builder's delay buffers, whose
  names carry a unit prefix, escaped the clock tree stage's name pattern and
  stayed in the tree, and one of them
  (`u_hist_sram1/u_request_gate/delaybuf_25_clk`) drives nothing. The branch
  balance worked around them.
- Release 1.1 (run 14): the clock tree stage's estimate of the SRAM clock nets
  reads up to 25 ps late against extraction, which sets the skew at SS.

- Three mutants survive the bench and cannot be caught at the ports. The fit
  engine's inverted pass sign toggles every cycle and is read after an odd
  number of cycles, so the result is unchanged. The divider's inverted count
  bit still ends each division after 16 iterations. The detector's clock gate
  held open costs power only. `make check-internal` sees all three on internal
  state, and each was shown failing on a copy of the RTL with the mutant.
- Match errors are aligned on the estimator's promise to send a frame's
  `me_sof` after that frame's `px_sof` and before the next one
  ([doc/interface.rst](doc/interface.rst)); an estimator that breaks it loses
  that frame's match errors, which are then counted as missing.
- The SRAM timing views are typical only, so paths through the macros, their
  power and the IR drop near them are estimates. The macros' core power is the
  locked estimate (2.0 mW for each `fakeram_256x128`, 1.2 mW for each other).
- Hold at SS is the worst over the corners (ECO +12.9 ps, frozen +9.2 ps),
  because the clock skew is largest there (74.7 and 75.6 ps). Hold is
  required at SS and at FF.
- The ECO keeps +48.5 ps of setup slack at SS, 38.7 ps less than the frozen
  design: that is the margin left for a later change.
- The shift mode's power is an estimate with every net toggling on half its
  clock edges, since there is no shift workload.
- The committed SDC views drop `write_sdc`'s date line and sort its derate
  lines. The LEF and Liberty views carry no date. Each SPEF keeps its `*DATE`
  line and the GDS its write dates, so their plain digests in
  [doc/release_views.rst](doc/release_views.rst) change with every rebuild;
  the digests without the dates there were the same in runs 09, 11 and 12,
  and the netlist is the same bytes at every rebuild.
- The sign-off command's register check against the RTL (`rtl`) gave
  different results on the same RTL and nearly the same layout. Five runs
  on the frozen and the ECO layout took 2,722 to 3,344 s and proved all but
  12 of 32,276 compare points; two release runs of the frozen design with
  `-j 4`, which shared the machine with other runs, took 4,672 and 5,567 s,
  paired only 10,271 and 6,972 registers and reported over a thousand of
  them as different. The check's search for register
  invariants stops after a fixed wall-clock time (30 minutes in signoff
  1.6d), so a slow run ends with a weaker pairing. Sign-off runs of this
  design are therefore made with `-j 8` (`THREADS=8`) on an otherwise idle
  machine. Run 12's three runs of the check, with `-j 8`, passed in 2,928 s
  (rebuilt frozen layout), 3,160 s (its release run, beside the ECO's
  routing) and 2,881 s (the ECO's release run).
- Any edit of `flow/settings.tcl` reruns every stage from the floorplan,
  because all stages read it.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
block: only its `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with
the ASAP7 platform and its fakeram views, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, GNU make, and
Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The landing checks; it calls `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, beside the flow through global placement, the floorplan and scan check, and `signoff run --early` |
| `make signoff` | `make signoff-frozen`, then `make eco`; fails where either fails |
| `make signoff-frozen` | The frozen design from the committed files, the whole `signoff run`, then the project's own checks on the final layout; fails where any of them fails |
| `make cases` | Expected results of the bench from the reference model |
| `make bench` | The bench on RTL through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and repair |
| `make gds`, `make views` | Clock tree, routing, route fix, fill, GDS, and the netlist, LEF, SDC, and Liberty and SPEF for SS, TT and FF |
| `make floorplan-check` | The project's check of outline, utilization, macros, pins, chains and layers |
| `make clock-report` | Clock arrival, skew and slew of the final layout at each corner (`make signoff` and `make eco` hold the skew to release 1.1's 60 ps) |
| `make cell-report` | Vt mix, SLVT share and utilization of the final layout |
| `make eco-trial` | Setup loss with the kit update's wire capacitance and `xp33` twins, against the frozen target |
| `make bump-check` | The supply feed points in `signoff/scd.toml` against the final database |
| `make check-4k` | The RTL on eight 4K frames against the reference model (about 2 minutes) |
| `make check-xprop` | Four-state Icarus run: no control output unknown after reset |
| `make check-scan` | Shift a pattern through all 16 scan chains (`SCAN_DB` selects the database) |
| `make check-internal` | Icarus run that asserts on the detector's clock enable, divider count and the fit engine's pass signs |
| `make hold-margin` | Hold at FF in both modes against the 10 ps kept for the kit update |
| `make power-report` | Power by mode (func from the sign-off workload, shift estimated) at TT and SS |
| `make breakdown` | Hold buffers by class, power by unit and cell class, and clock-gate coverage; fails over release 1.1's hold-buffer and power limits |
| `make kit-update` | The late kit update's cell list and RC data, written under `build/kit_update` |
| `make eco` | The kit-update ECO from the frozen database, its views, its sign-off and own checks (banned and changed cells, cells, clock, scan shift, power) |
| `make release-views` | Size and digest of the rebuilt netlist, SPEF and GDS of both designs, into `doc/release_views.rst` |

Builds go to `build/`. Set `THREADS` to pin the thread count of every tool run
(default 4). `make signoff-frozen` takes about three hours on 8 threads, an
hour of it the sign-off run, and `make eco` about two hours more.
`SIGNOFF_ARGS` passes `--record` or `--release` to the sign-off runs of
`make signoff-frozen` and `make eco`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the three SRAM macros |
| `tb/` | The self-checking testbench and its cell model for own simulations |
| `tests/` | Bench scenarios with the model's expected results, and the four-state and scan benches |
| `model/` | The Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages and own checks |
| `scripts/` | The project's own check and report scripts and the layout picture |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, design review, hand-off notes and release note |
| `runs/` | The run table, the record of each run that decided something, pictures and the kit-update diff excerpt |
| `views/` | Committed hand-off views of the frozen and the ECO design |
