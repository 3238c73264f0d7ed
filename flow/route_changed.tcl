# ============================================================================
# route_changed.tcl: detailed routing of the nets that the route repair changed
# ============================================================================
# Reads 7_repair_unrouted.odb, whose changed nets have global routes and no
# wires, routes them and writes 7_repair.odb with its extracted report.
#
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not change. The session then appends that pin's cell
# to 7_repair_retry.txt and exits with status 3, and the next session
# destroys the wires of every net on each listed cell before it routes, on
# the global routes that those nets keep. flow/flow.mk runs the sessions.
source flow/load.tcl

read_stage 7_repair_unrouted.odb
set block [ord::get_db_block]

set retry_file $build_dir/7_repair_retry.txt
set retry_cells {}
if {[file exists $retry_file]} {
    set channel [open $retry_file]
    foreach line [split [read $channel] "\n"] {
        if {$line ne ""} {
            lappend retry_cells $line
        }
    }
    close $channel
}

foreach name $retry_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_changed.tcl: listed cell $name is not in the block"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "Routing the nets of $name again: $destroyed wires destroyed"
}

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_clock_routing_layer
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $build_dir/reports/route_repair_drc.rpt \
        -verbose    1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error $message
    }
    # The router prints the cell's name with the escapes that the database
    # keeps, so the name is looked up as printed.
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    if {[$block findInst $inst_name] eq "NULL"} {
        error "route_changed.tcl: DRT-1231 on $pin, whose cell $inst_name is not in the block"
    }
    if {$inst_name in $retry_cells} {
        error "route_changed.tcl: DRT-1231 on $pin again after its cell's nets were routed again"
    }
    set channel [open $retry_file a]
    puts $channel $inst_name
    close $channel
    puts "Router stopped at $pin without an access point: its cell is listed for the next attempt"
    exit 3
}

# The database is written ahead of extraction, as in flow/route.tcl:
# extract_parasitics rewrites the wires in its own order (4.10 million wire
# records of run 16's repaired database became 1.90 million). On run 16's
# repaired database, written after extraction, the route fix's router
# printed 177 errors on zero-length segments and 11,145 nets with pins not
# reached, and stopped on a broken net.
write_stage 7_repair.odb

# ----------------------------------------------------------------------------
# Extraction and report
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_repair.spef

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
read_parasitics $build_dir/7_repair.spef
set ::clock_tree_built 1
read_constraints
read_parasitics $build_dir/7_repair.spef

set report [open $build_dir/reports/route_repair.txt a]
puts $report [format "  %-34s %10d" "cells listed again (DRT-1231)" [llength $retry_cells]]
puts $report [format "  %-34s %10d" "router violations" [drt::detailed_route_num_drvs]]
puts $report "After repair (extracted)"
puts $report [format "  %-34s %10.1f ps" "setup WNS at SS" [sta::worst_slack -max -corner ss]]
puts $report [format "  %-34s %10.1f ps" "setup TNS at SS" [sta::total_negative_slack -max -corner ss]]
puts $report [format "  %-34s %10.1f ps" "hold WNS at FF" [sta::worst_slack -min -corner ff]]
puts $report [format "  %-34s %10.1f ps" "hold TNS at FF" [sta::total_negative_slack -min -corner ff]]
close $report

report_checks -path_delay max -corner ss -fields {cap slew fanout}
report_checks -path_delay min -corner ff -fields {cap slew fanout}
