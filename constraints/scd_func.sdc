# ============================================================================
# scd_func.sdc: functional mode, core and register clocks
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional operation: the flops capture D and every reset
# comes through its synchronizer. The flow sets flow_scan_free to leave both
# ports free, so that the shift paths get hold repair as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# The scan ports take the east ports' budget, 500 ps: in func the last flop
# of each chain is a functional flop and needs no more margin than a result
# output.
set scan_port_budget 500

source constraints/scd_common.sdc
