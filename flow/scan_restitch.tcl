# ============================================================================
# scan_restitch.tcl: scan chains ordered again by clock leaf
# ============================================================================
# Sourced by the clock tree stage once the tree is built. The stitch stage
# joins neighbours by placement only, so most of its shift paths cross
# between clock leaves, and the skew between leaves took most of the hold
# buffers of run 12. Here whole leaves are shared out to the strips of the
# stitch stage, and each strip runs up its western half and down its eastern
# half leaf by leaf. Inside a band of rows the leaf clocked later comes
# first, so that a shift path between leaves is mostly launched later than
# it is captured. The first and last flop of every chain keep their place,
# which leaves the port paths as they are.
source flow/scan_chains.tcl

set scan_band 10.0

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Followed from QN through buffers, which repair_design may have put there
proc scan_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc scan_head {index} {
    set nets [list [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan_in\[$index\] reaches no scan input"
}

set chain_count [expr {$core_chains + $register_chains}]
set heads {}
set tails {}
set ends  [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set inst [scan_head $index]
    lappend heads $inst
    dict set ends [$inst getName] head
    set length 1
    while {[set next [scan_successor $inst]] ne ""} {
        set inst $next
        incr length
    }
    lappend tails $inst
    dict set ends [$inst getName] tail
    puts [format "Chain %2d as stitched: %5d flops, %s .. %s" $index $length [[lindex $heads end] getName] [$inst getName]]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Arrival at FF, where hold is repaired
estimate_parasitics -placement
set leaves [dict create clk {} reg_clk {}]
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $ends [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set name      [$clock_net getName]
    if {![dict exists $leaf_flops $name]} {
        set clock [clock_port $clock_net]
        if {![dict exists $leaves $clock]} {
            error "[$inst getName] is clocked from '$clock', which is neither clk nor reg_clk"
        }
        dict lappend leaves $clock $name
        dict set leaf_flops $name {}
    }
    lassign [centre [$inst getBBox]] x y
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    dict lappend leaf_flops $name [list $inst $x $y $arrival]
}

proc leaf_summary {name} {
    set flops [dict get $::leaf_flops $name]
    set count [llength $flops]
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach flop $flops {
        set x       [expr {$x + [lindex $flop 1]}]
        set y       [expr {$y + [lindex $flop 2]}]
        set arrival [expr {$arrival + [lindex $flop 3]}]
    }
    return [list $name [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] $count]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# One half strip: bands of rows from south to north (or back), the later leaf
# first inside a band, and the flops of a leaf in the direction of travel.
proc half_order {summaries north} {
    set units [[ord::get_db_block] getDefUnits]
    set band  [expr {$::scan_band * $units}]
    set keyed {}
    foreach summary $summaries {
        set row [expr {int([lindex $summary 2] / $band)}]
        lappend keyed [list $row [lindex $summary 3] [lindex $summary 0]]
    }
    set keyed [lsort -real -decreasing -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$north ? "-increasing" : "-decreasing"}] $keyed]
    set order {}
    foreach key $keyed {
        set flops [lsort -integer -index 2 {*}[expr {$north ? "-increasing" : "-decreasing"}] [dict get $::leaf_flops [lindex $key 2]]]
        lappend order {*}[lmap flop $flops {lindex $flop 0}]
    }
    return $order
}

proc strip_order {summaries} {
    set summaries [lsort -real -index 1 $summaries]
    set total 0
    foreach summary $summaries {
        incr total [lindex $summary 4]
    }
    set west {}
    set east {}
    set count 0
    foreach summary $summaries {
        if {$count < $total / 2} {
            lappend west $summary
        } else {
            lappend east $summary
        }
        incr count [lindex $summary 4]
    }
    return [concat [half_order $west 1] [half_order $east 0]]
}

# Whole leaves to each strip, west to east, near an equal share of flops
proc strips {names count} {
    set summaries [lsort -real -index 1 [lmap name $names {leaf_summary $name}]]
    set total 0
    foreach summary $summaries {
        incr total [lindex $summary 4]
    }
    set result {}
    set strip {}
    set done 0
    foreach summary $summaries {
        set share [expr {double([llength $result] + 1) * $total / $count}]
        if {[llength $result] < $count - 1 && $done + [lindex $summary 4] / 2.0 > $share} {
            lappend result [strip_order $strip]
            set strip {}
        }
        lappend strip $summary
        incr done [lindex $summary 4]
    }
    lappend result [strip_order $strip]
    return $result
}

set interiors [concat [strips [dict get $leaves clk] $core_chains] [strips [dict get $leaves reg_clk] $register_chains]]
if {[llength $interiors] != $chain_count} {
    error "[llength $interiors] strips for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Every scan input but the heads' is freed first. Buffers that fed only scan
# inputs are then removed.
set freed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $ends [$inst getName]] && [dict get $ends [$inst getName]] eq "head"} {
        continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend freed [[$si getNet] getName]
        $si disconnect
    }
}

set chain_report [open $build_dir/reports/scan_chains_cts.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [concat [list [lindex $heads $index]] [lindex $interiors $index] [list [lindex $tails $index]]]
    set previous ""
    set length 0
    set crossings 0
    foreach inst $chain {
        if {$previous ne ""} {
            [$inst findITerm SI] connect [output_net $previous]
            set box      [$inst getBBox]
            set last_box [$previous getBBox]
            incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
            if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                incr crossings
            }
        }
        set previous $inst
    }
    set clock [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    puts $chain_report [format "chain %2d  %-8s %5d flops  %8.1f um  %4d leaf changes  %s .. %s" $index $clock [llength $chain] \
        [expr {double($length) / [$block getDefUnits]}] $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded $net
    }
}

set chained [expr {[llength [join $interiors]] + 2 * $chain_count}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "$chained of $scan_flops scan flops are on the chains"
}
puts $chain_report [format "%d flops on %d chains" $chained $chain_count]
close $chain_report
