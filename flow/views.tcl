# ============================================================================
# views.tcl: hand-off views of the final layout
# ============================================================================
# VIEW_CORNER=SS, TT or FF writes that corner's SPEF and Liberty, one corner
# a session: with several corners loaded, the fast view took the slow
# clock-to-output. VIEW_CORNER=netlist writes the netlist, LEF and the
# functional SDC, and VIEW_CORNER=shift the shift mode's SDC.
source flow/load.tcl

# The ECO names its own database, folder and extraction rules.
set corner    $::env(VIEW_CORNER)
set view_db   [expr {[info exists ::env(VIEW_DB)]  ? $::env(VIEW_DB)  : "$build_dir/6_final.odb"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set view_rcx  [expr {[info exists ::env(VIEW_RCX)] ? $::env(VIEW_RCX) : "$platform_dir/rcx_patterns.rules"}]
file mkdir $views_dir

read_db $view_db

# write_sdc stamps the date into its header and lists the derates of library
# cells in no fixed order, either of which would make a rebuilt view differ
# from the committed one. The date line is dropped and each run of derate
# lines is sorted, which leaves the constraints unchanged.
proc write_view_sdc {path} {
    write_sdc $path
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel

    set output  {}
    set derates {}
    foreach line $lines {
        if {[regexp {^# [A-Z][a-z]{2} [A-Z][a-z]{2} [ 0-9][0-9] [0-9:]+ [0-9]+$} $line]} {
            continue
        }
        if {[string match "set_timing_derate *" $line]} {
            lappend derates $line
            continue
        }
        lappend output {*}[lsort $derates] $line
        set derates {}
    }
    lappend output {*}[lsort $derates]

    set channel [open $path w]
    puts $channel [join $output "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Netlist, abstract and constraints
# ----------------------------------------------------------------------------
if {$corner eq "netlist"} {
    read_timing_libraries
    foreach {sta_corner view} {ss SS ff FF} {
        read_spef -corner $sta_corner $views_dir/scd_$view.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/scd_func.sdc
    foreach {sta_corner view} {ss SS ff FF} {
        read_spef -corner $sta_corner $views_dir/scd_$view.spef
    }

    # Fill and taps carry no signal and have no model
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views_dir/scd.v
    write_abstract_lef -bloat_occupied_layers $views_dir/scd.lef
    write_view_sdc $views_dir/scd_func.sdc
    exit
}

if {$corner eq "shift"} {
    read_timing_libraries
    foreach {sta_corner view} {ss SS ff FF} {
        read_spef -corner $sta_corner $views_dir/scd_$view.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/scd_shift.sdc
    write_view_sdc $views_dir/scd_shift.sdc
    exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
if {$corner ni {SS TT FF}} {
    error "VIEW_CORNER '$corner' is none of SS, TT, FF, netlist and shift"
}
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_tags {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# The kit has one RC set, so the three SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rcx
write_spef $views_dir/scd_$corner.spef
read_spef $views_dir/scd_$corner.spef

# write_timing_model counts the driving cell of the clock port into every
# arc, 25 ps on hold, so the model is written without the SDC's drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/scd_func.sdc
read_spef $views_dir/scd_$corner.spef

write_timing_model -library_name scd_$corner -cell_name scd $views_dir/scd_$corner.lib
