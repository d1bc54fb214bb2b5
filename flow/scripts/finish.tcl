# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold voltage needs fill of its own implant beside it
set fillers {}
foreach tag {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# ASAP7 has one set of extraction rules, so the slow and fast corners share
# one SPEF
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The port budgets are fixed when the SDC is read, so the parasitics come
# first
set_flow_layers
foreach each $corners {
    read_spef -corner $each $build/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_stage_report $build/final_report.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final_timing.txt
report_clock_skew >> $build/final_timing.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 1000 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/${level}_final.png
