# ============================================================================
# cts.tcl: clock trees, SRAM clock pins and post-tree repair
# ============================================================================
source flow/load.tcl

read_stage 5_place.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Left on the tree, the SRAMs get a macro tree of their own that is clocked
# well apart from their wrapper flops. They are taken off clk here and hung on
# the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $sram_clock_pin]
        if {[[$pin getNet] getName] ne "clk"} {
            error "[$inst getName]/$sram_clock_pin is not on clk"
        }
        $pin disconnect
        lappend sram_pins $pin
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Dummy loads are left out: the tree builder picks an SLVT inverter for them
# and then finds no LEF master (CTS-0118). The non-default rule is assigned
# after timing repair, which stops on a tree built with it (ODB-0445).
clock_tree_synthesis \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets \
    -apply_ndr                    none \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The port's driver would otherwise pull the whole root wire to the tree's
# first buffer near the core centre, 30 ps slower at SS. The clk root has
# more than one stage when the tree alone arrives too early.
foreach {clock stages} [list clk $clock_root_stages reg_clk 1] {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set y   [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits]) + 1.0}]
    for {set stage $stages} {$stage > 0} {incr stage -1} {
        insert_buffer -buffer_cell $clock_root_buffer -net $clock -location [list $x $y] \
            -buffer_name clkbuf_root_${clock}_$stage -net_name ${clock}_root_$stage
    }
}

# ----------------------------------------------------------------------------
# Tree procedures
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Latency-balancing buffers
# ----------------------------------------------------------------------------
# The builder pads every branch to its latest one with delay buffers in
# series. With the SRAM wrapper gates it put nine in front of the ungated
# registers and set the mean arrival 45 ps over the target (run 14). They are
# taken out here, and the branches are balanced to the target below. The
# builder names them after the module of their first load, so the match is on
# the last part of the name: run 14 kept eight, such as u_regs/delaybuf_*.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)delaybuf[^/]*$} [$inst getName]]} {
        continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "Removed $removed delay buffers of the builder"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Each branch, the ungated registers and the registers of each clock gate,
# is brought within the tolerance of the target, one step a round. A branch
# ahead gets a buffer at its root: in front of the register tree's root
# buffer, or after its gate. A gate behind takes its clock from the input of
# the buffer that drives it. The target is the mean arrival aim, scaled to
# the late arrivals at SS that the branch means use.
proc branch_sinks {net} {
    set sinks {}
    set nets  [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Late arrival at SS, the slower of the two corners
proc mean_late_arrival {sinks} {
    set total 0.0
    foreach name $sinks {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set ungated   [branch_sinks [[$block findBTerm clk] getNet]]
set registers $ungated
foreach gate $gates {
    lappend registers {*}[branch_sinks [[$gate findITerm GCLK] getNet]]
}

set register_root [$block findInst clkbuf_0_clk_regs]
if {$register_root eq "NULL"} {
    error "no root buffer clkbuf_0_clk_regs of the register tree"
}

estimate_parasitics -placement
set scale  [expr {[mean_late_arrival $registers] / [mean_clock_arrival clk ss]}]
set target [expr {($clock_arrival_target + $clock_estimate_offset) * $scale}]
puts [format "Branch target %.1f ps late arrival at SS" $target]

# Each round measures every branch first. Buffers go in by the resizer and
# gates move by the database afterwards, whose edits the next estimate
# takes up.
set units [$block getDefUnits]
set index 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set ahead  {}
    set behind {}

    set offset [expr {[mean_late_arrival $ungated] - $target}]
    puts [format "Round %d %-36s %5d sinks  %6.1f ps from the target" $round ungated [llength $ungated] $offset]
    set trunk_ahead [expr {$offset < -$clock_branch_tolerance}]
    foreach gate $gates {
        set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            continue
        }
        set offset [expr {[mean_late_arrival $sinks] - $target}]
        puts [format "Round %d %-36s %5d sinks  %6.1f ps from the target" $round [$gate getName] [llength $sinks] $offset]
        if {$offset < -$clock_branch_tolerance} {
            lappend ahead $gate
        } elseif {$offset > $clock_branch_tolerance} {
            lappend behind $gate
        }
    }

    if {$trunk_ahead} {
        lassign [$register_root getLocation] x y
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins [$register_root getName]/A] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name clkbuf_trunk_$index -net_name clknet_trunk_$index
        incr index
    }
    foreach gate $ahead {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $clock_branch_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name clkbuf_branch_$index -net_name clknet_branch_$index
        incr index
    }
    # A raise is kept only where it brings the branch nearer the target.
    set raised 0
    foreach gate $behind {
        set clock_pin [$gate findITerm CLK]
        set net       [$clock_pin getNet]
        set driver    [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        estimate_parasitics -placement
        set sinks  [branch_sinks [[$gate findITerm GCLK] getNet]]
        set before [expr {[mean_late_arrival $sinks] - $target}]
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        set after [expr {[mean_late_arrival $sinks] - $target}]
        if {abs($after) < abs($before)} {
            puts [format "Raised %-36s %6.1f ps from the target, now %6.1f ps" [$gate getName] $before $after]
            incr raised
        } else {
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
    if {!$trunk_ahead && ![llength $ahead] && !$raised} {
        break
    }
}

# A buffer left without a load goes, with its net, until none is left: the
# removal can leave its driver without a load in turn. Run 14 kept
# u_hist_sram1/u_request_gate/delaybuf_25_clk, which drove nothing.
proc remove_unloaded_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
                puts "Removed [$inst getName], which drives nothing"
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr removed
                set found 1
            }
        }
    }
    return $removed
}
remove_unloaded_buffers $block
detailed_placement

# ----------------------------------------------------------------------------
# SRAMs on the free-running tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, fed from the clock
# input of its wrapper's read gate: a free-running net that passes next to
# the macro. Gated branches are never used, because they stop while the SRAM
# must still run. The nearest ungated leaf feed, taken before the wrapper
# flops were gated, lay far off for the record SRAMs and clocked them 80 ps
# late (run 14). The gate's input is early by the gate and its branch, so
# buffers go in front of each SRAM, one a round, while it is early by more
# than the tolerance.
set halo  [expr {round($macro_halo * $units)}]
set index 0
set sram_nets {}
foreach pin $sram_pins {
    set wrapper [file dirname [[$pin getInst] getName]]
    set gate    [$block findInst $wrapper/u_read_gate/u_icg]
    if {$gate eq "NULL"} {
        error "no read gate $wrapper/u_read_gate/u_icg beside [[$pin getInst] getName]"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend sram_nets $net

    # Outside the halo, in front of the pin wall
    lassign [centre [$pin getBBox]] pin_x pin_y
    set sram [[$pin getInst] getBBox]
    if {abs($pin_x - [$sram xMin]) < abs($pin_x - [$sram xMax])} {
        set x [expr {[$sram xMin] - $halo - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$sram xMax] + $halo}]
    }
    $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement

for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set delayed 0
    foreach pin $sram_pins net $sram_nets {
        set name   "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $target}]
        puts [format "Round %d SRAM %-28s %6.1f ps from the target" $round $name $offset]
        if {$offset < -$clock_branch_tolerance} {
            set driver [driver_of $net]
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins $name] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clkbuf_sram_delay_$index -net_name clknet_sram_delay_$index
            incr index
            incr delayed
        }
    }
    if {!$delayed} {
        break
    }
}

# The wrapper's free-running flops, ce_q and read_q, sit beside the macro's
# pin wall, far from every leaf of the ungated tree. The record wrappers'
# were the latest sinks of run 14, 40 ps over the register mean, and moved
# to far leaves in run 15 they came 40 to 60 ps late with a clock slew of
# 140 ps against the limit of 60 ps. They hang on their SRAM's clock net,
# which is balanced to the target and ends next to them.
set wrapper_flops 0
set free_sinks [branch_sinks [[$block findBTerm clk] getNet]]
foreach pin $sram_pins {
    set wrapper [file dirname [[$pin getInst] getName]]
    foreach sink $free_sinks {
        if {[string first "$wrapper/" $sink] != 0} {
            continue
        }
        set inst  [$block findInst [file dirname $sink]]
        set iterm [$inst findITerm [file tail $sink]]
        set old   [$iterm getNet]
        $iterm disconnect
        $iterm connect [$pin getNet]
        puts [format "Wrapper flop %-36s from %s to %s" [$inst getName] [$old getName] [[$pin getNet] getName]]
        incr wrapper_flops
    }
}
if {$wrapper_flops != 2 * [llength $sram_pins]} {
    error "$wrapper_flops free-running wrapper flops found, against two for each of [llength $sram_pins] SRAMs"
}
remove_unloaded_buffers $block
detailed_placement

# ----------------------------------------------------------------------------
# Outlying sinks
# ----------------------------------------------------------------------------
# A few registers hang alone on a buffer of an upper level and are clocked
# 30 ps and more ahead of the rest (u_fit/o_q[7] and five ungated flops in
# run 12). Others hang on small leaves far from the rest and come late: the
# record wrappers' ce_q and read_q, two to four on a leaf, were the latest
# sinks of run 14, 40 ps over the register mean on extracted wires.
#
# Each register more than the sink tolerance from the target moves to the
# nearest leaf net of its own branch whose sinks are within the branch
# tolerance, which has room for it and whose buffer lies within the move
# distance. Run 15 moved sinks without that bound, up to the far side of the
# core, and the leaves that took them came 30 to 60 ps late on extracted
# wires. After all moves the estimate is read again: a leaf that took sinks
# and now has a sink beyond the sink tolerance gives all of them back, and a
# moved sink that lies farther from the target than before goes back.
proc domain_leaves {net} {
    set leaves [dict create]
    set nets   [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
                dict lappend leaves [$net getName] $iterm
            }
        }
    }
    return $leaves
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set clock_sink_tolerance 20
set clock_move_distance  [expr {round(2 * $clock_cluster_diameter * $units)}]

estimate_parasitics -placement
set reference $target
set domains   [list [[$block findBTerm clk] getNet]]
foreach gate $gates {
    lappend domains [[$gate findITerm GCLK] getNet]
}
set moves {}
foreach domain $domains {
    set leaves [domain_leaves $domain]
    set fitting  {}
    set outlying {}
    array unset room
    dict for {name iterms} $leaves {
        set arrivals [lmap iterm $iterms {pin_arrival $iterm}]
        set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {abs($mean - $reference) <= $clock_branch_tolerance && [llength $iterms] < $clock_cluster_size} {
            lappend fitting [$block findNet $name]
            set room($name) [expr {$clock_cluster_size - [llength $iterms]}]
        }
        foreach iterm $iterms arrival $arrivals {
            if {abs($arrival - $reference) > $clock_sink_tolerance} {
                lappend outlying [list $iterm $arrival]
            }
        }
    }
    foreach entry $outlying {
        lassign $entry iterm arrival
        lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
        set nearest ""
        foreach leaf $fitting {
            if {$room([$leaf getName]) < 1 || $leaf eq [$iterm getNet]} {
                continue
            }
            lassign [centre [[driver_of $leaf] getBBox]] x y
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$distance <= $clock_move_distance && ($nearest eq "" || $distance < $best)} {
                set nearest $leaf
                set best    $distance
            }
        }
        if {$nearest eq ""} {
            puts [format "Kept  %-44s %6.1f ps from the target, no fitting leaf near" \
                      [[$iterm getInst] getName] [expr {$arrival - $reference}]]
            continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $nearest
        incr room([$nearest getName]) -1
        lappend moves [list $iterm $old $nearest $arrival]
    }
}

# Checked on the estimate after all moves
estimate_parasitics -placement
set refused [dict create]
foreach move $moves {
    lassign $move iterm old new arrival
    if {[dict exists $refused [$new getName]]} {
        continue
    }
    foreach sink [$new getITerms] {
        if {[$sink isInputSignal] && abs([pin_arrival $sink] - $reference) > $clock_sink_tolerance} {
            dict set refused [$new getName] 1
            break
        }
    }
}
set moved 0
set returned 0
foreach move $moves {
    lassign $move iterm old new arrival
    set name [[$iterm getInst] getName]
    if {![dict exists $refused [$new getName]] && abs([pin_arrival $iterm] - $reference) < abs($arrival - $reference)} {
        puts [format "Moved %-44s from %s to %s, %6.1f ps from the target before" \
                  $name [$old getName] [$new getName] [expr {$arrival - $reference}]]
        incr moved
        continue
    }
    $iterm disconnect
    $iterm connect $old
    puts [format "Returned %-41s to %s" $name [$old getName]]
    incr returned
}
puts "Moved $moved outlying sinks, returned $returned"

# A leaf whose sinks come on average more than the sink tolerance late takes
# its clock one buffer level higher, from the input of the buffer that
# drives it, where that brings it nearer the target, as a late gate does in
# the branch balance.
proc leaf_offset {iterms reference} {
    set arrivals [lmap iterm $iterms {pin_arrival $iterm}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $reference}]
}
set raised_leaves 0
foreach domain $domains {
    estimate_parasitics -placement
    dict for {name iterms} [domain_leaves $domain] {
        if {[leaf_offset $iterms $reference] <= $clock_sink_tolerance} {
            continue
        }
        set leaf_buffer [driver_of [$block findNet $name]]
        if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
            continue
        }
        set input  [$leaf_buffer findITerm A]
        set upper  [$input getNet]
        set driver [driver_of $upper]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        estimate_parasitics -placement
        set before [leaf_offset $iterms $reference]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        set after [leaf_offset $iterms $reference]
        if {abs($after) < abs($before)} {
            puts [format "Raised leaf %-32s %6.1f ps from the target, now %6.1f ps" $name $before $after]
            incr raised_leaves
        } else {
            $input disconnect
            $input connect $upper
            puts [format "Kept leaf %-34s %6.1f ps from the target, %6.1f ps raised" $name $before $after]
        }
    }
}
puts "Raised $raised_leaves late leaves"
remove_unloaded_buffers $block

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------
# The size of the first root buffer at the clk port sets the mean arrival at
# SS. The placement estimate reads above the extracted arrival by the offset,
# so it aims that much over the target.
set root [get_cells clkbuf_root_clk_1*]
set best ""
foreach cell $clock_root_sizes {
    replace_cell $root $cell
    estimate_parasitics -placement
    set mean  [mean_clock_arrival clk ss]
    set error [expr {abs($mean - $clock_arrival_target - $clock_estimate_offset)}]
    puts [format "Root %-22s mean arrival %6.1f ps" $cell $mean]
    if {$best eq "" || $error < $best_error} {
        set best       $cell
        set best_error $error
    }
}
replace_cell $root $best
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, which the
# SDC measures as it is read, so the clock wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set report [open $build_dir/reports/cts.txt w]
puts $report "Before repair"
puts $report [format "  %-34s %10.1f ps" "clk mean arrival at SS" [mean_clock_arrival clk ss]]
puts $report [format "  %-34s %10.1f ps" "clk mean arrival at FF" [mean_clock_arrival clk ff]]
puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold buffers may not take a path below the setup margin. Without it, hold
# repair put a 121 ps delay cell on the worst setup path and took setup
# from +80 to +25 ps.
source flow/hold_repair.tcl
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_by_class $hold_margin $scan_hold_margin -setup_margin $setup_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------------
# Double spacing on the clock's layers at the default width. Wires of double
# width break the M5 and M6 rule that every shape be a rectangle wherever
# they meet a via or a default wire: the router ended its eleventh pass with
# 1,719 such markers on M5 and 57 on M6, and fewer than 10 of any other kind.
set tech    [ord::get_db_tech]
set widths  {}
set spacing {}
foreach name $clock_ndr_layers {
    set layer [$tech findLayer $name]
    lappend widths  $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    lappend spacing $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name $clock_ndr_name -width $widths -spacing $spacing
assign_ndr -ndr $clock_ndr_name -all_clocks

write_stage 6_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts $report ""
puts $report "After repair"
puts $report [format "  %-34s %10.1f ps" "clk mean arrival at SS" [mean_clock_arrival clk ss]]
puts $report [format "  %-34s %10.1f ps" "clk mean arrival at FF" [mean_clock_arrival clk ff]]
puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
puts $report [format "  %-34s %10.1f ps" "setup TNS at SS" [sta::total_negative_slack -max -corner ss]]
puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]
puts $report [format "  %-34s %10.1f ps" "hold TNS at FF" [sta::total_negative_slack -min -corner ff]]
close $report

report_clock_skew -setup
report_checks -path_delay max -corner ss -format full_clock_expanded
report_checks -path_delay min -corner ff -format full_clock_expanded
