# ============================================================================
# ldec_top_shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode: every clock gate is held open by its test enable
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer SRAMs have a typical view only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# Chain 1 holds the cfg_clk flops, every other chain is on clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                            $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0                            $core_scan_outputs
set_input_delay  {*}$cfg_edge  -max [expr {0.40 * $shift_period}] [get_ports {scan_in[1]}]
set_input_delay  {*}$cfg_edge  -min 0                            [get_ports {scan_in[1]}]
set_output_delay {*}$cfg_edge  -max [expr {0.40 * $shift_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$cfg_edge  -min 0                            [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Held quiet by the tester during shift. They keep 40% on each side, so that
# every path through them stays timed.
set core_inputs  [get_ports {hyp_valid hyp_data[*] wgt_valid wgt_data[*] ent_idx_ready ent_sym_valid ent_sym_data[*] lat_ready}]
set core_outputs [get_ports {hyp_ready wgt_ready ent_idx_valid ent_idx_data[*] ent_sym_ready lat_valid lat_data[*]}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$core_edge -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay  {*}$core_edge -min 0                            $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_edge -min 0                            $core_outputs
set_input_delay  {*}$cfg_edge  -max [expr {0.40 * $shift_period}] $reg_inputs
set_input_delay  {*}$cfg_edge  -min 0                            $reg_inputs
set_output_delay {*}$cfg_edge  -max [expr {0.40 * $shift_period}] $reg_outputs
set_output_delay {*}$cfg_edge  -min 0                            $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n asserts through the clears of its synchronizers and the reset tree
# behind them. One shift cycle bounds it.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]

# rst_n is released through synchronizers, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n asserts through the clears of its synchronizer. One shift cycle
# bounds it.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports cfg_rst_n]

# cfg_rst_n is released through a synchronizer, so it has no hold relation
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Register bridge crossings
# ----------------------------------------------------------------------------

# The two shift clocks come from the tester without a fixed phase. Paths
# between them keep the functional bound of one cycle.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks cfg_clk] -to [get_clocks clk]

# Crossings back into cfg_clk, bounded alike
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks cfg_clk]

# The clocks have no fixed phase, so the crossings have no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Same for the crossings back into cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
