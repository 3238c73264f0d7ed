# ============================================================================
# route_repair.tcl: setup and hold repair on the routed database
# ============================================================================
source flow/load.tcl
source flow/hold_repair.tcl

read_stage 7_route.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Sign-off read hold at FF 1.2 ps below this flow's figure on the run 08
# layout, and routing the repair moves slack by a few ps. The repair aims
# above the frozen setup target and the 10 ps hold margin to leave both.
set repair_setup_margin 88
set repair_hold_margin  16
set repair_scan_hold_margin 12
set hold_setup_guard    [expr {$frozen_setup_target + 3}]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
# The placement estimate is read first and then replaced net by net, so
# that repair estimates the nets that it changes from placement.
read_parasitics $build_dir/7_route.spef
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_parasitics $build_dir/7_route.spef

set report [open $build_dir/reports/route_repair.txt w]
proc slack_lines {report title} {
    puts $report $title
    puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "setup TNS at SS" [sta::total_negative_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]
    puts $report [format "  %-34s %10.1f ps" "hold TNS at FF" [sta::total_negative_slack -min -corner ff]]
}
slack_lines $report "Before repair (extracted)"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Changed nets are estimated from placement until they are routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal
repair_hold_by_class $repair_hold_margin $repair_scan_hold_margin -setup_margin $hold_setup_guard \
    -skip_pin_swap -skip_buffer_removal

# Cells that kept their master stay where they are, so only new and resized
# cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets again
# ----------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
            continue
        }
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "added $added, removed $removed, resized $resized, moved $moved cells; rerouting [dict size $rerouted] nets"

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_clock_routing_layer
global_route -end_incremental \
    -congestion_report_file $build_dir/reports/congestion_route_repair.rpt

detailed_route \
    -output_drc $build_dir/reports/route_repair_drc.rpt \
    -verbose    1

write_stage 7_repair.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_repair.spef
read_parasitics $build_dir/7_repair.spef

puts $report [format "  %-34s %10d" "cells added" $added]
puts $report [format "  %-34s %10d" "cells removed" $removed]
puts $report [format "  %-34s %10d" "cells resized" $resized]
puts $report [format "  %-34s %10d" "cells moved" $moved]
puts $report [format "  %-34s %10d" "nets routed again" [dict size $rerouted]]
puts $report [format "  %-34s %10d" "router violations" [drt::detailed_route_num_drvs]]
slack_lines $report "After repair (extracted)"
close $report

report_checks -path_delay max -corner ss -fields {cap slew fanout}
report_checks -path_delay min -corner ff -fields {cap slew fanout}
