# ============================================================================
# cts_partitions.tcl : partition clock pins against their views' latency
# ============================================================================

# Port budgets count from the mean clock arrival at the top's registers, so a
# partition's registers must arrive there too: its pin arrival plus the mean
# register latency of the routed partition, written beside its views.
proc partition_latency {master} {
    set file [open $::env(BUILD)/$master/${master}_slow.latency]
    set value [string trim [read $file]]
    close $file
    return $value
}

proc partition_offset {inst top_latency} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    return [expr {$arrival + [partition_latency [[$inst getMaster] getName]] - $top_latency}]
}

set top_latency [mean_clock_arrival clk slow]
set tolerance   15.0
set delay_cell  BUFx4_ASAP7_75t_L

set partition_report [open $build/cts_partitions.txt w]
puts $partition_report [format "%-10s %12s %12s %8s %8s" instance before_ps after_ps levels delays]

foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set before [partition_offset $inst $top_latency]
    set offset $before

    # Late: move the pin up the tree, one buffer level at a time
    set levels 0
    while {$offset > $tolerance} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set upper [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        incr levels
        set offset [partition_offset $inst $top_latency]
    }

    # Early: delay cells in front of the pin
    set delays 0
    lassign [$pin getAvgXY] ok pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 2.0}]]
    while {$offset < -$tolerance && $delays < 16} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/clk] -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        incr delays
        set offset [partition_offset $inst $top_latency]
    }

    puts $partition_report [format "%-10s %12.1f %12.1f %8d %8d" $name $before $offset $levels $delays]
}

puts $partition_report [format "top register mean latency %.1f ps, tolerance %.1f ps" $top_latency $tolerance]
close $partition_report
puts [exec cat $build/cts_partitions.txt]
