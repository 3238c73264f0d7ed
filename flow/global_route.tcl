# ============================================================================
# global_route.tcl: global routing and repair on its parasitics
# ============================================================================
source flow/load.tcl
source flow/hold_repair.tcl

read_stage 6_cts.odb
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_clock_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Resistance-aware layer assignment puts critical nets on the wide upper
# layers: setup at SS read -100 ps without it and -33 ps with it.
set resistance [expr {$route_resistance_aware ? "-resistance_aware" : ""}]
pin_access
global_route \
    -congestion_iterations  $route_congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose {*}$resistance

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Moved and new cells are routed again incrementally.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

set report [open $build_dir/reports/global_route.txt w]
proc slack_lines {report title} {
    puts $report $title
    puts $report [format "  %-34s %10.1f ps" "clk mean arrival at SS" [mean_clock_arrival clk ss]]
    puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "setup TNS at SS" [sta::total_negative_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]
    puts $report [format "  %-34s %10.1f ps" "hold TNS at FF" [sta::total_negative_slack -min -corner ff]]
}
slack_lines $report "Before repair"

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_by_class $hold_margin $scan_hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental {*}$resistance \
    -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
slack_lines $report "After repair"

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
# global_route itself stops on overflow (GRT-0116). Detailed routing starts
# only from timing within reach of the router's own gain.
set setup_wns [sta::worst_slack -max -corner ss]
set hold_wns  [sta::worst_slack -min -corner ff]
close $report

write_stage 7_1_global.odb

if {$setup_wns < -$route_setup_allowance || $hold_wns < 0} {
    error "global route timing not fit for detailed routing: setup $setup_wns ps, hold $hold_wns ps"
}
