# ============================================================================
# place.tcl: electrical repair, legal placement and timing repair
# ============================================================================
# Setup is repaired at SS and hold at FF, with ideal clocks. Hold repair here
# only reserves room for the buffers that the SRAM inputs need.
source flow/load.tcl

read_stage 5_2_stitch.odb
read_constraints

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Left to choose, the resizer buffers ports with HB delay cells.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

repair_timing -hold -hold_margin $place_hold_margin -setup_margin $setup_margin

detailed_placement
check_placement -verbose

write_stage 5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/report_place.tcl
