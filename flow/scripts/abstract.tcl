# ============================================================================
# abstract.tcl : LEF and Liberty views of a routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/final.odb

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than it is, so the view is timed
# from a copy of the SDC without set_driving_cell.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set view_sdc $build/abstract_$corner.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy

# Parasitics first, since the port budgets are fixed when the SDC is read
set_flow_layers
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The top's tree sets each partition's pin against this mean register latency
set latency [open $build/${level}_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency

# One corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
