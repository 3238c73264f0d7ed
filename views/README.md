# Hand-off views

The LEF abstract, the Liberty timing models and the SDC of both modes are
generated files. `flow/views.tcl` writes them from the final database, one
corner a session, through `make views` for the frozen design and
`make eco-views` for the kit-update ECO, and `make views-commit` and
`make eco-views-commit` copy them here. The SDC views leave out `write_sdc`'s
date line and list each run of derate lines sorted, since `write_sdc` gives
the derates of library cells in no fixed order.

| Folder | Design | Database |
|---|---|---|
| `frozen/` | frozen design | `build/scd/6_final.odb` |
| `eco/` | kit-update ECO, the design handed off | `build/scd/eco_final.odb` |

Each folder holds `scd.lef`, `scd_SS.lib`, `scd_TT.lib`, `scd_FF.lib`,
`scd_func.sdc` and `scd_shift.sdc`. The sign-off configurations compare them
with the rebuilt views. The netlist, GDS and SPEF are rebuilt by make and are
listed with their sizes and digests in the release note.

The views here are those of run 16, the design of release 1.2: `frozen/`
written at `24ed1af` and `eco/` at `152f254`, each compared with the rebuilt
views by its sign-off run. The views of release 1.0.1 are those at its
commit, `51755cc`.
