# ============================================================================
# scan_stitch.tcl: scan chains ordered by placement
# ============================================================================
# Chains 0 to 14 take the clk flops in vertical strips of equal count, west
# to east, and chain 15 takes the reg_clk flops. Each chain runs north in the
# western half of its strip and back south in the eastern half, so both of its
# ends lie near the scan ports on the south edge. No chain mixes clocks.
source flow/load.tcl

read_stage 5_1_global.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
source flow/scan_chains.tcl

set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', which is neither clk nor reg_clk"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Up the western half of a strip, down the eastern half.
proc strip_order {members} {
    set by_x   [lsort -integer -index 1 $members]
    set middle [expr {[llength $by_x] / 2}]
    set up     [lsort -integer -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
    return [lmap member [concat $up $down] {lindex $member 0}]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count      [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [strip_order [lrange $core_flops $first $last]]
}
for {set chain 0} {$chain < $register_chains} {incr chain} {
    lappend chains [strip_order [dict get $flops reg_clk]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }

    set length 0
    set last_box ""
    foreach name $chain {
        set inst [$block findInst $name]
        set si   [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "$name is on two chains"
        }
        $si connect $previous
        set previous [output_net $inst]
        set box [$inst getBBox]
        if {$last_box ne ""} {
            incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        }
        set last_box $box
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }

    set clock [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    puts $report [format "chain %2d  %-8s %5d flops  %8.1f um  %s .. %s" $index $clock [llength $chain] \
        [expr {double($length) / [$block getDefUnits]}] [lindex $chain 0] [lindex $chain end]]
    incr index
}

set chained [expr {[llength [join $chains]]}]
puts $report [format "%d flops on %d chains" $chained [llength $chains]]
close $report

write_stage 5_2_stitch.odb
