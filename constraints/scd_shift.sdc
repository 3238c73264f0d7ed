# ============================================================================
# scd_shift.sdc: scan shift mode, both clocks at 100 MHz
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes SI, the clock gates are forced open and the
# reset ports drive the reset nets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The scan ports take the interface's shift budget, 4.0 ns on the chain's
# clock.
set scan_port_budget 4000

source constraints/scd_common.sdc
