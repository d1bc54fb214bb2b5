# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------

# Level      chain, scan input, scan output, clock port
set chain_plans {
    ldec_lane  {{0 scan_in    scan_out    clk}}
    ldec_recon {{0 scan_in    scan_out    clk}}
    ldec_top   {{0 scan_in[0] scan_out[0] clk}
                {1 scan_in[1] scan_out[1] cfg_clk}}
}
set chain_plan [dict get $chain_plans $level]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port and edge of a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set falling [regexp {^SDFL} [[$inst getMaster] getName]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] [expr {$falling ? "fall" : "rise"}]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set falling [expr {!$falling}]
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" ""]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "scan_stitch: port $name missing or not placed"
    }
    return [center [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] already has a scan input"
    }
    lassign [clock_root $inst] clock edge
    dict lappend domains $clock $inst
    dict set edges $clock $edge 1
}

set planned_clocks {}
foreach plan $chain_plan {
    lappend planned_clocks [lindex $plan 3]
}
foreach clock [dict keys $domains] {
    if {$clock ni $planned_clocks} {
        error "scan_stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
    }
    # A falling-edge flop would need its own place in the chain or a lockup
    # latch, and the design has none.
    if {[dict keys [dict get $edges $clock]] ne "rise"} {
        error "scan_stitch: clock $clock has flops on [dict keys [dict get $edges $clock]] edges"
    }
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# The chain leaves its scan input, sweeps the half of the core on that side
# of the pins in strips parallel to the pin edge, moving away from it, and
# comes back through the other half to the scan output. Each strip is
# ordered along the edge, in alternating directions (serpentine).
proc order_chain {flops input output} {
    global die core
    lassign [port_location $input] input_x input_y
    lassign [port_location $output] output_x output_y

    # Pin edge: distance from it is the depth, the other axis runs along it
    set to_edge [dict create \
        west  [expr {$input_x - [$die xMin]}] east  [expr {[$die xMax] - $input_x}] \
        south [expr {$input_y - [$die yMin]}] north [expr {[$die yMax] - $input_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
    if {$edge in {west east}} {
        set input_along $input_y
        set output_along $output_y
    } else {
        set input_along $input_x
        set output_along $output_x
    }
    set split [expr {($input_along + $output_along) / 2.0}]
    set input_side [expr {$input_along <= $split ? -1 : 1}]

    # Strip width for the shortest serpentine over evenly spread points
    set area [expr {double([$core dx]) * [$core dy]}]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set row_height [$site getHeight]
    set strip [expr {max($row_height, sqrt(3.0 * $area / max(1, [llength $flops])))}]

    set outward {}
    set inward  {}
    foreach inst $flops {
        lassign [center [$inst getBBox]] x y
        switch $edge {
            west  { set depth [expr {$x - [$die xMin]}]; set along $y }
            east  { set depth [expr {[$die xMax] - $x}]; set along $y }
            south { set depth [expr {$y - [$die yMin]}]; set along $x }
            north { set depth [expr {[$die yMax] - $y}]; set along $x }
        }
        set band [expr {int($depth / $strip)}]
        set offset [expr {abs($along - $split)}]
        if {($along - $split) * $input_side >= 0} {
            dict lappend outward $band [list $offset $inst]
        } else {
            dict lappend inward $band [list $offset $inst]
        }
    }

    # Outward half: the first strip starts at the split, beside the input
    set order {}
    set turn 0
    foreach band [lsort -integer [dict keys $outward]] {
        set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real -index 0 $direction [dict get $outward $band]] {
            lappend order [lindex $item 1]
        }
        incr turn
    }

    # Inward half: the last strip ends at the split, beside the output
    set bands [lsort -integer -decreasing [dict keys $inward]]
    set turn [expr {[llength $bands] - 1}]
    foreach band $bands {
        set direction [expr {$turn % 2 ? "-increasing" : "-decreasing"}]
        foreach item [lsort -real -index 0 $direction [dict get $inward $band]] {
            lappend order [lindex $item 1]
        }
        incr turn -1
    }
    return $order
}

proc chain_wire {order input output} {
    set points [list [port_location $input]]
    foreach inst $order {
        lappend points [center [$inst getBBox]]
    }
    lappend points [port_location $output]
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [ord::dbu_to_microns $length]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The RTL ties each scan output low. The port leaves that net, and the tie
# cell and any buffer behind it are removed once nothing else uses them.
proc release_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
            break
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set net "NULL"
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {![regexp {^TIE} $master]} {
            error "scan_stitch: [$bterm getName] was driven by [$cell getName] ($master)"
        }
        puts "scan_stitch: removed [$cell getName] ($master) from [$bterm getName]"
        odb::dbInst_destroy $cell
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The tie cells leave before global placement. Destroyed after it, they stay
# in the timing graph that timing-driven placement built, and repair_design
# crashed on the stale pins (recon level, segmentation fault).
if {$scan_phase eq "release"} {
    foreach plan $chain_plan {
        release_output [$block findBTerm [lindex $plan 2]]
    }
    return
}

set report [open $build/scan_chains.txt w]
puts $report "# chain  scan input  scan output  clock  length  partition"
puts $report "# flops follow their chain line, from the scan input on"

foreach plan $chain_plan {
    lassign $plan chain input output clock
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    if {[llength $flops] == 0} {
        error "scan_stitch: no scan flops on $clock for chain $chain"
    }
    set order [order_chain $flops $input $output]

    set input_net [[$block findBTerm $input] getNet]
    set net $input_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set output_port [$block findBTerm $output]
    if {[$output_port getNet] ne "NULL"} {
        error "scan_stitch: $output is still driven; release it before placement"
    }
    $output_port connect $net

    puts $report "chain $chain $input $output $clock [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts [format "scan_stitch: chain %d %s to %s on %s, %d flops, %.0f um of scan wire" \
        $chain $input $output $clock [llength $order] [chain_wire $order $input $output]]
}

# ----------------------------------------------------------------------------
# Partition chains at the top
# ----------------------------------------------------------------------------

# Chains 2 to 6 run from the top's pins straight through a partition, whose
# own list gives their length.
if {$level eq "ldec_top"} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" || [$master findMTerm scan_in] eq "NULL"} continue
        set net [[$inst findITerm scan_in] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set net "NULL"
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain]} {
            error "scan_stitch: [$inst getName]/scan_in is not fed by a scan_in port"
        }
        set partition_list $::env(BUILD)/[$master getName]/scan_chains.txt
        if {![file exists $partition_list]} {
            error "scan_stitch: no $partition_list"
        }
        set source [open $partition_list]
        set length ""
        foreach line [split [read $source] "\n"] {
            if {[regexp {^chain 0 \S+ \S+ (\S+) (\d+)} $line -> partition_clock length]} break
        }
        close $source
        if {$length eq ""} {
            error "scan_stitch: no chain 0 in $partition_list"
        }
        lappend partition_chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $partition_clock $length [$inst getName]]
    }
    foreach entry [lsort -integer -index 0 $partition_chains] {
        puts $report "chain [join $entry]"
        puts "scan_stitch: chain [lindex $entry 0] through [lindex $entry 5], [lindex $entry 4] flops"
    }
}

close $report
