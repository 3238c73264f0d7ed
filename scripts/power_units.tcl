# ============================================================================
# power_units.tcl: power by group, unit and cell class
# ============================================================================
# Run from the project's root by openroad, one corner a session:
#   POWER_DB=build/scd/6_final.odb POWER_CORNER=TT POWER_SPEF=x.spef
#   POWER_ACTIVITY=activity.tcl POWER_FLOPS=flops.txt
#   openroad -no_init -exit scripts/power_units.tcl
# The functional mode only, with the sign-off workload's activity. POWER_FLOPS
# names the table of flops and clock gates that gating_coverage.tcl reads.
# The exit status is 1 where the standard cells are over POWER_CELL_LIMIT_MW,
# and 2 where the report cannot be made.
source flow/settings.tcl
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_run {message} {
    puts "power_units: $message"
    exit 2
}

set database [setting POWER_DB ""]
set corner   [setting POWER_CORNER TT]
set spef     [setting POWER_SPEF ""]
set activity [setting POWER_ACTIVITY ""]
set flops    [setting POWER_FLOPS ""]
set cell_limit [setting POWER_CELL_LIMIT_MW ""]
foreach {name path} [list database $database parasitics $spef activity $activity] {
    if {$path eq "" || ![file exists $path]} {
        fail_run "no $name file '$path'"
    }
}
if {$corner ni {SS TT FF}} {
    fail_run "corner '$corner' is none of SS, TT and FF"
}
if {$flops eq "" || ![file isdirectory [file dirname $flops]]} {
    fail_run "no folder for the flop table '$flops'"
}

# ----------------------------------------------------------------------------
# Design, one corner and the functional constraints
# ----------------------------------------------------------------------------
suppress_message STA 1212
read_db $database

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

set ::clock_tree_built 1
read_sdc constraints/scd_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
source $activity
set annotated [array size ::so::activity]
if {$annotated == 0} {
    fail_run "$activity holds no activity"
}

proc activity_key {pin} {
    return [string map {\\ {} / .} [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Followed from each clock port through buffers, inverters and clock gates,
# as clock_report.tcl does. Tree cells and flops keep their root clock.
set block [ord::get_db_block]
array set tree_root {}
array set sink_root {}
foreach clock {clk reg_clk} {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set tree_root([$inst getName]) $clock
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set tree_root([$inst getName]) $clock
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                set sink_root([$inst getName]) $clock
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Design totals
# ----------------------------------------------------------------------------
set totals [sta::design_power [sta::cmd_scene]]
if {[llength $totals] < 4} {
    fail_run "no power figures from OpenSTA"
}
lassign $totals total_internal total_switching total_leakage total
if {![string is double -strict $total] || $total <= 0} {
    fail_run "total power '$total' is not a positive number"
}

set group_report /tmp/power_units.[pid].txt
report_power -digits 5 > $group_report
set file [open $group_report]
set group_text [read $file]
close $file
file delete $group_report
puts $group_text
array set tool_group {}
foreach line [split $group_text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name internal switching leakage sum]} {
        set tool_group([string tolower $name]) [list $internal $switching $leakage $sum]
    }
}
foreach name {sequential combinational clock macro} {
    if {![info exists tool_group($name)]} {
        fail_run "report_power has no $name group"
    }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Groups follow OpenSTA: macros, then cells on the clock network, then cells
# with a sequential function, then the rest. Units are the first level of
# the instance name. Top-level cells are named by the pass that placed them.
proc unit_of {name} {
    if {[regexp {^(.*?[^\\])/} $name -> unit]} {
        return $unit
    }
    foreach {pattern unit} {
        {^(clkbuf|clkload|delaybuf)} "top clock tree"
        {^hold}                      "top hold buffers"
        {^(input|output)[0-9]}       "top port buffers"
        {^(place|wire|rebuffer|clone|load_slew|split|max_length)} "top repair buffers"
        {^(FILLER|TAP|PHY)}          "top fill and taps"
    } {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return "top other"
}

proc class_of {name master} {
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        return "flops"
    }
    if {[string match fakeram* $master]} {
        return "SRAMs"
    }
    if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
        return "clock tree buffers"
    }
    if {[regexp {^(.*?[^\\])/} $name]} {
        if {[info exists ::tree_root($name)]} {
            return "unit clock buffers"
        }
        if {[string match HB* $master]} {
            return "unit hold buffers"
        }
        return "unit logic"
    }
    foreach {pattern class} {
        {^hold}                "hold buffers"
        {^(input|output)[0-9]} "port buffers"
        {^(place|wire|rebuffer|clone|load_slew|split|max_length)} "repair buffers"
        {^(FILLER|TAP|PHY)}    "fill and taps"
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return "top logic"
}

proc add {table_name key values} {
    upvar #0 $table_name table
    if {![info exists table($key)]} {
        set table($key) {0 0 0 0}
    }
    set table($key) [lmap sum $table($key) value $values {expr {$sum + $value}}]
}

set scene [sta::cmd_scene]
array set power_of {}
array set master_of {}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name    [$db_inst getName]
    set master  [[$db_inst getMaster] getName]
    lassign [sta::instance_power $inst $scene] internal switching leakage sum
    if {[string match fakeram* $master]} {
        set group macro
    } elseif {[info exists tree_root($name)]} {
        set group clock
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        set group sequential
    } else {
        set group combinational
    }
    set values [list $internal $switching $leakage $sum]
    set unit  [unit_of $name]
    set class [class_of $name $master]
    add group_power $group $values
    add unit_power [list $unit $group] $values
    add unit_total $unit $values
    add class_power $class $values
    add class_count $class {1 0 0 0}
    add class_group [list $class $group] $values
    if {$class in {flops "clock gates"}} {
        set power_of($name)  $values
        set master_of($name) $master
        set inst_of($name)   $inst
    }
}

# ----------------------------------------------------------------------------
# Flop clock pins
# ----------------------------------------------------------------------------
# OpenSTA gives no power per pin, so each flop is measured again with its
# data pins and output held still, their duty kept for leakage. What is left
# of its internal power is the clock pin's. A second pass clocks every flop
# from its root clock, as it would be clocked without a gate.
set flop_pins 0
set clock_pins {}
foreach name [array names power_of] {
    if {[string match ICG* $master_of($name)]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst_of($name)] {
        set port [get_property $pin lib_pin_name]
        if {$port in {D SI SE QN Q}} {
            set key [activity_key $pin]
            if {![info exists ::so::activity($key)]} {
                fail_run "no activity for $key"
            }
            sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
            incr flop_pins
        } elseif {$port eq "CLK"} {
            lappend clock_pins [list $pin $name]
        }
    }
}
if {![llength $clock_pins]} {
    fail_run "no flop clock pins found"
}

proc flop_internal {names} {
    set result {}
    foreach name $names {
        lappend result $name [lindex [sta::instance_power $::inst_of($name) $::scene] 0]
    }
    return $result
}

set flop_names [lmap item $clock_pins {lindex $item 1}]
array set clock_pin_power [flop_internal $flop_names]

foreach item $clock_pins {
    lassign $item pin name
    if {![info exists sink_root($name)]} {
        fail_run "flop $name is reached by no clock port"
    }
    set key $sink_root($name)
    sta::set_power_pin_activity $pin [lindex $::so::activity($key) 0] 0.5
}
array set ungated_power [flop_internal $flop_names]

# ----------------------------------------------------------------------------
# Flop table
# ----------------------------------------------------------------------------
set file [open $flops w]
puts $file [format "%-60s %-24s %-8s %11s %11s %11s %11s %11s" \
    instance master root internal switching leakage clock_pin ungated_pin]
foreach name [lsort [array names power_of]] {
    lassign $power_of($name) internal switching leakage sum
    set root [expr {[info exists sink_root($name)] ? $sink_root($name) : [expr {[info exists tree_root($name)] ? $tree_root($name) : "none"}]}]
    set clock_pin [expr {[info exists clock_pin_power($name)] ? $clock_pin_power($name) : 0.0}]
    set ungated   [expr {[info exists ungated_power($name)] ? $ungated_power($name) : 0.0}]
    puts $file [format "%-60s %-24s %-8s %11.4e %11.4e %11.4e %11.4e %11.4e" \
        $name $master_of($name) $root $internal $switching $leakage $clock_pin $ungated]
}
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mw {value} {
    return [format %9.3f [expr {$value * 1e3}]]
}

puts ""
puts "Power by unit and cell class: mode func, corner $corner"
puts "  database $database"
puts "  parasitics $spef"
puts "  activity $activity, $annotated entries"
puts ""
puts [format "  %-28s %9s %9s %9s %9s   %s" total internal switching leakage sum mW]
puts [format "  %-28s %s %s %s %s" design [mw $total_internal] [mw $total_switching] [mw $total_leakage] [mw $total]]

puts ""
puts "Groups, summed over instances, against report_power"
puts [format "  %-16s %9s %9s %9s %9s %9s   %s" group internal switching leakage sum tool mW]
set failed 0
foreach group {sequential clock combinational macro} {
    if {![info exists group_power($group)]} {
        set group_power($group) {0 0 0 0}
    }
    lassign $group_power($group) internal switching leakage sum
    set tool [lindex $tool_group($group) 3]
    set verdict ok
    if {abs($sum - $tool) > 1e-4 * $total} {
        set verdict DIFFERS
        incr failed
    }
    puts [format "  %-16s %s %s %s %s %s   %s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $sum] [mw $tool] $verdict]
}

puts ""
puts "Units by group, total power"
puts [format "  %-22s %9s %9s %9s %9s %9s   %s" unit sequential clock combinat macro sum mW]
set unit_rows {}
foreach unit [array names unit_total] {
    lappend unit_rows [list $unit [lindex $unit_total($unit) 3]]
}
foreach row [lsort -real -decreasing -index 1 $unit_rows] {
    set unit [lindex $row 0]
    set line [format "  %-22s" $unit]
    foreach group {sequential clock combinational macro} {
        set value [expr {[info exists unit_power([list $unit $group])] ? [lindex $unit_power([list $unit $group]) 3] : 0}]
        append line " [mw $value]"
    }
    append line " [mw [lindex $row 1]]"
    puts $line
}

puts ""
puts "Cell classes"
puts [format "  %-20s %7s %9s %9s %9s %9s   %s" class cells internal switching leakage sum mW]
foreach class [lsort [array names class_power]] {
    lassign $class_power($class) internal switching leakage sum
    puts [format "  %-20s %7d %s %s %s %s" $class [lindex $class_count($class) 0] [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
}

puts ""
puts "Cell classes by group, total power"
puts [format "  %-20s %9s %9s %9s %9s   %s" class sequential clock combinat macro mW]
foreach class [lsort [array names class_power]] {
    set line [format "  %-20s" $class]
    foreach group {sequential clock combinational macro} {
        set value [expr {[info exists class_group([list $class $group])] ? [lindex $class_group([list $class $group]) 3] : 0}]
        append line " [mw $value]"
    }
    puts $line
}

set pin_workload 0.0
set pin_ungated  0.0
foreach name $flop_names {
    set pin_workload [expr {$pin_workload + $clock_pin_power($name)}]
    set pin_ungated  [expr {$pin_ungated + $ungated_power($name)}]
}
lassign $class_power(flops) flop_internal
puts ""
puts "Flop clock pins, [llength $flop_names] flops, $flop_pins data pins held still"
puts [format "  %-44s %s mW" "flop internal power, workload" [mw $flop_internal]]
puts [format "  %-44s %s mW" "clock pin part, workload clocks" [mw $pin_workload]]
puts [format "  %-44s %s mW" "clock pin part, every flop on its root clock" [mw $pin_ungated]]
puts [format "  %-44s %s mW" "data part (internal less clock pin)" [mw [expr {$flop_internal - $pin_workload}]]]
puts "  flop table $flops"

if {$failed} {
    fail_run "$failed groups differ from report_power"
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# Release 1.1 holds the standard cells (sequential, clock and combinational
# groups) to POWER_CELL_LIMIT_MW.
set cells 0.0
foreach group {sequential clock combinational} {
    set cells [expr {$cells + [lindex $group_power($group) 3]}]
}
puts ""
puts [format "  %-44s %s mW" "standard cells (sequential, clock, combinational)" [mw $cells]]
if {$cell_limit ne ""} {
    set verdict [expr {$cells * 1e3 <= $cell_limit ? "ok" : "over"}]
    puts [format "power_units: standard cells %.3f mW  limit %.3f mW  %s" [expr {$cells * 1e3}] $cell_limit $verdict]
    if {$verdict ne "ok"} {
        exit 1
    }
}
