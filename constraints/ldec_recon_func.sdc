# ============================================================================
# ldec_recon_func.sdc : reconstruction unit, functional mode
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# East: the index data and ent_sym_ready run straight to the top's pins,
# and idx_valid reaches them through the top's gate. The top keeps 65%
# outside its pins, 20 ps for its gate or port buffer and the 6 um channel,
# and 20 ps for the offset between this unit's registers and the top's,
# which the top's clock tree holds within 15 ps.
set east_channel      20
set east_clock_offset 20
set east_budget [expr {0.65 * $clk_period + $east_channel + $east_clock_offset}]
set ent_outputs [get_ports {idx_valid ent_idx_data[*] ent_sym_ready}]
set_output_delay {*}$core_edge -max $east_budget $ent_outputs
set_output_delay {*}$core_edge -min 0            $ent_outputs

# The symbol beat and the index sent flag from the top's east registers,
# flops beside the east pins and the 6 um channel: their clock-to-output,
# the channel and the clock offset fit in 25%
set sym_inputs [get_ports {idx_sent sym_valid sym_data[*]}]
set_input_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $sym_inputs
set_input_delay {*}$core_edge -min 0                          $sym_inputs

# Pending values from the gather unit beside the unit
set gather_inputs [get_ports {rc_valid rc_mean[*] rc_scale[*] rc_lrp[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $gather_inputs
set_input_delay {*}$core_edge -min 0                          $gather_inputs

# Space in the latents-out stage at the south-east corner
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] [get_ports lat_space]
set_input_delay {*}$core_edge -min 0                          [get_ports lat_space]

# Reconstructed beats to the symbol writer
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $rec_outputs
set_output_delay {*}$core_edge -min 0                          $rec_outputs

# Scale table port and credits, from and to the west side of the top
set table_inputs [get_ports {tbl_we tbl_addr[*] tbl_wdata[*]}]
set_input_delay  {*}$core_edge -max [expr {0.65 * $clk_period}] $table_inputs
set_input_delay  {*}$core_edge -min 0                          $table_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $clk_period}] [get_ports rc_credit]
set_output_delay {*}$core_edge -min 0                          [get_ports rc_credit]

# The read data passes a 64-entry multiplexer after its address register
set_output_delay {*}$core_edge -max [expr {0.55 * $clk_period}] [get_ports {tbl_rdata[*]}]
set_output_delay {*}$core_edge -min 0                          [get_ports {tbl_rdata[*]}]

# The core reset feeds the unit's reset register. The top drives it from
# a reset register beside the unit's south-east corner, and the tight
# budget keeps that register there.
set_input_delay {*}$core_edge -max [expr {0.08 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0                          [get_ports rst_n]

# Scan ports carry no data in this mode. A 10% budget keeps them timed
# without steering placement.
set_input_delay  {*}$core_edge -max [expr {0.10 * $clk_period}] [get_ports scan_in]
set_input_delay  {*}$core_edge -min 0                          [get_ports scan_in]
set_output_delay {*}$core_edge -max [expr {0.10 * $clk_period}] [get_ports scan_out]
set_output_delay {*}$core_edge -min 0                          [get_ports scan_out]
