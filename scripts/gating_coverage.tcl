# ============================================================================
# gating_coverage.tcl: clock-gate coverage and enable duty of the flops
# ============================================================================
# Run from the project's root by openroad after power_units.tcl:
#   GATING_DB=build/scd/6_final.odb GATING_ACTIVITY=activity.tcl
#   GATING_FLOPS=flops.txt [GATING_CORNER=TT] [GATING_TOP=20]
#   openroad -no_init -exit scripts/gating_coverage.tcl
# GATING_FLOPS is the flop table that power_units.tcl wrote for the same
# database and activity. The exit status is 2 where the report cannot be made.
source flow/settings.tcl
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_run {message} {
    puts "gating_coverage: $message"
    exit 2
}

set database [setting GATING_DB ""]
set activity [setting GATING_ACTIVITY ""]
set flops    [setting GATING_FLOPS ""]
set corner   [setting GATING_CORNER TT]
set top      [setting GATING_TOP 20]
foreach {name path} [list database $database activity $activity "flop table" $flops] {
    if {$path eq "" || ![file exists $path]} {
        fail_run "no $name file '$path'"
    }
}
if {$corner ni {SS TT FF}} {
    fail_run "corner '$corner' is none of SS, TT and FF"
}

# ----------------------------------------------------------------------------
# Design and cell functions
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Only the table is wanted, so the file runs in a child interpreter whose
# netlist queries find nothing. Each entry is a pin's density per second and
# its duty, the fraction of time it is high.
set file [open $activity]
set activity_text [read $file]
close $file
set reader [interp create]
foreach command {get_pins get_ports get_full_name} {
    $reader eval [list proc $command args {return {}}]
}
if {[catch {$reader eval "namespace eval ::so {}\n$activity_text"} message]} {
    fail_run "$activity does not read: $message"
}
array set pin_activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {[array size pin_activity] == 0} {
    fail_run "$activity holds no activity"
}

proc inst_key {inst} {
    return [string map {\\ {} / .} [$inst getName]]
}

# Duty of the driver of a net, or an empty string where none is recorded
proc net_duty {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set key "[inst_key [$iterm getInst]].[[$iterm getMTerm] getName]"
            if {[info exists ::pin_activity($key)]} {
                return [lindex $::pin_activity($key) 1]
            }
            return ""
        }
    }
    foreach bterm [$net getBTerms] {
        set key [$bterm getName]
        if {[info exists ::pin_activity($key)]} {
            return [lindex $::pin_activity($key) 1]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flop table
# ----------------------------------------------------------------------------
set file [open $flops]
gets $file header
if {![string match "instance *clock_pin ungated_pin" [string trim $header]]} {
    fail_run "$flops is no flop table of power_units.tcl"
}
array set table {}
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
        fail_run "unparsed line in $flops: $line"
    }
    set table([lindex $fields 0]) [lrange $fields 1 end]
}
close $file

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Followed from each clock port through buffers, inverters and gates. Every
# sink keeps its root clock and the last gate on its way.
proc is_flop {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]
}

array set gate_of {}
array set root_of {}
set gates {}
set other_sinks 0
foreach clock {clk reg_clk} {
    set nets [list [list [[$block findBTerm $clock] getNet] ""]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net gate
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $gate]
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend gates [list [$inst getName] $clock]
                lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[is_flop $master]} {
                set gate_of([$inst getName]) $gate
                set root_of([$inst getName]) $clock
            } elseif {![[$inst getMaster] isBlock]} {
                incr other_sinks
            }
        }
    }
}

set all_flops {}
foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
        lappend all_flops $inst
    }
}
set unclocked 0
foreach inst $all_flops {
    set name [$inst getName]
    if {![info exists root_of($name)]} {
        incr unclocked
    }
    if {![info exists table($name)]} {
        fail_run "flop $name is missing from $flops"
    }
}
if {[llength $gates] == 0} {
    fail_run "no clock gate found on the clock network"
}

# ----------------------------------------------------------------------------
# Enable structure
# ----------------------------------------------------------------------------
# A flop holds an enable multiplexer where its own output comes back into its
# D cone within two cells. Buffers and inverters are passed through and not
# counted.
proc is_through {master} {
    return [regexp {^(BUF|INV|HB)} $master]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc through_driver {net} {
    for {set step 0} {$step < 6} {incr step} {
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            return [list $net ""]
        }
        set inst [$iterm getInst]
        if {![is_through [[$inst getMaster] getName]]} {
            return [list $net $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net ""]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc feedback_depth {flop} {
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
        set output [$flop findITerm Q]
    }
    set own [$output getNet]
    if {$own eq "NULL"} {
        return 0
    }
    set level {}
    lassign [through_driver [[$flop findITerm D] getNet]] net first
    if {$first eq "" || [is_flop [[$first getMaster] getName]]} {
        return 0
    }
    set level [list $first]
    for {set depth 1} {$depth <= 2} {incr depth} {
        set next {}
        foreach cell $level {
            foreach input [input_nets $cell] {
                lassign [through_driver $input] source driver
                if {$source eq $own} {
                    return $depth
                }
                if {$driver ne "" && ![is_flop [[$driver getMaster] getName]] && ![[$driver getMaster] isBlock]} {
                    lappend next $driver
                }
            }
        }
        set level $next
    }
    return 0
}

proc register_of {name} {
    set register [string map {\\ {}} $name]
    regsub {\$_.*$} $register {} register
    regsub {\[[0-9]+\]$} $register {} register
    return $register
}

proc unit_of {name} {
    if {[regexp {^(.*?[^\\])/} $name -> unit]} {
        return $unit
    }
    return top
}

proc named_enable {name} {
    return [regexp {\$_(S?DFFS?R?C?E|ALDFFE|DFFSRE)_} $name]
}

# ----------------------------------------------------------------------------
# Hold condition of an enable multiplexer
# ----------------------------------------------------------------------------
# The D cone is written as one expression of its leaf nets and of the flop's
# own output, from the cells' Liberty functions. The flop holds wherever D
# equals Q for both values of the output. The leaves are taken as independent
# to weigh the hold states with their duties.
array set function_of {}
proc cell_function {master port} {
    set key $master/$port
    if {![info exists ::function_of($key)]} {
        set lib_pin [get_lib_pins -quiet */$master/$port]
        if {$lib_pin eq ""} {
            set ::function_of($key) ""
        } else {
            set ::function_of($key) [[lindex $lib_pin 0] function]
        }
    }
    return $::function_of($key)
}

proc cone_expression {net own depth leaves_name} {
    upvar $leaves_name leaves
    if {$net eq $own} {
        return {$qn}
    }
    set iterm [driver_of $net]
    set inst [expr {$iterm eq "" ? "" : [$iterm getInst]}]
    if {$inst ne ""} {
        set master [[$inst getMaster] getName]
        set through [is_through $master]
        if {!$through && $depth >= 2} {
            set inst ""
        } elseif {[is_flop $master] || [[$inst getMaster] isBlock]} {
            set inst ""
        }
    }
    if {$inst eq ""} {
        set index [lsearch -exact $leaves $net]
        if {$index < 0} {
            set index [llength $leaves]
            lappend leaves $net
        }
        return "\$leaf($index)"
    }
    set function [cell_function $master [[$iterm getMTerm] getName]]
    if {$function eq "" || [string match {*[\^']*} $function]} {
        error "no usable function for $master"
    }
    set next [expr {$through ? $depth : $depth + 1}]
    set result ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+]} $function] {
        switch -- $token {
            * { append result " && " }
            + { append result " || " }
            ! - ( - ) { append result $token }
            default {
                set input [[$inst findITerm $token] getNet]
                append result "([cone_expression $input $own $next leaves])"
            }
        }
    }
    return $result
}

# Returns the probability of a hold and the nets that decide it
proc hold_condition {flop} {
    set output [$flop findITerm QN]
    set inverted 1
    if {$output eq "NULL"} {
        set output [$flop findITerm Q]
        set inverted 0
    }
    set own [$output getNet]
    set leaves {}
    if {[catch {cone_expression [[$flop findITerm D] getNet] $own 0 leaves} expression]} {
        return [list "" {} $expression]
    }
    set count [llength $leaves]
    if {$count > 12} {
        return [list "" {} "$count leaves"]
    }
    set duties {}
    foreach net $leaves {
        set duty [net_duty $net]
        if {$duty eq ""} {
            return [list "" {} "no activity on [$net getName]"]
        }
        lappend duties $duty
    }
    set hold_states {}
    for {set state 0} {$state < (1 << $count)} {incr state} {
        for {set bit 0} {$bit < $count} {incr bit} {
            set leaf($bit) [expr {($state >> $bit) & 1}]
        }
        set holds 1
        foreach qn {0 1} {
            set q [expr {$inverted ? !$qn : $qn}]
            if {[catch {expr $expression} value]} {
                return [list "" {} "function does not evaluate"]
            }
            if {$value != $q} {
                set holds 0
            }
        }
        if {$holds} {
            lappend hold_states $state
        }
    }
    if {![llength $hold_states]} {
        return [list "" {} "no hold state"]
    }

    # Leaves fixed over every hold state decide it
    set deciding {}
    for {set bit 0} {$bit < $count} {incr bit} {
        set values [lsort -unique [lmap state $hold_states {expr {($state >> $bit) & 1}}]]
        if {[llength $values] == 1} {
            lappend deciding [list [[lindex $leaves $bit] getName] $values [lindex $duties $bit]]
        }
    }
    set hold 0.0
    foreach state $hold_states {
        set weight 1.0
        for {set bit 0} {$bit < $count} {incr bit} {
            set duty [lindex $duties $bit]
            set weight [expr {$weight * (($state >> $bit) & 1 ? $duty : 1.0 - $duty)}]
        }
        set hold [expr {$hold + $weight}]
    }
    return [list $hold $deciding "$count leaves, [llength $hold_states] hold states"]
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
array set per_gate {}
array set per_unit {}
array set groups {}
set crosstab [dict create]
foreach inst $all_flops {
    set name [$inst getName]
    lassign $table($name) master root internal switching leakage clock_pin ungated_pin
    set gate [expr {[info exists gate_of($name)] ? $gate_of($name) : ""}]
    set unit [unit_of $name]
    set depth [feedback_depth $inst]
    set named [named_enable $name]
    if {![info exists per_unit($unit)]} {
        set per_unit($unit) {}
    }
    dict incr crosstab "[expr {$gate eq "" ? "ungated" : "gated"}] structure=[expr {$depth > 0}] name=$named"
    foreach {key value} [list flops 1 gated [expr {$gate ne ""}] enable [expr {$gate eq "" && $depth > 0}] named [expr {$gate eq "" && $named}] \
        pin [expr {$gate eq "" ? $clock_pin : 0}] enable_pin [expr {$gate eq "" && $depth > 0 ? $clock_pin : 0}]] {
        dict set per_unit($unit) $key [expr {[dict exists $per_unit($unit) $key] ? [dict get $per_unit($unit) $key] + $value : $value}]
    }
    if {$gate ne ""} {
        lappend per_gate($gate) [list $name $clock_pin $ungated_pin]
    } elseif {$depth > 0} {
        lappend groups([register_of $name]) [list $inst $clock_pin $ungated_pin $depth $named]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc uw {value} {
    return [format %9.1f [expr {$value * 1e6}]]
}

puts "Clock-gate coverage: database $database"
puts "  activity $activity, [array size pin_activity] entries"
puts "  flop table $flops"
puts "  flops [llength $all_flops], reached by no clock port $unclocked, other clock sinks $other_sinks"
puts ""

puts "Clock gates, their flops and enable duty (power in uW)"
puts [format "  %-36s %-8s %6s %8s %9s %9s %9s" gate root flops duty clock_pin ungated saved]
set gated_total 0
set icg_power 0.0
foreach item [lsort -index 0 $gates] {
    lassign $item gate clock
    set members [expr {[info exists per_gate($gate)] ? $per_gate($gate) : {}}]
    set key "[string map {\\ {} / .} $gate].ENA"
    if {![info exists pin_activity($key)]} {
        fail_run "no activity for $key"
    }
    set duty [lindex $pin_activity($key) 1]
    set pin 0.0
    set ungated 0.0
    foreach member $members {
        set pin [expr {$pin + [lindex $member 1]}]
        set ungated [expr {$ungated + [lindex $member 2]}]
    }
    incr gated_total [llength $members]
    if {[info exists table($gate)]} {
        lassign $table($gate) master root internal switching leakage
        set icg_power [expr {$icg_power + $internal + $switching + $leakage}]
    }
    puts [format "  %-36s %-8s %6d %8.5f %s %s %s" [string map {\\ {}} $gate] $clock [llength $members] $duty [uw $pin] [uw $ungated] [uw [expr {$ungated - $pin}]]]
}
set icg_mean [expr {$icg_power / [llength $gates]}]
puts [format "  %-36s %-8s %6d" "gated flops" "" $gated_total]
puts [format "  %-36s %-8s %6d" "ungated flops" "" [expr {[llength $all_flops] - $gated_total}]]
puts [format "  %-36s %s uW" "mean power of a clock gate" [uw $icg_mean]]

puts ""
puts "Units (power in uW)"
puts [format "  %-14s %6s %6s %7s %7s %6s %11s %11s" unit flops gated ungated enable named ungated_pin enable_pin]
set sums [dict create]
foreach unit [lsort [array names per_unit]] {
    set row $per_unit($unit)
    dict for {key value} $row {
        dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $value : $value}]
    }
    set count [dict get $row flops]
    set gated [dict get $row gated]
    puts [format "  %-14s %6d %6d %7d %7d %6d   %s   %s" $unit $count $gated [expr {$count - $gated}] \
        [dict get $row enable] [dict get $row named] [uw [dict get $row pin]] [uw [dict get $row enable_pin]]]
}

set count [dict get $sums flops]
set gated [dict get $sums gated]
puts [format "  %-14s %6d %6d %7d %7d %6d   %s   %s" all $count $gated [expr {$count - $gated}] \
    [dict get $sums enable] [dict get $sums named] [uw [dict get $sums pin]] [uw [dict get $sums enable_pin]]]

puts ""
puts "Enable structure against Yosys names"
foreach key [lsort [dict keys $crosstab]] {
    puts [format "  %-40s %6d" $key [dict get $crosstab $key]]
}

puts ""
puts "Ungated registers with an enable multiplexer, largest $top (power in uW)"
puts "  The enable duty is one less the hold probability. A gate would save the"
puts "  clock pin power times one less the duty, less one gate's own power."
puts [format "  %-34s %5s %5s %9s %8s %9s %9s  %s" register flops named clock_pin duty saved net_gain "deciding nets (hold value, duty)"]
set rows {}
foreach register [array names groups] {
    lappend rows [list $register [llength $groups($register)]]
}
set enable_total 0
foreach row $rows {
    incr enable_total [lindex $row 1]
}
set shown 0
foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
    if {[incr shown] > $top} {
        break
    }
    lassign $row register count
    set pin 0.0
    set named 0
    foreach member $groups($register) {
        set pin [expr {$pin + [lindex $member 1]}]
        incr named [lindex $member 4]
    }
    set hold ""
    set note ""
    set deciding {}
    set tried 0
    foreach member $groups($register) {
        lassign [hold_condition [lindex $member 0]] hold deciding note
        if {$hold ne "" || [incr tried] >= 4} {
            break
        }
    }
    if {$hold eq ""} {
        puts [format "  %-34s %5d %5d %s %8s %9s %9s  not found: %s" $register $count $named [uw $pin] - - - $note]
        continue
    }
    set duty [expr {1.0 - $hold}]
    set saved [expr {$pin * $hold}]
    set nets [join [lmap item $deciding {format "%s (%s, %.4f)" {*}$item}] " "]
    if {$nets eq ""} {
        set nets "no single net, $note"
    }
    puts [format "  %-34s %5d %5d %s %8.5f %s %s  %s" $register $count $named [uw $pin] $duty [uw $saved] [uw [expr {$saved - $icg_mean}]] $nets]
}
puts [format "  %-34s %5d" "registers [llength $rows], flops" $enable_total]
