# ============================================================================
# scan_chains.tcl: chain tracing and stitching procedures
# ============================================================================
# Sourced by the stitch stage and by the clock tree stage, which orders the
# chains again once each flop has its clock leaf.

# ----------------------------------------------------------------------------
# Clock of a scan flop
# ----------------------------------------------------------------------------
# Followed back through clock gates, buffers and inverters to a clock port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -regexp -- [[$driver getMaster] getName] {
            {^ICG}         { set net [[$driver findITerm CLK] getNet] }
            {^(BUF|HB|INV)} { set net [[$driver findITerm A] getNet] }
            default        { return "" }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net once it has no load left, and so on
# back through their inputs: tie cells of the scan outputs, and buffers that
# fed only scan inputs.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
    }
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_unloaded $input
            }
        }
    }
    odb::dbNet_destroy $net
}
