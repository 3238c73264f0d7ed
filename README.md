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

The picture shows the final layout of run 07 (cells light, macros dark, M9
power straps orange): the accumulator pair at the north-west, the record macros
in one row at the north-east and the histogram macros along the south-west.

## Status

The design is not signed off. `make signoff` has built it from a clean
checkout to GDS and hand-off views and run the whole sign-off command in both
modes at SS, TT and FF (runs 07 and 08). The RTL is frozen at commit `a20c022`.
The following table gives the targets against the measured figures, each with
the run and commit that produced it. Run 08 is commit `2b4aadc`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup WNS +76.2 ps (func), +248.9 ps (shift), extracted | run 08, `2b4aadc` |
| Hold at FF, 8 ps uncertainty | 0 ps | +8.8 ps, extracted | run 08, `2b4aadc` |
| Frozen setup target for the kit update | 79 ps at SS | 76.2 ps, **missed by 2.8 ps**; +62.4 ps after the trial update | run 08, `2b4aadc` |
| Frozen hold margin for the kit update | 10 ps at FF | 8.8 ps, **missed by 1.2 ps** | run 08, `2b4aadc` |
| Throughput | 4 pixels a cycle | 4.00 (bench `workload`) | run 08, `2b4aadc` |
| Standard cells | 50,000 planned, 100,000 ceiling | 75,147 placed | run 08, `2b4aadc` |
| Outline | 1.6:1, long side west to east | die 248.832 x 155.520 um, core 244.512 x 151.200 um | run 08, `2b4aadc` |
| Starting utilization, fixed at freeze | 52% | 51.8% at floorplan (own check) | run 08, `2b4aadc` |
| SLVT share | at most 25% of cells | 21.1% | run 08, `2b4aadc` |
| Clock insertion and skew at SS | 350 ps, 80 ps | latest sink 332.4 ps, skew 62.6 ps (own clock report) | run 08, `2b4aadc` |
| Static IR drop | 2.5% per rail | VDD 1.71%, VSS 1.59% | run 08, `2b4aadc` |
| Routing layers | signals M1 to M7 | no signal above M7 | run 08, `2b4aadc` |
| DRC and LVS | no class beyond a stock block's | pass | run 08, `2b4aadc` |
| Register check against the RTL | every register proved | **2,162 of 9,916 not proved** | run 08, `2b4aadc` |
| ECO: banned cells, changed cells | 0, at most 10% | not run yet | |

Closed: the specification and reference model, the full-size RTL, the
self-checking testbench (12 runs, all passing word for word against the model,
also on the final netlist), coverage (99.8% of lines and 99.0% of branches),
mutants (28 of 30 and 18 of 20 caught), constraints of both modes, clock-domain
crossings, equivalence of the final netlist with the synthesized one, timing in
both modes at every corner, electrical rules, placement, power grid, routing,
DRC, LVS, static IR drop, the hand-off views, and the project's own checks (scan
shift through all 16 chains of the final netlist, the four-state check after
reset, the 4K frames against the model, the floorplan and scan check, the clock
report and the Vt report).

Open, each in [signoff/pending](signoff/pending) with its figure: the register
check against the RTL, and the frozen setup target and hold margin. The late
kit update (ECO) has not been run. [runs/signoff.csv](runs/signoff.csv) holds
the figures of run 08, written by `signoff run --record` on its layout. The
design is flat, so flat timing across a hierarchy does not apply.

## Known weaknesses

- The register check against the RTL fails while the final netlist is
  equivalent to the synthesized one and passes the bench. Synthesis infers 40
  register arrays as memories and maps them back to flops, leaving five
  fit-engine flops without names, and the check finds no partner for 2,019
  registers. Packed arrays, which Yosys keeps as registers, have not been tried.
- Four mutants survive the bench and cannot be caught at the ports: an odd-bin
  swap in the histogram flush (the distance is symmetric in the swap), an
  inverted sign flop in the fit engine's region pass that is read on an even
  cycle, a divider count bit whose inversion keeps the same count, and the
  detector's clock gate held open (power only).
- Match errors are aligned on the estimator's promise to send a frame's
  `me_sof` after that frame's `px_sof` and before the next one
  ([doc/interface.rst](doc/interface.rst)); an estimator that breaks it loses
  that frame's match errors, which are then counted as missing.
- Hold at FF is +8.8 ps, under the 10 ps that the specification keeps for the
  kit update. Routing took 10 ps of the 20 ps left by repair, and no own script
  checks the margin yet.
- The SRAM timing views are typical only, so paths through the macros, their
  power and the IR drop near them are estimates.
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
| `make signoff` | Every result from the committed files, the whole `signoff run`, then the project's own checks on the final layout; fails where any of them fails |
| `make cases` | Expected results of the bench from the reference model |
| `make bench` | The bench on RTL through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and repair |
| `make gds`, `make views` | Clock tree, routing, route fix, fill, GDS, and the netlist, LEF, SDC, and Liberty and SPEF for SS, TT and FF |
| `make floorplan-check` | The project's check of outline, utilization, macros, pins, chains and layers |
| `make clock-report` | Clock arrival, skew and slew of the final layout at each corner |
| `make cell-report` | Vt mix, SLVT share and utilization of the final layout |
| `make eco-trial` | Setup loss with the kit update's wire capacitance and `xp33` twins, against the frozen target |
| `make bump-check` | The supply feed points in `signoff/scd.toml` against the final database |
| `make check-4k` | The RTL on eight 4K frames against the reference model (about 2 minutes) |
| `make check-xprop` | Four-state Icarus run: no control output unknown after reset |
| `make check-scan` | Shift a pattern through all 16 scan chains (`SCAN_DB` selects the database) |

Builds go to `build/`. Set `THREADS` to pin the thread count of every tool run
(default 4). `make signoff` takes about two and a half hours on 8 threads.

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
| `doc/` | Specification, interface and design review |
| `runs/` | The run table and the record of each run that decided something |
