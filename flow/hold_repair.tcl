# ============================================================================
# hold_repair.tcl: hold repair with a margin for shift paths
# ============================================================================
# The clock tree stage orders the chains by clock leaf, so launch and capture
# of most shift paths share one leaf buffer. The error of the clock wire
# estimate between distant leaves, which the full hold margin covers, then
# cancels on those paths. Their own margin keeps the 10 ps that the kit
# update needs at FF and 4 ps for the data wire's estimate.
set scan_hold_margin 14

# One name a call, because a list of names with escaped brackets reaches
# get_pins escaped twice and matches nothing.
proc scan_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend pins {*}[get_pins "[$inst getName]/SI"]
        }
    }
    if {![llength $pins]} {
        error "no scan flops in the design"
    }
    return $pins
}

# Every endpoint is first repaired to the smaller margin. The scan inputs are
# then held out of hold timing for the second call only, which takes every
# other endpoint to the full margin. The exception is removed at once and
# never reaches a constraint file.
proc repair_hold_by_class {hold_margin scan_margin args} {
    repair_timing -hold -hold_margin [expr {min($hold_margin, $scan_margin)}] {*}$args
    set scan_inputs [scan_input_pins]
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $hold_margin {*}$args
    sta::unset_path_exceptions -hold -to $scan_inputs

    set probe [lindex $scan_inputs 0]
    if {[get_property $probe slack_min_rise] > 1e6} {
        error "scan inputs still held out of hold timing"
    }
}

# ----------------------------------------------------------------------------
# Leftover hold endpoints
# ----------------------------------------------------------------------------
# repair_timing -hold can leave a few endpoints under the margin
# (RSZ-0064): in run 15, scan_in[14] to the first flop of its chain, whose
# input buffer drives a long wire, stayed at 6 ps at FF. Each endpoint still
# under the target at FF whose setup slack at SS leaves room gets one delay
# cell in front of its pin. The caller times the result again.
proc mend_hold_leftovers {target setup_floor cell prefix} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set pins  {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $target] {
        lappend pins [get_property $path endpoint]
    }
    set mended 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set name  [get_full_name $pin]
        set hold  [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
        set setup [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
        if {$setup < $setup_floor} {
            puts [format "Hold %-50s %6.1f ps left: setup slack %.1f ps leaves no room" $name $hold $setup]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
        puts [format "Hold %-50s %6.1f ps, mended by %s" $name $hold ${prefix}_$mended]
        incr mended
    }
    return $mended
}
