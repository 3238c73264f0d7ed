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
| `eco/` | kit-update ECO, the design handed off in releases 1.0 and 1.0.1 | `build/scd/eco_final.odb` |

Each folder holds `scd.lef`, `scd_SS.lib`, `scd_TT.lib`, `scd_FF.lib`,
`scd_func.sdc` and `scd_shift.sdc`. The sign-off configurations compare them
with the rebuilt views. The netlist, GDS and SPEF are rebuilt by make and are
listed with their sizes and digests in the release note.

While release 1.1 is built, the views here are those of its latest builds:
`frozen/` from run 15 (`faa97fd`) and `eco/` from run 14 (`80633d5`, the ECO
of run 14's frozen layout). The views of release 1.0.1 are those at its
commit, `51755cc`.
