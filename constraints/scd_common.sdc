# ============================================================================
# scd_common.sdc: margins, ports and crossings of both modes
# ============================================================================
# Sourced by each mode's file after its clocks and case analysis.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their own delays are
# derated twice as far.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {me_ready res_valid res_first res_last res_data[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Pixel input from the line memory, west
set pixel_inputs [get_ports {px_valid px_sof px_eof px_sol px_eol px_cur[*] px_prev[*]}]
set_input_delay {*}$core_clock -max 400 $pixel_inputs
set_input_delay {*}$core_clock -min 0   $pixel_inputs

# Match-error input, east
set match_inputs [get_ports {me_valid me_sof me_data[*]}]
set_input_delay  {*}$core_clock -max 500 $match_inputs
set_input_delay  {*}$core_clock -min 0   $match_inputs
set_output_delay {*}$core_clock -max 500 [get_ports me_ready]
set_output_delay {*}$core_clock -min 0   [get_ports me_ready]

# Result output, east
set result_outputs [get_ports {res_valid res_first res_last res_data[*]}]
set_input_delay  {*}$core_clock -max 500 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports res_ready]
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# Register port, south
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# Scan chains, south. Chains 0 to 14 shift on clk and chain 15 on reg_clk.
# Each mode's file sets scan_port_budget before it sources this one: in shift
# the chain ports take the interface's 4.0 ns, which leaves the block 6.0 ns
# of the 10 ns shift cycle; in func the last flop of each chain, a functional
# flop, takes the east ports' 500 ps.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_input   [get_ports {scan_in[15]}]
set register_scan_output  [get_ports {scan_out[15]}]
set_input_delay  {*}$core_clock     -max $scan_port_budget $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0                 $core_scan_inputs
set_output_delay {*}$core_clock     -max $scan_port_budget $core_scan_outputs
set_output_delay {*}$core_clock     -min 0                 $core_scan_outputs
set_input_delay  {*}$register_clock -max $scan_port_budget $register_scan_input
set_input_delay  {*}$register_clock -min 0                 $register_scan_input
set_output_delay {*}$register_clock -max $scan_port_budget $register_scan_output
set_output_delay {*}$register_clock -min 0                 $register_scan_output

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous to both clocks and reach the logic
# through their own two-stage synchronizers, or directly in scan mode. Their
# delay is bounded to one core cycle and hold is not checked, because the
# synchronizer resolves an edge that lands inside the capture window.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------
# xreq and xack cross through two-flop synchronizers, and the held address,
# write data and read data are sampled only after the handshake that
# qualifies them has passed its synchronizer. Each path is bounded to one core
# cycle so that the held words settle before they are used, and hold is not
# checked because the receiving side never samples while they change.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
