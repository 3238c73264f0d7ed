# ============================================================================
# settings.tcl: settings of the stages after synthesis
# ============================================================================
# Lengths in um. Every stage sources this file through flow/load.tcl, and
# scripts/check_floorplan.py holds the database to it.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set design_name   scd
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set vt_tags       {L R SL}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128}
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the synthesized cell area plus the macros. Its height
# is kept on a 2.16 um grid (8 rows) and the die width on a 0.432 um grid
# (9 M4 pitches), so that macros flush with any core edge keep their pins on
# the M4 tracks.
set core_utilization 0.52
set die_aspect       1.6
set core_grid        2.16
set core_margin      2.16

set macro_halo       2.0
set tap_distance     25

# Channels between the pin walls of a macro pair
set acc_channel      20.0
set rec_channel      11.0
set hist_channel     11.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_west_east M4
set pin_layer_south     M5
set pin_length          0.192
set south_pin_pitch     0.48

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
set max_clock_routing_layer M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 and M9 straps stand at half the first pitch, so that each 16 um bump pad
# lands on two straps of its rail. With one, VSS dropped 2.69% under the
# histogram macros (run 06).
set rail_width          0.018
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set m8_strap            {width 1.6   spacing 1.6   pitch 10.8 offset 4.0}
set m9_strap            {width 1.6   spacing 1.6   pitch 12.5 offset 4.0}
set macro_strap         {width 0.12  spacing 0.072 pitch 2.16 offset 1.08}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Setup is repaired towards the frozen target that the ECO margin trial set
# (worst loss 53.5 ps plus 25 ps). A 10 ps hold margin through the tree and
# global route left 2.1 ps at FF on extracted wires, so it is doubled there.
# With ideal clocks at placement a 20 ps margin took 6,455 hold buffers
# against 1,237 at 10 ps, and the tree then needed 846 more.
set place_density     0.62
set setup_margin      80
set hold_margin       20
set place_hold_margin 10
set slew_margin      20
set cap_margin       20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, wires estimated on M5. Leaf clusters of at most 10 sinks within
# 15 um keep the last buffer level even across the core (skew at SS 48 ps,
# against 69 ps with the builder's own clustering). The root buffer is sized
# from the list to the mean arrival target. Times are in ps at SS: the mean
# over the register clock pins, and the latest sink. The placement estimate
# of the mean read 25 ps above the extracted one in run 08 (318 against
# 294 ps), and 33.5 ps above it in run 14 (335.2 against 301.7 ps), whose
# ECO then read 7.3 ps later than the frozen layout. The offset of 30 ps aims
# the frozen layout at about 306 ps, so that it and its ECO both stay inside
# the window of 300 to 320 ps.
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_root_stages      2
set clock_root_sizes       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set clock_wire_layer       M5
set clock_cluster_size     10
set clock_cluster_diameter 15
set clock_ndr_name         clock_2s
set clock_ndr_layers       {M5 M6 M7}
set sram_clock_pin         clk
set sram_clock_buffer      BUFx12f_ASAP7_75t_L
set clock_branch_buffer    BUFx12f_ASAP7_75t_L
set clock_branch_tolerance 8

set clock_arrival_target   310
set clock_arrival_window   10
set clock_estimate_offset  30
set clock_latency_limit    350
set clock_skew_limit       80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global-route capacity taken off each layer. At the stock 0.25 the route
# had no overflow and used M2 to 33%, M3 to 22% and M5 to M7 below 12%, so
# M2 and M3 keep room for pin access and the upper layers give theirs to
# long nets. Setup may miss by the allowance (ps at SS) at global route,
# because the router's own result has come out better.
set route_adjustments           {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set route_resistance_aware      1
set route_congestion_iterations 50
set route_setup_allowance       20

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# One pair for each Vt, because a gap next to a cell takes fill of its implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops of the synchronizer and reset-synchronizer wrappers stay off the
# chains. Patterns match instance names, in which '/' separates the levels.
set core_chains      15
set register_chains  1
set scan_exempt      {u_bridge/u_sync_* u_rst_core/* u_rst_reg/*}

# ----------------------------------------------------------------------------
# ECO margin
# ----------------------------------------------------------------------------
# The kit update raises wire capacitance on M1 to M7 by 12% and bars the xp33
# masters. The frozen setup target (ps at SS) is the worst endpoint loss of
# the trial on the routed database (53.5 ps, run 06) plus 25 ps.
set eco_cap_scale       1.12
set frozen_setup_target 79
