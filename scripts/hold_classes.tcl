# ============================================================================
# hold_classes.tcl: hold buffers by the path they repair
# ============================================================================
# Run from the project's root by openroad:
#   HOLD_DB=build/scd/6_final.odb HOLD_SPEF=build/scd/views/scd_FF.spef
#   HOLD_CORNER=FF HOLD_OUT=hold_classes.txt
#   openroad -no_init -exit scripts/hold_classes.tcl
# The functional mode is timed as the flow times it, with scan_en and
# scan_mode left free, so that the shift paths keep their hold checks.
# HOLD_DETAIL names an optional table of every repaired endpoint. The exit
# status is 1 where a count is over HOLD_LIMIT or HOLD_SCAN_LIMIT, and 2 where
# the report cannot be made.
source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_run {message} {
    puts "hold_classes: $message"
    exit 2
}

set database [setting HOLD_DB ""]
set spef     [setting HOLD_SPEF ""]
set corner   [setting HOLD_CORNER FF]
set out_file [setting HOLD_OUT ""]
set detail   [setting HOLD_DETAIL ""]
set hold_limit [setting HOLD_LIMIT ""]
set scan_limit [setting HOLD_SCAN_LIMIT ""]
foreach {name path} [list database $database parasitics $spef] {
    if {$path eq "" || ![file exists $path]} {
        fail_run "no $name file '$path'"
    }
}
if {$corner ni {SS TT FF}} {
    fail_run "corner '$corner' is none of SS, TT and FF"
}
if {$out_file eq ""} {
    fail_run "HOLD_OUT names no report file"
}
set_thread_count [setting THREADS 4]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_run "no block in '$database'"
}

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
if {![llength $hold_buffers]} {
    fail_run "no hold buffer (hold<number>) in '$database'"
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

# The SDC measures the mean clock arrival as it is read, so the parasitics
# are read before it and again after it.
read_spef $spef
set ::clock_tree_built 1
set ::flow_scan_free   1
read_sdc constraints/scd_func.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_repeater {inst} {
    if {[is_hold $inst]} {
        return 1
    }
    return [regexp {^(BUF|HB[0-9]|INV|CKINVDC)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc unit_of {name} {
    if {[string first / $name] < 0} {
        return top
    }
    return [lindex [split $name /] 0]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return NULL
}

# Driver of a net as {kind object}: kind is iterm, port or none
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return [list none $net]
}

# Followed backward through repeaters to the driver that is no repeater
proc root_driver {net} {
    set seen {}
    while {1} {
        lassign [net_driver $net] kind object
        if {$kind ne "iterm"} {
            return [list $kind $object $net]
        }
        set inst [$object getInst]
        if {![is_repeater $inst] || [dict exists $seen [$net getId]]} {
            return [list $kind $object $net]
        }
        dict set seen [$net getId] 1
        set upstream [input_net $inst]
        if {$upstream eq "NULL"} {
            return [list $kind $object $net]
        }
        set net $upstream
    }
}

# Sinks past the repeaters of a net, each as {kind object holds}, where holds
# lists the hold buffers on the way from the net
proc net_sinks {net} {
    set sinks {}
    set stack [list [list $net {}]]
    set seen  [dict create [$net getId] 1]
    while {[llength $stack]} {
        lassign [lindex $stack end] net holds
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set next [output_net $inst]
                if {$next eq "NULL" || [dict exists $seen [$next getId]]} {
                    continue
                }
                dict set seen [$next getId] 1
                set next_holds $holds
                if {[is_hold $inst]} {
                    lappend next_holds $inst
                }
                lappend stack [list $next $next_holds]
            } else {
                lappend sinks [list iterm $iterm $holds]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port $bterm $holds]
            }
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Repaired nets
# ----------------------------------------------------------------------------
set roots [dict create]
foreach inst $hold_buffers {
    set net [input_net $inst]
    if {$net eq "NULL"} {
        fail_run "hold buffer [$inst getName] has no input net"
    }
    lassign [root_driver $net] kind object root_net
    dict set roots [$root_net getId] [list $kind $object $root_net]
}

# ----------------------------------------------------------------------------
# Clock arrival and hold slack
# ----------------------------------------------------------------------------
# Arrival of the rising edge, midway between its early and late values
set arrivals [dict create]
proc clock_arrival {name} {
    if {[dict exists $::arrivals $name]} {
        return [dict get $::arrivals $name]
    }
    set pin   [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
        fail_run "no clock arrives at $name"
    }
    set value [expr {($late + $early) / 2.0}]
    dict set ::arrivals $name $value
    return $value
}

proc pin_hold_slack {name} {
    set slack [get_property [get_pins $name] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

# Early delay of one hold buffer, the lesser of its rise and fall
proc hold_delay {inst} {
    set name [$inst getName]
    set delay ""
    foreach edge {rise fall} {
        set in  [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e20 && abs($out) < 1e20} {
            set value [expr {$out - $in}]
            if {$delay eq "" || $value < $delay} {
                set delay $value
            }
        }
    }
    return $delay
}

# Register ends of the worst hold path through a pin that is no endpoint
proc path_through {name} {
    set ends [find_timing_paths -path_delay min -through [get_pins $name] -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    set view     [hold_capture $path_end]
    set start    [get_full_name [get_property $path_end startpoint]]
    set end      [get_full_name [get_property $path_end endpoint]]
    set slack    [get_property $path_end slack]
    return [list $start $end $slack $view]
}

# Capture time as the hold check sees it: the capture clock late, less the
# common path pessimism. The launch clock early is taken off later.
set hold_uncertainty 0.0
set written /tmp/hold_classes.[pid].sdc
write_sdc $written
set file [open $written]
foreach line [split [read $file] "\n"] {
    if {[regexp {set_clock_uncertainty\s.*-hold\s+([0-9.]+)} $line -> value]} {
        set hold_uncertainty $value
    }
}
close $file
file delete $written

proc hold_capture {path_end} {
    set required [expr {([$path_end data_required_time] - [$path_end margin]) * 1e12}]
    return [expr {$required - $::hold_uncertainty}]
}

proc worst_hold_end {name} {
    return [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1] 0]
}

proc inst_of_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return NULL
    }
    return [[sta::sta_to_db_pin $pin] getInst]
}

# ----------------------------------------------------------------------------
# Repaired endpoints
# ----------------------------------------------------------------------------
# One record a sink pin reached through at least one hold buffer: class,
# sink, launch and capture clock pins, hold slack, delay and names of its
# hold buffers, capture time of the hold check
set records   {}
set buffer_of [dict create]
set hold_sum  [dict create]
foreach inst $hold_buffers {
    dict set hold_sum [$inst getName] [hold_delay $inst]
}

foreach {id root} $roots {
    lassign $root kind object root_net
    set driver_inst NULL
    set driver_pin  ""
    if {$kind eq "iterm"} {
        set driver_inst [$object getInst]
        set driver_pin  [[$object getMTerm] getName]
    }
    foreach sink [net_sinks $root_net] {
        lassign $sink sink_kind sink_object holds
        if {![llength $holds]} {
            continue
        }
        set launch  ""
        set capture ""
        set slack   ""
        set view    ""
        set class   other
        if {$sink_kind eq "port"} {
            set sink_name [$sink_object getName]
            set slack     [get_property [get_ports $sink_name] slack_min]
            if {[string match scan_out* $sink_name] && $driver_inst ne "NULL" && [is_scan_flop $driver_inst] && $driver_pin eq "QN"} {
                set class scan_shift
            } else {
                set class output_port
            }
            if {$driver_inst ne "NULL" && ([is_register $driver_inst] || [is_macro $driver_inst])} {
                set launch [iterm_name [clock_pin_of $driver_inst]]
            }
        } else {
            set sink_inst [$sink_object getInst]
            set sink_pin  [[$sink_object getMTerm] getName]
            set sink_name [iterm_name $sink_object]
            set end_inst   NULL
            set start_inst $driver_inst
            set from_port  [expr {$kind eq "port"}]
            if {[is_macro $sink_inst] || [is_register $sink_inst]} {
                set end_inst $sink_inst
                set slack    [pin_hold_slack $sink_name]
            }
            if {$from_port} {
                set start_inst NULL
            }
            set logic_start [expr {!$from_port && ($driver_inst eq "NULL" || !([is_register $driver_inst] || [is_macro $driver_inst]))}]
            if {$end_inst eq "NULL" || $logic_start} {
                # Logic on either side, so the timer names the registers
                set through [path_through $sink_name]
                if {[llength $through]} {
                    lassign $through start_name end_name path_slack path_view
                    if {$end_inst eq "NULL"} {
                        set end_inst [inst_of_pin $end_name]
                        set slack    $path_slack
                        set view     $path_view
                        if {$end_inst eq "NULL"} {
                            set class output_port
                        }
                    }
                    if {$logic_start} {
                        set start_inst [inst_of_pin $start_name]
                        if {$start_inst eq "NULL"} {
                            set from_port 1
                        }
                    }
                }
            }
            if {$end_inst ne "NULL" && [is_macro $end_inst]} {
                set class sram
            } elseif {$sink_pin eq "SI" && [is_scan_flop $sink_inst]} {
                if {$driver_inst ne "NULL" && [is_scan_flop $driver_inst] && $driver_pin eq "QN"} {
                    set class scan_shift
                } elseif {$kind eq "port"} {
                    set class input_port
                }
            } elseif {$from_port} {
                set class input_port
            } elseif {$class ne "output_port" && $start_inst ne "NULL" && $end_inst ne "NULL"} {
                if {[unit_of [$start_inst getName]] eq [unit_of [$end_inst getName]]} {
                    set class unit
                } else {
                    set class between_units
                }
            }
            if {$start_inst ne "NULL" && ([is_register $start_inst] || [is_macro $start_inst])} {
                set launch [iterm_name [clock_pin_of $start_inst]]
            }
            if {$end_inst ne "NULL" && $class ni {input_port output_port}} {
                set capture [iterm_name [clock_pin_of $end_inst]]
                if {$view eq "" && $end_inst eq $sink_inst} {
                    set path_end [worst_hold_end $sink_name]
                    if {$path_end ne ""} {
                        set view [hold_capture $path_end]
                    }
                }
            }
        }
        set delay 0.0
        set names {}
        foreach hold $holds {
            set value [dict get $hold_sum [$hold getName]]
            if {$value ne ""} {
                set delay [expr {$delay + $value}]
            }
            lappend names [$hold getName]
        }
        set bare [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack - $delay : 1e30}]
        foreach name $names {
            dict lappend buffer_of $name [list $class $bare]
        }
        lappend records [list $class $sink_name $launch $capture $slack $delay $names $view]
    }
}
if {![llength $records]} {
    fail_run "no sink found past the hold buffers"
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
proc stats {values} {
    if {![llength $values]} {
        return [list 0 "" "" "" ""]
    }
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set mean   [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
    set median [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
    set p90    [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
    return [list $count $mean $median $p90 [lindex $sorted end]]
}

proc number {value {digits 1}} {
    if {$value eq ""} {
        return "-"
    }
    return [format "%.${digits}f" $value]
}

proc skew_of {record} {
    lassign $record class sink launch capture
    if {$launch eq "" || $capture eq ""} {
        return ""
    }
    return [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
}

set skews [dict create]
foreach record $records {
    dict set skews [lindex $record 1] [skew_of $record]
}

# Hold-view skew in place of the capture time
set views {}
foreach record $records {
    set launch [lindex $record 2]
    set view   [lindex $record 7]
    if {$launch ne "" && $view ne ""} {
        set early [get_property [get_pins $launch] arrival_min_rise]
        set view  [expr {[string is double -strict $early] && abs($early) < 1e20 ? $view - $early : ""}]
    } else {
        set view ""
    }
    lappend views [lreplace $record 7 7 $view]
}
set records $views

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set class_names {
    scan_shift    "scan shift path"
    unit          "flop to flop in one unit"
    between_units "flop to flop between units"
    sram          "into the SRAM wrappers"
    input_port    "from input ports"
    output_port   "to output ports"
    other         "other"
}

set buffer_class [dict create]
set mixed        [dict create]
set mixtures     [dict create]
# A tie goes to the class whose endpoint would have the least hold slack
# without the buffers, which is the path the buffer was needed for.
foreach {name sinks} $buffer_of {
    set counts [dict create]
    set worst  [dict create]
    foreach sink $sinks {
        lassign $sink class bare
        dict incr counts $class
        if {![dict exists $worst $class] || $bare < [dict get $worst $class]} {
            dict set worst $class $bare
        }
    }
    set best ""
    set best_count 0
    foreach {class count} $counts {
        if {$count > $best_count || ($count == $best_count && [dict get $worst $class] < [dict get $worst $best])} {
            set best $class
            set best_count $count
        }
    }
    dict set buffer_class $name $best
    if {[dict size $counts] > 1} {
        dict incr mixed $best
        dict incr mixtures [join [lsort [dict keys $counts]] +]
    }
}
set unreached [expr {[llength $hold_buffers] - [dict size $buffer_class]}]

set report [open $out_file w]
proc say {line} {
    puts $::report $line
    puts $line
}

say "Hold buffers by class, func mode with scan_en and scan_mode free, corner $corner"
say "  database   $database"
say "  parasitics $spef"
say ""
say [format "  %-34s %8d" "hold buffers" [llength $hold_buffers]]
say [format "  %-34s %8d" "nets repaired (root drivers)" [dict size $roots]]
say [format "  %-34s %8d" "repaired endpoints" [llength $records]]
say [format "  %-34s %8.2f" "hold buffers per endpoint" [expr {double([llength $hold_buffers]) / [llength $records]}]]
say [format "  %-34s %8d" "buffers reaching no sink" $unreached]
set depth [dict create]
foreach record $records {
    dict incr depth [llength [lindex $record 6]]
}
set depth_line "  endpoints by hold buffers in series:"
foreach count [lsort -integer [dict keys $depth]] {
    append depth_line " $count:[dict get $depth $count]"
}
say $depth_line
say ""

say "Classes and the skew (ps) of their endpoints, capture minus launch clock arrival"
say [format "  %-28s %7s %6s %9s %7s %7s %7s %7s" class buffers mixed endpoints mean median p90 max]
set class_of_buffer [dict create]
foreach {name class} $buffer_class {
    dict incr class_of_buffer $class
}
foreach {class label} $class_names {
    set rows [lsearch -all -inline -index 0 $records $class]
    set values {}
    foreach record $rows {
        set skew [dict get $skews [lindex $record 1]]
        if {$skew ne ""} {
            lappend values $skew
        }
    }
    lassign [stats $values] count mean median p90 max
    say [format "  %-28s %7d %6d %9d %7s %7s %7s %7s" $label \
        [expr {[dict exists $class_of_buffer $class] ? [dict get $class_of_buffer $class] : 0}] \
        [expr {[dict exists $mixed $class] ? [dict get $mixed $class] : 0}] \
        [llength $rows] [number $mean] [number $median] [number $p90] [number $max]]
}
foreach {mixture count} $mixtures {
    say [format "  %-40s %6d buffers" "mixed $mixture" $count]
}
say ""

# Without its buffers an endpoint is taken to lose exactly their delay. The
# wires and the driver's load are left as they are, so this is an estimate.
say "Hold slack (ps) of the repaired endpoints, now and less the delay of their hold buffers"
say [format "  %-28s %9s %7s %7s %7s %7s %7s %7s %7s" class endpoints now "w/o" median min "< 0" "< 10" "< 20"]
foreach {class label} $class_names {
    set slacks {}
    set bare   {}
    foreach record [lsearch -all -inline -index 0 $records $class] {
        set slack [lindex $record 4]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend slacks $slack
            lappend bare [expr {$slack - [lindex $record 5]}]
        }
    }
    if {![llength $bare]} {
        continue
    }
    lassign [stats $slacks] - now
    lassign [stats $bare] count mean median
    set under {}
    foreach limit {0 10 20} {
        lappend under [llength [lmap value $bare {expr {$value < $limit ? 1 : [continue]}}]]
    }
    say [format "  %-28s %9d %7s %7s %7s %7s %7d %7d %7d" $label $count [number $now] [number $mean] [number $median] \
        [number [tcl::mathfunc::min {*}$bare]] {*}$under]
}
say "Hold-view skew (ps): capture late less common path pessimism, minus launch early (uncertainty $hold_uncertainty ps left out)"
say [format "  %-28s %9s %7s %7s %7s %7s" class endpoints mean median p90 max]
foreach {class label} $class_names {
    set values {}
    foreach record [lsearch -all -inline -index 0 $records $class] {
        set view [lindex $record 7]
        if {$view ne ""} {
            lappend values $view
        }
    }
    if {![llength $values]} {
        continue
    }
    lassign [stats $values] count mean median p90 max
    say [format "  %-28s %9d %7s %7s %7s %7s" $label $count [number $mean] [number $median] [number $p90] [number $max]]
}
say ""
set examples [lrange [lsearch -all -inline -index 0 $records other] 0 9]
if {[llength $examples]} {
    say "Other endpoints, first [llength $examples]"
    foreach record $examples {
        say "  [lindex $record 1]   launch [lindex $record 2]"
    }
    say ""
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each SI pin is followed backward through repeaters to the flop or scan_in
# port that drives it, and the chains are walked from the scan_in ports.
set next_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
        continue
    }
    incr flop_count
    lassign [root_driver [$si getNet]] kind object
    if {$kind eq "port"} {
        dict set next_of port:[$object getName] $inst
    } elseif {$kind eq "iterm"} {
        dict set next_of [[$object getInst] getName] $inst
    }
}

set chain_of  [dict create]
set chain_len [dict create]
set chains    {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    fail_run "no scan_in port"
}
foreach index $chains {
    set key "port:scan_in\[$index\]"
    set length 0
    while {[dict exists $next_of $key]} {
        set inst [dict get $next_of $key]
        set key  [$inst getName]
        if {[dict exists $chain_of $key]} {
            break
        }
        dict set chain_of $key $index
        incr length
    }
    dict set chain_len $index $length
}

# Every hop between two flops of a chain, repaired or not
set hops [dict create]
foreach {driver inst} $next_of {
    if {[string match port:* $driver] || ![dict exists $chain_of $driver]} {
        continue
    }
    set launch  [clock_pin_of [$block findInst $driver]]
    set capture [clock_pin_of $inst]
    set same    [expr {[$launch getNet] eq [$capture getNet]}]
    dict set hops "[$inst getName]/SI" [list [dict get $chain_of $driver] $same \
        [expr {[clock_arrival [iterm_name $capture]] - [clock_arrival [iterm_name $launch]]}]]
}

set chain_rows [dict create]
foreach index $chains {
    dict set chain_rows $index [dict create buffers {} repaired 0 same 0 different 0 same_skews {} different_skews {} port_buffers {}]
}
set leaf_view [dict create same {} different {}]
set leaf_bare [dict create same {} different {}]
foreach record $records {
    lassign $record class sink - - slack delay names view
    if {[dict exists $hops $sink]} {
        lassign [dict get $hops $sink] index same skew
        set side [expr {$same ? "same" : "different"}]
        if {$class eq "scan_shift"} {
            if {$view ne ""} {
                dict lappend leaf_view $side $view
            }
            if {[string is double -strict $slack]} {
                dict lappend leaf_bare $side [expr {$slack - $delay}]
            }
        }
        dict with chain_rows $index {
            lappend buffers {*}$names
            if {$class eq "scan_shift"} {
                incr repaired
                incr $side
                lappend ${side}_skews $skew
            }
        }
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $sink -> index] && [dict exists $chain_rows $index]} {
        dict with chain_rows $index {
            lappend port_buffers {*}$names
        }
    } elseif {[string match */SI $sink] && [dict exists $chain_of [file dirname $sink]]} {
        set index [dict get $chain_of [file dirname $sink]]
        dict with chain_rows $index {
            lappend port_buffers {*}$names
        }
    }
}

say "Scan chains: $flop_count scan flops with SI connected, [llength $chains] chains from the scan_in ports"
say "Skew (ps) of the repaired hops, launch and capture flop on the same clock leaf net or on different ones"
say [format "  %5s %6s %6s %8s %8s %6s %6s %9s %9s %9s %9s" chain flops hops repaired buffers same diff "same med" "same max" "diff med" "diff max"]
set all_same {}
set all_different {}
set totals [dict create flops 0 repaired 0 buffers 0 same 0 different 0 port_buffers 0]
foreach index $chains {
    set row [dict get $chain_rows $index]
    set length [dict get $chain_len $index]
    lassign [stats [dict get $row same_skews]] - - same_median - same_max
    lassign [stats [dict get $row different_skews]] - - different_median - different_max
    lappend all_same {*}[dict get $row same_skews]
    lappend all_different {*}[dict get $row different_skews]
    say [format "  %5d %6d %6d %8d %8d %6d %6d %9s %9s %9s %9s" $index $length [expr {max(0, $length - 1)}] \
        [dict get $row repaired] [llength [lsort -unique [dict get $row buffers]]] [dict get $row same] [dict get $row different] \
        [number $same_median] [number $same_max] [number $different_median] [number $different_max]]
    dict incr totals flops $length
    foreach key {repaired same different} {
        dict incr totals $key [dict get $row $key]
    }
    foreach key {buffers port_buffers} {
        dict incr totals $key [llength [lsort -unique [dict get $row $key]]]
    }
}
say [format "  %5s %6d %6s %8d %8d %6d %6d" all [dict get $totals flops] "" [dict get $totals repaired] \
    [dict get $totals buffers] [dict get $totals same] [dict get $totals different]]
say "  hold buffers on the scan_in and scan_out hops: [dict get $totals port_buffers]"
say ""

say "Skew (ps) of chain hops by clock leaf"
say [format "  %-34s %7s %7s %7s %7s %7s" hops count mean median p90 max]
set every_same {}
set every_different {}
foreach {sink hop} $hops {
    lassign $hop index same skew
    if {$same} {
        lappend every_same $skew
    } else {
        lappend every_different $skew
    }
}
foreach {label values} [list "repaired, same leaf" $all_same "repaired, different leaves" $all_different \
        "all hops, same leaf" $every_same "all hops, different leaves" $every_different] {
    lassign [stats $values] count mean median p90 max
    say [format "  %-34s %7d %7s %7s %7s %7s" $label $count [number $mean] [number $median] [number $p90] [number $max]]
}
foreach side {same different} {
    lassign [stats [dict get $leaf_view $side]] count mean median p90 max
    say [format "  %-34s %7d %7s %7s %7s %7s" "repaired, $side, hold-view skew" $count [number $mean] [number $median] [number $p90] [number $max]]
}
say ""
say "Hold slack (ps) of the repaired hops less the delay of their hold buffers, by clock leaf"
say [format "  %-34s %7s %7s %7s %7s %7s %7s" hops count mean median "< 0" "< 10" "< 20"]
foreach side {same different} {
    set values [dict get $leaf_bare $side]
    lassign [stats $values] count mean median
    set under {}
    foreach limit {0 10 20} {
        lappend under [llength [lmap value $values {expr {$value < $limit ? 1 : [continue]}}]]
    }
    say [format "  %-34s %7d %7s %7s %7d %7d %7d" "repaired, $side leaf" $count [number $mean] [number $median] {*}$under]
}
close $report

# ----------------------------------------------------------------------------
# Endpoint table
# ----------------------------------------------------------------------------
if {$detail ne ""} {
    set file [open $detail w]
    puts $file "class\tendpoint\tlaunch_clock_pin\tcapture_clock_pin\tskew_ps\thold_slack_ps\thold_buffer_delay_ps\thold_buffers\thold_view_skew_ps"
    foreach record $records {
        lassign $record class sink launch capture slack delay names view
        puts $file [join [list $class $sink $launch $capture [number [dict get $skews $sink] 2] [number $slack 2] [number $delay 2] [join $names ,] [number $view 2]] "\t"]
    }
    close $file
}
puts "hold_classes: report written to $out_file"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Release 1.1 holds the hold buffers of the frozen design to HOLD_LIMIT, and
# those on the scan chains to HOLD_SCAN_LIMIT.
set status 0
foreach {label count bound} [list "hold buffers" [llength $hold_buffers] $hold_limit \
        "hold buffers on the scan chains" [dict get $totals buffers] $scan_limit] {
    if {$bound eq ""} {
        continue
    }
    set verdict [expr {$count <= $bound ? "ok" : "over"}]
    puts [format "hold_classes: %-32s %6d  limit %6d  %s" $label $count $bound $verdict]
    if {$verdict ne "ok"} {
        set status 1
    }
}
exit $status
