# ============================================================================
# ldec_lane_func.sdc : parameter lane, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# 926 ps for the 1.08 GHz database, 893 ps for the 1.12 GHz ECO
if {[info exists ::clk_period]} {
    set clk_period $::clk_period
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 926
}

create_clock -name clk -period $clk_period [get_ports clk]

# The setup uncertainty is 3% of 926 ps and is kept for the ECO period
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]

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

# The weight SRAMs have a typical view only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Weight beats, commands and activations from the top's bank under the lane
set bank_inputs [get_ports {wgt_wr_* rd_* mac_* head_bias_en act_*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $bank_inputs
set_input_delay {*}$core_edge -min 0                          $bank_inputs

# Synchronized core reset, driven across the die from the top's synchronizer
set_input_delay {*}$core_edge -max [expr {0.55 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0                          [get_ports rst_n]

# Partial sums to the gather unit at the east end of the top
set psum_outputs [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}$core_edge -max [expr {0.65 * $clk_period}] $psum_outputs
set_output_delay {*}$core_edge -min 0                          $psum_outputs

# Scan ports carry no data in this mode. A 10% budget keeps them timed
# without steering placement.
set_input_delay  {*}$core_edge -max [expr {0.10 * $clk_period}] [get_ports scan_in]
set_input_delay  {*}$core_edge -min 0                          [get_ports scan_in]
set_output_delay {*}$core_edge -max [expr {0.10 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$core_edge -min 0                          [get_ports scan_out]
