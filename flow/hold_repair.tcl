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
