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

The picture shows the final frozen layout of run 16, the design of release
1.2 (cells light, macros dark, M9 power straps orange): the accumulator pair
at the north-west, the record macros in one row at the north-east and the
histogram macros along the south-west. Its routed layout is
[runs/r16_routed.png](runs/r16_routed.png), and the routed layout of its
kit-update ECO is [runs/r16_eco_routed.png](runs/r16_eco_routed.png). The
routed layouts of release 1.0.1 are [runs/r09_routed.png](runs/r09_routed.png)
(frozen, with the global-route congestion in
[runs/r09_congestion.png](runs/r09_congestion.png)) and
[runs/r11_eco_routed.png](runs/r11_eco_routed.png) (ECO), and that of release
1.1's run 14 is [runs/r14_routed.png](runs/r14_routed.png).

## Status

### Release 1.2, not declared

Release 1.2 mends two faults of the design of release 1.0.1. Its frozen
layout (run 16) is signed off, with a release run; its kit-update ECO is not,
since it breaks the slew limit at SS on three pins (open, below). Release
1.2 is therefore not declared, its release note is not written yet
([doc/release.rst](doc/release.rst) is that of release 1.0.1), and release
1.0.1 stays the last declared release.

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
  SDC and in the sign-off port entry (P5). Func keeps 500 ps. Both designs'
  sign-off timing passed with them.

It also carries the design and flow changes of release 1.1, which was not
signed off: clock gates on the SRAM wrappers' request and output flops, the
record's marker bit as a constant, and the clock tree and route repair stages
of `b4d45ef` (see below).

Run 16 ([runs/r16_release_1_2.rst](runs/r16_release_1_2.rst)) built the
frozen layout from an empty `build/` at `1adffe7`, with the route repair's
routing in sessions of its own (`bbe7ca9`, `299c69c`), and the ECO on it.
The sign-off runs are given in the following table.

| Design | Run | Commit | Verdict |
|---|---|---|---|
| frozen, `signoff/scd.toml` | `make signoff-frozen SIGNOFF_ARGS=--record THREADS=8` | `65defad` | `SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, levels, faults, record` |
| ECO, `signoff/scd_eco.toml` | `make eco SIGNOFF_ARGS=--record THREADS=8` | `152f254` | `SIGNOFF FAIL scd_eco: 30 passed; failed: electrical` (slew at SS, 3 pins); with the row in `signoff/pending`, `--only electrical` gives `open: electrical` |
| frozen, `signoff/scd.toml` | `signoff run signoff/scd.toml --release -j 7` | `a93cd5b` | `SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults` |

Two targets are missed, and both stand in `signoff/pending` with their
figures: the frozen layout's setup at SS is +69.6 ps against the frozen
target of 79 ps for the kit update (`make eco-trial`), and its hold at FF is
9.7 ps against the 10 ps margin kept for the kit update, on one endpoint
(`make hold-margin`). Every other own check of both designs passed
(the ECO's: banned and changed cells, cells, clock at 60 ps, scan shift, power and breakdown). The figures of run 16 are given against the targets in the
following table; sign-off figures come from `runs/signoff.csv` and the
sign-off reports, and the rest from the own checks named.

| Target | Limit | ECO, run 16 | Frozen, run 16 |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup WNS +31.1 ps (func), +214.5 ps (shift) | +69.6 ps (func), +241.8 ps (shift) |
| Hold at FF, 8 ps uncertainty | 0 ps | +12.4 ps; +23.8 ps at SS, +19.7 ps at TT | +9.7 ps; +18.4 ps at SS, +15.1 ps at TT |
| Scan ports in shift | 4.0 ns input and output delays | met (sign-off timing, mode shift) | met |
| Frozen setup target for the kit update | 79 ps at SS | -- | +69.6 ps, missed; +37.3 ps after the trial update (worst loss 51.9 ps) |
| Frozen hold margin for the kit update | 10 ps at FF | -- | 9.7 ps (func, one endpoint), missed; 12.5 ps (shift) |
| Throughput | 4 pixels a cycle | 4.00 (bench `workload`) | 4.00 |
| Standard cells | 50,000 planned, 100,000 ceiling | 69,707 placed | 69,670 placed (`make cell-report`) |
| Release 1.1: placed cells, cell area | below 75,486 and 9,731 um2 | 69,707, 9,126 um2 | 69,670, 9,122 um2 |
| Release 1.1: hold buffers | at most 4,000, of them 2,000 on the scan chains | -- | 3,499, 451 on the scan chains (`make breakdown`) |
| Outline | 1.6:1, long side west to east | same die | die 248.832 x 155.520 um (38,698 um2), core 244.512 x 151.200 um |
| Starting utilization, fixed at freeze | 52% | -- | 51.7% at floorplan (`make floorplan-check`) |
| SLVT share | at most 25% of cells | 23.0% | 23.0% |
| Clock at SS | mean 310 +/- 10 ps, latest 350 ps, skew 80 ps (release 1.1: 60 ps) | mean 315.2 ps, latest sink 334.5 ps, skew 52.3 ps | mean 308.5 ps, latest sink 327.9 ps, skew 51.9 ps (`make clock-report`) |
| Static IR drop | 2.5% per rail | VDD 2.10%, VSS 1.59% | VDD 2.08%, VSS 1.57% |
| Power, func at TT | 40 to 70 mW estimated | 61.1 mW | 60.7 mW (workload, with the macros' estimated core power) |
| Release 1.1: standard-cell power, func at TT | 19.5 mW frozen, 19.8 mW ECO | 17.65 mW | 17.29 mW (`make breakdown`) |
| Routing layers | signals M1 to M7 | no signal above M7 | no signal above M7 |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Register check against the RTL | every register proved | pass (12 of 32,388 points on random cycles) | pass (12 of 32,388 points on random cycles) |
| ECO: banned cells, changed cells | 0, at most 10% | 0 `xp33` left of 14,657 swapped; 37 added and 1 resized (0.05%) | -- |

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench (16 runs, all passing word for word against the model,
also on the final netlists), coverage, mutants (28 of 30 and 18 of 20 caught),
constraints of both modes, clock-domain crossings, equivalence of the final
netlists with the synthesized one and with the RTL, timing in both modes at
every corner, electrical rules, placement, power grid, routing, DRC, LVS,
static IR drop, the hand-off views of both designs, the kit update by ECO,
and the project's own checks (scan shift through all 16 chains of both final
netlists, the four-state check after reset, the internal-state check, the 4K
frames against the model, the floorplan and scan check, the clock, cell and
power reports, the ECO's banned-cell and changed-cell check, and the
hold-buffer, power and clock-gate breakdown). `make check-4k` last passed at
`2d57c38`, whose RTL is that of `1adffe7`.

Open: the ECO's slew at SS (340.1 ps against 320 ps on three pins of the
scan net `u_hist_sram1/_025_`, whose design repair ran ahead of the ECO's
full reroute; no fix of the routed ECO is built), the frozen setup target
(79 ps) and hold margin (10 ps) for the kit update, missed by 9.4 ps and
0.3 ps, the release note and hand-off notes of release 1.2
([doc/handoff.rst](doc/handoff.rst) still gives release 1.0.1's figures),
and the release runs of the ECO. No ECO or metal-change script
of an earlier layout is kept: the kit-update ECO (`flow/eco_*.tcl`) was built
again on the new layout.

[runs/signoff.csv](runs/signoff.csv) holds the figures of run 16, frozen
(`scd`) and ECO (`scd_eco`), each written by the sign-off run with
`--record` in the table above. Both sign-off runs compared the project's lock, and `lock` passed. The design is flat, so flat timing
across a hierarchy does not apply.

### Release 1.1, not signed off

Release 1.1 was to recover the area and power that closure spent in release
1.0 ([runs/r13_causes.rst](runs/r13_causes.rst)). Each SRAM wrapper clocks
its request flops through a gate that opens on `ce` and its output flops
through a gate that opens in the cycle after a read (`51a1d92`, design review
P1 and P2), and the record's marker bit is written as a constant (`8b9ee6c`,
P3). The clock tree stage undoes the builder's latency-balancing buffers,
balances every branch to the mean arrival target, takes the SRAM clocks
beside their wrapper's read gate and orders the scan chains again by clock
leaf, and the route repair trims each SRAM clock pin to the register mean on
the routed wires. Its work ended at `baa08b3` without a signed-off layout:
run 14 ([runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)) failed the
register check on the marker bit, and run 15
([runs/r15_release_1_1.rst](runs/r15_release_1_1.rst)) failed the clock slew
limit at TT. Its targets are met by run 16 in the table above.

### Release 1.0.1

Release 1.0.1 is declared at `51755cc`. It handed off the late kit update's
ECO of the frozen layout of release 1.0 (runs 09 and 11, rebuilt in run 12),
and both designs passed the sign-off command with `--release` at `5269f7a`
(`SIGNOFF PASS scd_eco: 32 passed`, `SIGNOFF PASS scd: 30 passed`). Its
README, release note and views at that commit give its figures. Release 1.0
is `84d6685`. Both carry the abort fault that release 1.2 mends.

## Known weaknesses

- Four mutants of run 16's draw survive the bench and cannot be caught at the
  ports. The fit engine's inverted offset pass sign toggles every cycle and
  is read after an odd number of cycles, so the result is unchanged. The
  detector's inverted divider count bit still ends each division after 16
  iterations. Two hold a clock gate open (the detector's, and the read gate
  of `u_acc_sram1`), which costs power only. `make check-internal` sees all
  four on internal state, and each was shown failing on a copy of the RTL
  with the mutant.
- Match errors are aligned on the estimator's promise to send a frame's
  `me_sof` after that frame's `px_sof` and before the next one
  ([doc/interface.rst](doc/interface.rst)); an estimator that breaks it loses
  that frame's match errors, which are then counted as missing.
- The SRAM timing views are typical only, so paths through the macros, their
  power and the IR drop near them are estimates. The macros' core power is the
  locked estimate (2.0 mW for each `fakeram_256x128`, 1.2 mW for each other).
- The frozen layout's hold at FF (9.7 ps) and setup at SS (+69.6 ps) leave
  less margin for the kit update than targeted. The ECO keeps +31.1 ps of setup slack at SS.
- The shift mode's power is an estimate with every net toggling on half its
  clock edges, since there is no shift workload.
- The committed SDC views drop `write_sdc`'s date line and sort its derate
  lines. The LEF and Liberty views carry no date. Each SPEF keeps its `*DATE`
  line and the GDS its write dates, so their plain digests in
  [doc/release_views.rst](doc/release_views.rst) change with every rebuild.
- The sign-off command's register check against the RTL (`rtl`) gave
  different results on the same RTL and nearly the same layout in release
  1.0: two release runs with `-j 4`, which shared the machine with other
  runs, paired only 10,271 and 6,972 registers and reported over a thousand
  of them as different, where every other run proved all but 12 compare
  points. The check's search for register invariants stops after a fixed
  wall-clock time (30 minutes in signoff 1.6d), so a slow run ends with a
  weaker pairing. Sign-off runs of this design are therefore made with
  `-j 8` (`THREADS=8`), or `-j 7` beside another run of eight threads, and
  never beside more. Run 16's frozen run of the check passed in 3,774 s
  beside the ECO's build.
- The route repair's detailed routing of its changed nets can stop on a pin
  without an access point (`DRT-1231`) on a cell that it did not touch; the
  stage then lists the cell, destroys its nets' wires and routes again in a
  new session, up to five (run 16 took three). Extraction rewrites the wires,
  so each routing session writes its database ahead of it.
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
