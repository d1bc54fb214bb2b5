# ============================================================================
# ldec_top_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# 926 ps for the 1.08 GHz database, 893 ps for the 1.12 GHz ECO
if {[info exists ::clk_period]} {
    set clk_period $::clk_period
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 926
}
set cfg_period 5000

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# The setup uncertainty is 3% of 926 ps and is kept for the ECO period
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]
set_clock_uncertainty -setup 150  [get_clocks cfg_clk]
set_clock_uncertainty -hold  8    [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan multiplexers select the functional data
set_case_analysis 0 [get_ports scan_en]

# Functional mode: clock gates follow their enables, not the test override
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# North: hyperprior, 45%
set hyp_inputs  [get_ports {hyp_valid hyp_data[*]}]
set hyp_outputs [get_ports hyp_ready]
set_input_delay  {*}$core_edge -max [expr {0.45 * $clk_period}] $hyp_inputs
set_input_delay  {*}$core_edge -min 0                          $hyp_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $hyp_outputs
set_output_delay {*}$core_edge -min 0                          $hyp_outputs

# North: weights, 40%
set wgt_inputs  [get_ports {wgt_valid wgt_data[*]}]
set wgt_outputs [get_ports wgt_ready]
set_input_delay  {*}$core_edge -max [expr {0.40 * $clk_period}] $wgt_inputs
set_input_delay  {*}$core_edge -min 0                          $wgt_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $wgt_outputs
set_output_delay {*}$core_edge -min 0                          $wgt_outputs

# East: entropy interface, 65%
set ent_inputs  [get_ports {ent_idx_ready ent_sym_valid ent_sym_data[*]}]
set ent_outputs [get_ports {ent_idx_valid ent_idx_data[*] ent_sym_ready}]
set_input_delay  {*}$core_edge -max [expr {0.65 * $clk_period}] $ent_inputs
set_input_delay  {*}$core_edge -min 0                          $ent_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $clk_period}] $ent_outputs
set_output_delay {*}$core_edge -min 0                          $ent_outputs

# South: latents out, 50%
set lat_inputs  [get_ports lat_ready]
set lat_outputs [get_ports {lat_valid lat_data[*]}]
set_input_delay  {*}$core_edge -max [expr {0.50 * $clk_period}] $lat_inputs
set_input_delay  {*}$core_edge -min 0                          $lat_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $lat_outputs
set_output_delay {*}$core_edge -min 0                          $lat_outputs

# West: register port on cfg_clk, 50%
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_edge -max [expr {0.50 * $cfg_period}] $reg_inputs
set_input_delay  {*}$cfg_edge -min 0                          $reg_inputs
set_output_delay {*}$cfg_edge -max [expr {0.50 * $cfg_period}] $reg_outputs
set_output_delay {*}$cfg_edge -min 0                          $reg_outputs

# Scan ports carry no data in this mode. A 10% budget keeps them timed
# without steering placement. Chain 1 is on cfg_clk, the others on clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {0.10 * $clk_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                          $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.10 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0                          $core_scan_outputs
set_input_delay  {*}$cfg_edge  -max [expr {0.10 * $cfg_period}] [get_ports {scan_in[1]}]
set_input_delay  {*}$cfg_edge  -min 0                          [get_ports {scan_in[1]}]
set_output_delay {*}$cfg_edge  -max [expr {0.10 * $cfg_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$cfg_edge  -min 0                          [get_ports {scan_out[1]}]

# At the top a scan input crosses the die to a partition's first scan flop.
# With scan_en at 0 no scan flop takes its scan input, and the equivalence
# check of every level, run with scan_en and test_mode at 0 against RTL that
# never reads scan_in, proves that nothing else does. The hold checks stay.
set_false_path -setup -from [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n asserts through the clears of its synchronizers in both domains and
# the reset tree behind them. Two core cycles bound it, far inside the 40 ns
# minimum reset length.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]

# rst_n is released through synchronizers, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n asserts through the clears of its synchronizer and reaches only
# the bridge's cfg_clk side. One cfg_clk cycle bounds it.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]

# cfg_rst_n is released through a synchronizer, so it has no hold relation
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Register bridge crossings
# ----------------------------------------------------------------------------

# The request crosses into clk through a two-flop synchronizer, beside the
# held address and write data. One clk cycle bounds them, so the held data
# settles before the synchronized request loads it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledge and held read data cross back the same way, bounded alike
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]

# The clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Same for the crossings back into cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
