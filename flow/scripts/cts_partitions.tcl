# ============================================================================
# cts_partitions.tcl : partition clock arrival against the top's registers
# ============================================================================

# The tree builder balances each partition's clock pin against the insertion
# delay that its timing view states (max_clock_tree_path), which is the
# latest register of the partition, not its mean. Port budgets count from
# the mean clock arrival at the top's own registers, so each partition pin
# that lands early is delayed by a chain of buffers while that brings the
# partition's mean register latency closer to the top's mean.
proc partition_latency {master} {
    set file [open $::env(BUILD)/$master/${master}_slow.latency]
    set value [string trim [read $file]]
    close $file
    return $value
}

proc partition_offset {name master top_latency} {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    return [expr {$arrival + [partition_latency $master] - $top_latency}]
}

# Delay buffers, each about 45 ps on a partition pin
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_limit  6

proc insert_delay {pin name count} {
    global block delay_master
    lassign [$pin getAvgXY] ok pin_x pin_y
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdly_${name}_$count]
    set net [odb::dbNet_create $block clknet_dly_${name}_$count]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    return [list $buffer $net $feed]
}

# A buffer that leaves the offset further from zero than before is taken out
# again, so a partition ends within half a buffer of the top's mean.
proc remove_delay {pin inserted} {
    lassign $inserted buffer net feed
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $feed
    estimate_parasitics -placement
}

set top_latency [mean_clock_arrival clk slow]

set partition_report [open $build/cts_partitions.txt w]
puts $partition_report [format "%-10s %10s %10s %12s %10s %10s %8s" \
    instance pin_ps view_ps registers_ps before_ps offset_ps buffers]
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]

    set before [partition_offset $name $master $top_latency]
    set offset $before
    set count 0
    while {$offset < 0 && $count < $chain_limit} {
        set inserted [insert_delay $pin $name $count]
        set next [partition_offset $name $master $top_latency]
        if {abs($next) >= abs($offset)} {
            remove_delay $pin $inserted
            break
        }
        set offset $next
        incr count
    }

    puts $partition_report [format "%-10s %10.1f %10.1f %12.1f %10.1f %10.1f %8d" $name \
        [get_property [get_pins $name/clk] arrival_max_rise] [partition_latency $master] \
        [expr {$top_latency + $offset}] $before $offset $count]
}
puts $partition_report [format "top register mean latency %.1f ps (slow corner)" $top_latency]
close $partition_report
puts [exec cat $build/cts_partitions.txt]

global_connect
detailed_placement
