# ============================================================================
# groute.tcl : global routing and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_flow_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 carries most pin access, so it keeps more of its tracks in reserve. The
# lane's MAC array overflowed a few vertical edges at its centre with a
# quarter of M3 and M5 held back, so the lane holds back less there.
set adjustments [dict get {
    ldec_lane  {M2 0.45 M3 0.15 M4 0.25 M5 0.15}
    ldec_recon {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
    ldec_top   {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
} $level]
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The first route only gives repair its parasitics, so a few overflowing
# edges are let through here. The route after repair must be clean.
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $build/groute_congestion.rpt

estimate_parasitics -global_routing

# Partition clock pins again, on routed clock wires
if {$level eq "ldec_top"} {
    source [file join [file dirname [info script]] cts_partitions.tcl]
    balance_partitions $build/groute_partitions.txt \
        {global_route -start_incremental} \
        {global_route -end_incremental; estimate_parasitics -global_routing}
}

# The port budgets are read again on the routed clock's latencies
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
write_stage_report $build/groute_before_repair.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build/groute_before_repair_timing.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Incremental routing around the repair stopped with GRT-0228 (an edge usage
# of 65535) on the lane, so the repaired placement is routed again in full.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80

# Timing repair leaves some slew misses behind, and nothing repairs after
# the second route, so the last electrical pass keeps a margin for it
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/groute_congestion_final.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_report $build/groute_report.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/groute_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/groute_timing.txt

write_db $build/groute.odb
