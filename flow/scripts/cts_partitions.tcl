# ============================================================================
# cts_partitions.tcl : partition clock arrival against the top's registers
# ============================================================================

# The tree builder balances each partition's clock pin against the insertion
# delay that its timing view states (max_clock_tree_path). Port budgets count
# from the mean clock arrival at the top's own registers, so this writes how
# far each partition's registers land from that mean: its pin arrival plus
# the mean register latency of the routed partition, written beside its
# views.
proc partition_latency {master} {
    set file [open $::env(BUILD)/$master/${master}_slow.latency]
    set value [string trim [read $file]]
    close $file
    return $value
}

set top_latency [mean_clock_arrival clk slow]

set partition_report [open $build/cts_partitions.txt w]
puts $partition_report [format "%-10s %10s %10s %12s %10s" instance pin_ps view_ps registers_ps offset_ps]
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} continue
    set name [$inst getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set view_latency [partition_latency $master]
    set registers [expr {$arrival + $view_latency}]
    puts $partition_report [format "%-10s %10.1f %10.1f %12.1f %10.1f" $name $arrival $view_latency $registers \
        [expr {$registers - $top_latency}]]
}
puts $partition_report [format "top register mean latency %.1f ps (slow corner)" $top_latency]
close $partition_report
puts [exec cat $build/cts_partitions.txt]
