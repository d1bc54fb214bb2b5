# ============================================================================
# ldec_recon_shift.sdc : reconstruction unit, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Scan chain
set_input_delay  {*}$core_edge -max [expr {0.40 * $shift_period}] [get_ports scan_in]
set_input_delay  {*}$core_edge -min 0                            [get_ports scan_in]
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] [get_ports scan_out]
set_output_delay {*}$core_edge -min 0                            [get_ports scan_out]

# Functional ports, held quiet during shift
set data_inputs  [get_ports {rst_n rc_valid rc_mean[*] rc_scale[*] rc_lrp[*] lat_space tbl_we tbl_addr[*] tbl_wdata[*] idx_sent sym_valid sym_data[*]}]
set data_outputs [get_ports {rc_credit rec_valid rec_data[*] tbl_rdata[*] idx_valid ent_idx_data[*] ent_sym_ready}]
set_input_delay  {*}$core_edge -max [expr {0.40 * $shift_period}] $data_inputs
set_input_delay  {*}$core_edge -min 0                            $data_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $data_outputs
set_output_delay {*}$core_edge -min 0                            $data_outputs
