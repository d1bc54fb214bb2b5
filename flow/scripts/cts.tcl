# ============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/place.odb
read_sdc $::env(FUNC_SDC)
set_flow_layers
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers that they talk to. Their clock pins are taken
# off before the tree is built and hung on the register tree afterwards.
set sram_pins {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $srams} continue
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -balance_levels \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

# A leaf net is one of the tree below the SRAM's own clock net that drives
# register clock pins. Clock gates end the search, since their outputs are
# other branches.
proc leaf_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$iterm isClocked] && [[$inst getMaster] getType] ne "BLOCK"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend found $net
        }
    }
    return $found
}

proc nearest_net {pin nets} {
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance 1e30
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# An SRAM clock pin loads 25 fF, as much as a whole leaf cluster, so each
# SRAM gets a buffer of its own beside the nearest leaf buffer, fed from the
# same net. It then sees the leaf's latency without slowing its registers.
set sram_count 0
foreach entry $sram_pins {
    lassign $entry pin root_name
    set leaves [leaf_nets [$block findNet $root_name]]
    if {[llength $leaves] == 0} {
        error "cts: no register leaf below $root_name"
    }
    set leaf [nearest_net $pin $leaves]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set feed [[$leaf_buffer findITerm A] getNet]

    set name clkbuf_sram_$sram_count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block clknet_sram_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] ok pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr sram_count
    puts "cts: [[$pin getInst] getName]/clk from $root_name by $name beside [$leaf_buffer getName]"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins at the top
# ----------------------------------------------------------------------------

if {$level eq "ldec_top"} {
    source [file join [file dirname [info script]] cts_partitions.tcl]
    estimate_parasitics -placement
    balance_partitions $build/cts_partitions.txt {} {estimate_parasitics -placement}
    global_connect
    detailed_placement
}

# ----------------------------------------------------------------------------
# Timing repair with the tree in place
# ----------------------------------------------------------------------------

# The SDC is read again so that the port budgets count from the mean arrival
# of the built tree. The budgets are fixed when the SDC is read, so the wires
# are estimated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

report_clock_skew > $build/cts_skew.txt

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# so hold is repaired with that margin.
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_report $build/cts_report.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/cts_timing.txt
report_clock_skew >> $build/cts_skew.txt

write_db $build/cts.odb
