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

# Cells as routed, to find the changed ones afterwards. The trim and the
# repairs below edit the database inside one incremental global route.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock trim
# ----------------------------------------------------------------------------
# The clock tree stage aims each SRAM clock pin at the register target on
# placement estimates. On extracted wires run 14 clocked the record and
# accumulator SRAMs 17 to 29 ps and the histogram SRAMs 8 to 13 ps ahead of
# the register mean at SS, and the earliest of them set the skew (67 ps
# against 60). Here each SRAM pin more than the branch tolerance ahead of the
# register mean, both read on the routed wires, gets a buffer in front of
# it, one a round. A buffer's delay is read as the change in the placement
# estimate, which the extracted arrival then takes up. The net that fed the
# pin is renamed, so that the routed parasitics, which no longer fit it, are
# not read for it again.
proc sink_late_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match */u_macro/* $name]} {
        lappend register_pins $name
    }
}
if {![llength $register_pins]} {
    error "no register clock pins of clk"
}
proc register_mean {pins} {
    set total 0.0
    foreach name $pins {
        set total [expr {$total + [sink_late_arrival $name]}]
    }
    return [expr {$total / [llength $pins]}]
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [$inst getName]/$sram_clock_pin
    }
}
set register_mean [register_mean $register_pins]
set sram_offset [dict create]
foreach name $sram_clock_pins {
    dict set sram_offset $name [expr {[sink_late_arrival $name] - $register_mean}]
}
puts $report "SRAM clock trim (extracted, late arrival at SS against the register mean)"
puts $report [format "  %-34s %10.1f ps" "register mean" $register_mean]

set units [$block getDefUnits]
set trim_index 0
set trim_buffers {}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
    set early {}
    dict for {name offset} $sram_offset {
        if {$offset < -$clock_branch_tolerance} {
            lappend early $name
        }
    }
    if {![llength $early]} {
        break
    }
    set estimate_before [dict create]
    foreach name $early {
        dict set estimate_before $name [sink_late_arrival $name]
        set pin    [$block findITerm $name]
        set net    [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver of the clock net at $name"
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins $name] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name clkbuf_sram_trim_$trim_index -net_name clknet_sram_trim_$trim_index
        $net rename clknet_sram_trim_in_$trim_index
        lappend trim_buffers clkbuf_sram_trim_$trim_index
        incr trim_index
    }
    estimate_parasitics -placement
    foreach name $early {
        set delay [expr {[sink_late_arrival $name] - [dict get $estimate_before $name]}]
        set offset [expr {[dict get $sram_offset $name] + $delay}]
        puts [format "Round %d SRAM %-28s buffer %5.1f ps, now %6.1f ps from the register mean" \
                  $round $name $delay $offset]
        dict set sram_offset $name $offset
    }
}
dict for {name offset} $sram_offset {
    puts $report [format "  %-34s %10.1f ps" $name $offset]
}
puts $report [format "  %-34s %10d" "trim buffers" [llength $trim_buffers]]
estimate_parasitics -placement
read_parasitics $build_dir/7_route.spef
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
