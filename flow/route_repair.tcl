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
# The nets that it changes are estimated from placement: in run 15 the
# repair reached +88.1 ps so and +66.3 ps once they were routed and
# extracted, so the setup aim is the frozen target (79 ps) plus that loss
# of 22 ps and 9 ps to spare.
set repair_setup_margin 110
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
# it and of the wrapper flops on its net, one a round. A buffer's delay is
# read as the change in the placement estimate, which the extracted arrival
# then takes up. The net that fed the pin is renamed, so that the routed
# parasitics, which no longer fit it, are not read for it again.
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
        # The wrapper's free-running flops on the same net stay with it.
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins $loads \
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
# Changed nets are estimated from placement until they are routed again, and
# the placement estimate of a changed net can read well under its routed
# wire. In run 15 the repair took setup at SS from +61.3 to +88.1 ps on that
# estimate and left +66.3 ps once the changed nets were routed and
# extracted. A second repair, in the same session and in a new session on
# the repaired database alike, stopped in setup repair at RSZ-0074 on
# u_fit/_06623_, whose global route after the first repair's incremental
# routing reaches one of its three pins (run 15 probes). The stage therefore
# repairs once.
set round_hold_target  11
set hold_mend_cell        HB2xp67_ASAP7_75t_R
set hold_mend_setup_floor 150

proc changed_cells_reroute {block before} {
    set counts   [dict create added 0 resized 0 moved 0 removed 0]
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict incr counts added
        } else {
            lassign [dict get $before $name] master location
            if {$master ne [[$inst getMaster] getName]} {
                dict incr counts resized
            } elseif {$location ne [$inst getLocation]} {
                dict incr counts moved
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
    dict for {name entry} $before {
        if {[$block findInst $name] eq "NULL"} {
            dict incr counts removed
        }
    }
    dict set counts nets [dict size $rerouted]
    return $counts
}

repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal
repair_hold_by_class $repair_hold_margin $repair_scan_hold_margin -setup_margin $hold_setup_guard \
    -skip_pin_swap -skip_buffer_removal
mend_hold_leftovers $round_hold_target $hold_mend_setup_floor $hold_mend_cell hold_mend_r0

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

# The changed nets lose their wires and get new global routes.
set counts [changed_cells_reroute $block $before]
puts "Repair: added [dict get $counts added], removed [dict get $counts removed],\
      resized [dict get $counts resized], moved [dict get $counts moved] cells;\
      rerouting [dict get $counts nets] nets"
set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_clock_routing_layer
global_route -end_incremental \
    -congestion_report_file $build_dir/reports/congestion_route_repair.rpt

# ----------------------------------------------------------------------------
# Hand-over to the routing session
# ----------------------------------------------------------------------------
# flow/route_changed.tcl routes the changed nets on their new global routes
# in a session of its own, extracts the layout and writes 7_repair.odb. In
# run 16 a second detailed_route in the session whose first one had stopped
# at DRT-1231 began with 14,682 violations against the first one's 2,348, so
# each attempt starts from this database in a new session.
foreach {key label} {added "cells added" removed "cells removed" resized "cells resized"
                     moved "cells moved" nets "nets routed again"} {
    puts $report [format "  %-34s %10d" $label [dict get $counts $key]]
}
close $report
write_stage 7_repair_unrouted.odb
