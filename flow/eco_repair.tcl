# ============================================================================
# eco_repair.tcl: repair and incremental route under the kit update
# ============================================================================
source flow/eco_load.tcl
source flow/hold_repair.tcl

read_stage eco_1_swap.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The ECO meets the frozen design's sign-off. Setup keeps 20 ps for the
# rerouted nets, and hold the 10 ps margin plus this flow's 1.2 ps optimism
# at FF, read on the run 08 layout.
set eco_setup_margin 20
set eco_hold_margin  16
set eco_scan_hold_margin 12
set hold_setup_guard 10

# ----------------------------------------------------------------------------
# Parasitics with the updated rules
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rcx
write_spef $build_dir/eco_1_swap.spef

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# The placement estimate is read first and then replaced net by net, so
# that repair estimates the nets that it changes from placement.
read_parasitics $build_dir/eco_1_swap.spef
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_parasitics $build_dir/eco_1_swap.spef

set report [open $build_dir/reports/eco_repair.txt w]
proc slack_lines {report title} {
    puts $report $title
    puts $report [format "  %-34s %10.1f ps" "clk mean arrival at SS" [mean_clock_arrival clk ss]]
    puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "setup TNS at SS" [sta::total_negative_slack -max -corner ss]]
    puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]
    puts $report [format "  %-34s %10.1f ps" "hold TNS at FF" [sta::total_negative_slack -min -corner ff]]
}
slack_lines $report "After the swap (extracted, updated rules)"
report_checks -path_delay max -corner ss -fields {cap slew fanout} > $build_dir/reports/eco_swap_setup.txt
report_checks -path_delay min -corner ff -fields {cap slew fanout} > $build_dir/reports/eco_swap_hold.txt

# ----------------------------------------------------------------------------
# Repair under the updated cell list
# ----------------------------------------------------------------------------
# Pin swaps and buffer removal would change routed nets of cells that stay,
# so repair only sizes and adds buffers.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The ECO of run 10 repaired timing only, and its sign-off found 26 to 28 pins
# up to 9% over the 320 ps slew limit on the updated wire capacitance.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal
repair_hold_by_class $eco_hold_margin $eco_scan_hold_margin -setup_margin $hold_setup_guard \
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

write_stage eco_2_repair.odb

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Those of new, resized and moved cells, and those on the swapped cells' pins
# whose shapes changed.
set rerouted [dict create]
proc reroute {net} {
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::rerouted [$net getName]]} {
        return
    }
    dict set ::rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set added 0
set resized 0
set moved 0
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
        reroute [$iterm getNet]
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

set swapped_pins 0
set file [open $build_dir/reports/eco_swaps.txt]
foreach line [split [read $file] "\n"] {
    set pins [lrange $line 3 end]
    if {[llength $pins] == 0} {
        continue
    }
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            reroute [$iterm getNet]
            incr swapped_pins
        }
    }
}
close $file
puts "added $added, removed $removed, resized $resized, moved $moved cells, $swapped_pins swapped pins; rerouting [dict size $rerouted] nets"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_clock_routing_layer
global_route -end_incremental \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Routing only the touched nets among the kept wires did not converge: the
# router's first pass on the 12,073 touched nets of the first ECO run left
# 1.1 million markers at 80% of the die, against 19,088 for the whole first
# route. Every signal wire is therefore routed again on its guides, which
# keep the global route of every untouched net.
set routed_again 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed_again
    }
}

detailed_route \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -verbose    1

write_stage eco_3_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $eco_rcx
write_spef $build_dir/eco_3_route.spef
read_parasitics $build_dir/eco_3_route.spef

puts $report [format "  %-34s %10d" "cells added" $added]
puts $report [format "  %-34s %10d" "cells removed" $removed]
puts $report [format "  %-34s %10d" "cells resized (swaps too)" $resized]
puts $report [format "  %-34s %10d" "cells moved" $moved]
puts $report [format "  %-34s %10d" "swapped pins of changed shape" $swapped_pins]
puts $report [format "  %-34s %10d" "nets touched by the ECO" [dict size $rerouted]]
puts $report [format "  %-34s %10d" "nets routed again" $routed_again]
puts $report [format "  %-34s %10d" "router violations" [drt::detailed_route_num_drvs]]
slack_lines $report "After repair and route (extracted, updated rules)"
close $report

report_checks -path_delay max -corner ss -fields {cap slew fanout}
report_checks -path_delay min -corner ff -fields {cap slew fanout}
