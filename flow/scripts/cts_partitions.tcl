# ============================================================================
# cts_partitions.tcl : partition clock arrival against the top's registers
# ============================================================================

# The tree builder balances each partition's clock pin against the insertion
# delay that its timing view states (max_clock_tree_path), which is the
# latest register of the partition, not its mean. Port budgets count from
# the mean clock arrival at the top's own registers, so each partition's
# chain of delay buffers ahead of its clock pin is made longer or shorter
# while that brings the partition's mean register latency closer to the
# top's mean. The clock stage balances on estimated wires, and the global
# route stage reports the offsets on routed ones, since routed wires moved
# the partitions by up to 79 ps against the top's registers in run R2.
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

# Delay stage next to the pin, about 45 ps on a partition pin
set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_limit  6

proc delay_chain {pin} {
    set chain {}
    set net [$pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkdly_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc insert_delay {pin name} {
    global block delay_master
    lassign [$pin getAvgXY] ok pin_x pin_y
    set feed [$pin getNet]
    set count 0
    while {[$block findInst clkdly_${name}_$count] ne "NULL"} {
        incr count
    }
    set buffer [odb::dbInst_create $block $delay_master clkdly_${name}_$count]
    set net [odb::dbNet_create $block clknet_dly_${name}_$count]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
}

# The stage next to the pin is the one taken out
proc remove_delay {pin name} {
    set buffer [lindex [delay_chain $pin] 0]
    set net [$pin getNet]
    set feed [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $feed
}

# A change that leaves the offset further from zero than before is undone,
# so a partition ends within half a stage of the top's mean. The begin and
# end scripts bracket each change with what the stage's parasitics need.
proc balance_partitions {report_name begin_change end_change} {
    global blocks chain_limit
    set top_latency [mean_clock_arrival clk slow]

    # On routed wires the offsets are only reported. Changes bracketed by
    # incremental routing left a state that repair refused (EST-0104), even
    # after the design was routed again in full.
    set measure_only [string match "global_route*" $begin_change]

    set report [open $report_name w]
    puts $report [format "%-10s %10s %10s %12s %10s %10s %8s" \
        instance pin_ps view_ps registers_ps before_ps offset_ps buffers]
    foreach inst [macro_instances] {
        set master [[$inst getMaster] getName]
        if {$master ni $blocks} continue
        set name [$inst getName]
        set pin [$inst findITerm clk]

        set before [partition_offset $name $master $top_latency]
        set offset $before
        while {!$measure_only} {
            set count [llength [delay_chain $pin]]
            if {$offset < 0 && $count < $chain_limit} {
                set change insert
                set undo remove
            } elseif {$offset > 0 && $count > 0} {
                set change remove
                set undo insert
            } else {
                break
            }
            eval $begin_change
            ${change}_delay $pin $name
            eval $end_change
            set next [partition_offset $name $master $top_latency]
            if {abs($next) >= abs($offset)} {
                eval $begin_change
                ${undo}_delay $pin $name
                eval $end_change
                break
            }
            set offset $next
        }

        puts $report [format "%-10s %10.1f %10.1f %12.1f %10.1f %10.1f %8d" $name \
            [get_property [get_pins $name/clk] arrival_max_rise] [partition_latency $master] \
            [expr {$top_latency + $offset}] $before $offset [llength [delay_chain $pin]]]
    }
    puts $report [format "top register mean latency %.1f ps (slow corner)" $top_latency]
    close $report
    puts [exec cat $report_name]
}
