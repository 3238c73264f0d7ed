# ============================================================================
# scd_eco.toml: sign-off configuration of the kit-update ECO
# ============================================================================
include = ["signoff/scd.limits.toml", "signoff/scd_common.toml"]
design  = "design.json"

[files]
synth = "build/scd/1_synth.v"
odb   = "build/scd/eco_final.odb"
gds   = "build/scd/eco_final.gds"

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------
# Every corner is extracted with the updated rules of flow/kit_update.py,
# whose M1 to M7 capacitance is 1.12 times the kit's.
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/scd/6_final.odb"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update swaps xp33 cells for their twins and repairs timing by sizing and buffers on the frozen layout"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed views of views/eco equal the ones that make eco-views writes.
[[rebuilt]]
committed = "views/eco/scd.lef"
built     = "build/scd/eco_views/scd.lef"

[[rebuilt]]
committed = "views/eco/scd_*.lib"
built     = "build/scd/eco_views/scd_*.lib"

[[rebuilt]]
committed = "views/eco/scd_*.sdc"
built     = "build/scd/eco_views/scd_*.sdc"

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
[[fault]]
name    = "banned_cell"
build   = "openroad -python -no_init -exit tests/faults/plant_banned_cell.py build/scd/eco_final.odb"
command = "openroad -python -no_init -exit scripts/eco_check.py build/scd/6_final.odb build/scd/eco_final.odb"
says    = "ECO CHECK FAIL: 1 banned xp33 cells left"
needs   = ["build/scd/eco_final.odb", "build/scd/6_final.odb"]
