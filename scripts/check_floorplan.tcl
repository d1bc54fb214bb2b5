# ============================================================================
# check_floorplan.tcl : placed level against its floorplan targets
# ============================================================================

# Usage: LEVEL=ldec_lane ODB=build/ldec_lane/place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set odb   $::env(ODB)
set failures 0
set checks   0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc expect {condition message} {
    global checks
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Level      utilization, width over height, top signal layer
set targets {
    ldec_lane  {52 2.0 M5}
    ldec_recon {58 0.5 M6}
    ldec_top   {{} 2.5 M7}
}

# Port pattern, edge, allowed layers
set pin_rules {
    ldec_lane {
        * south {M3 M5}
    }
    ldec_recon {
        ent_*     east  {M4 M6}
        idx_*     east  {M4 M6}
        sym_*     east  {M4 M6}
        rc_*      west  {M4 M6}
        tbl_*     west  {M4 M6}
        clk       west  {M4 M6}
        scan_*    west  {M4 M6}
        test_mode west  {M4 M6}
        rec_*     south {M5}
        lat_*     south {M5}
        rst_n     south {M5}
    }
    ldec_top {
        hyp_*  north {M7}
        wgt_*  north {M7}
        clk    north {M7}
        ent_*  east  {M4 M6}
        lat_*  south {M5 M7}
        *      west  {M4 M6}
    }
}

# Macro name pattern, orientation
set orientation_rules {
    ldec_lane {
        u_wbank0/* MY
        u_wbank1/* R0
    }
    ldec_recon {}
    ldec_top {
        u_lane*    R0
        u_recon    R0
        u_hbuf0/*  MY  u_hbuf1/*  R0  u_hbuf2/*  MY  u_hbuf3/*  R0
        u_sbuf0/*  MY  u_sbuf1/*  R0  u_sbuf2/*  MY  u_sbuf3/*  R0
        u_sbuf4/*  MY  u_sbuf5/*  R0  u_sbuf6/*  MY  u_sbuf7/*  R0
    }
}

if {![dict exists $targets $level]} {
    puts "FAIL  unknown level $level"
    exit 1
}
lassign [dict get $targets $level] utilization_target aspect_target top_layer

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file exists $odb]} {
    puts "FAIL  no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
if {[$block getName] ne $level} {
    puts "FAIL  $odb holds [$block getName], not $level"
    exit 1
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set top_routing [$tech findLayer $top_layer]

set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - $aspect_target) <= 0.01 * $aspect_target} \
    [format "outline %.3f x %.3f um, width over height %.3f (target %.2f)" $die_width $die_height $aspect $aspect_target]

# The outline is sized for the starting utilization, and repair may add a
# few points during placement
if {$utilization_target ne ""} {
    expect {$utilization >= $utilization_target - 1.0 && $utilization <= $utilization_target + 5.0} \
        [format "utilization %.1f%% (start %d%%, at most 5 points of growth)" $utilization $utilization_target]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
    global die_width die_height
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y <= 0.5}                  { return south }
    if {$y >= $die_height - 0.5}    { return north }
    if {$x <= 0.5}                  { return west }
    if {$x >= $die_width - 0.5}     { return east }
    return inside
}

set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set rule {}
    foreach {pattern edge layers} [dict get $pin_rules $level] {
        if {[string match $pattern $name]} {
            set rule [list $edge $layers]
            break
        }
    }
    if {$rule eq ""} {
        lappend wrong_pins "$name without a rule"
        continue
    }
    lassign $rule edge layers
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend wrong_pins "$name unplaced"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [pin_edge $box]
            if {$side ne $edge || $layer ni $layers} {
                lappend wrong_pins "$name $side $layer"
            }
        }
    }
}
expect {[llength $wrong_pins] == 0} \
    "$signal_pins signal pins on their edges and layers[expr {[llength $wrong_pins] ? ": [lrange $wrong_pins 0 5]" : ""}]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach {pattern orientation} [dict get $orientation_rules $level] {
    set matched 0
    foreach inst $macros {
        if {![string match $pattern [$inst getName]]} continue
        incr matched
        expect {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
            "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] (want $orientation, fixed)"
    }
    expect {$matched > 0} "macro $pattern present"
}

# No cell within 2 um of a macro, where the rows are cut for pin access
set halo [ord::microns_to_dbu 2.0]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            lappend intruders "[$cell getName] by [$inst getName]"
        }
    }
}
expect {[llength $intruders] == 0} \
    "no cell in a macro's 2 um keep-out[expr {[llength $intruders] ? ": [lrange $intruders 0 3]" : ""}]"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

if {$level eq "ldec_lane"} {
    # Weight banks at the north edge, pins facing each other across the channel
    set west [[find_inst u_wbank0/u_ram] getBBox]
    set east [[find_inst u_wbank1/u_ram] getBBox]
    expect {[um [expr {[$core yMax] - [$west yMax]}]] < 0.5 && [um [expr {[$core yMax] - [$east yMax]}]] < 0.5} \
        "weight banks at the north edge of the core"
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    expect {$channel > 4.0 && $channel <= 12.0} [format "weight bank channel %.2f um (at most 12)" $channel]
}

if {$level eq "ldec_top"} {
    # Lanes in one row along the north edge, channels of 8 to 12 um
    set lanes {}
    foreach index {0 1 2 3} {
        lappend lanes [[find_inst u_lane$index] getBBox]
    }
    set row_y [[lindex $lanes 0] yMin]
    foreach box $lanes {
        expect {[$box yMin] == $row_y} "u_lane[lsearch $lanes $box] in the lane row"
    }
    expect {[um [expr {[$die yMax] - [[lindex $lanes 0] yMax]}]] <= 12.0} "lane row along the north edge"
    foreach index {0 1 2} {
        set channel [um [expr {[[lindex $lanes [expr {$index + 1}]] xMin] - [[lindex $lanes $index] xMax]}]]
        expect {$channel >= 7.9 && $channel <= 12.0} [format "channel u_lane%d to u_lane%d %.2f um" $index [expr {$index + 1}] $channel]
    }

    # Reconstruction unit on the east edge under lane 3
    set recon [[find_inst u_recon] getBBox]
    set lane3 [lindex $lanes 3]
    set east_gap [um [expr {[$die xMax] - [$recon xMax]}]]
    expect {abs($east_gap - 6.0) <= 0.5} [format "u_recon %.2f um from the east edge (6)" $east_gap]
    set under_gap [um [expr {[$lane3 yMin] - [$recon yMax]}]]
    expect {[$recon xMin] >= [$lane3 xMin] && $under_gap >= 0 && $under_gap <= 12.0} \
        [format "u_recon under u_lane3, channel %.2f um" $under_gap]

    # Buffer SRAMs in one row under lanes 1 and 2, pairs facing their channel
    set pairs {{u_hbuf0 u_hbuf1} {u_hbuf2 u_hbuf3} {u_sbuf0 u_sbuf1}
               {u_sbuf2 u_sbuf3} {u_sbuf4 u_sbuf5} {u_sbuf6 u_sbuf7}}
    set sram_y ""
    foreach pair $pairs {
        lassign $pair west_name east_name
        set west [[find_inst $west_name/u_ram] getBBox]
        set east [[find_inst $east_name/u_ram] getBBox]
        if {$sram_y eq ""} {
            set sram_y [$west yMin]
        }
        expect {[$west yMin] == $sram_y && [$east yMin] == $sram_y} "$west_name and $east_name in the SRAM row"
        expect {[$west xMin] >= [[lindex $lanes 1] xMin] && [$east xMax] <= [[lindex $lanes 2] xMax]} \
            "$west_name and $east_name under lanes 1 and 2"
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        expect {$channel > 4.0 && $channel <= 12.0} [format "%s/%s pin channel %.2f um" $west_name $east_name $channel]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Supplies: a lane and the reconstruction unit stay below M7 and M6 straps
# as their pins; only the top has M8 and M9, and those carry power alone.
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
set highest [dict get {ldec_lane M5 ldec_recon M6 ldec_top M9} $level]
set above {}
foreach layer $supply_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $highest] getRoutingLevel]} {
        lappend above $layer
    }
}
expect {[llength $supply_layers] > 0 && [llength $above] == 0} "supply layers $supply_layers, none above $highest"
if {$level eq "ldec_top"} {
    expect {"M8" in $supply_layers && "M9" in $supply_layers} "power mesh on M8 and M9"
}

# Signals: no pin above the level's top layer, and the flow's own setting
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
expect {[llength $high_pins] == 0} "no signal pin above $top_layer"

set settings [file join [file dirname [info script]] .. flow scripts settings.tcl]
set source [open $settings]
set text [read $source]
close $source
set layer_setting [regexp "\\m$level\\s+.$top_layer\\M" $text]
expect {$layer_setting} "flow settings route $level up to $top_layer"
expect {[regexp {set_routing_layers -signal M2-\$top_layer -clock M4-\$top_layer} $text]} \
    "flow settings bound signal and clock routing by the level's top layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain, scan input, scan output, clock port or partition instance
set chain_rules {
    ldec_lane  {{0 scan_in    scan_out    clk}}
    ldec_recon {{0 scan_in    scan_out    clk}}
    ldec_top   {{0 scan_in[0] scan_out[0] clk}
                {1 scan_in[1] scan_out[1] cfg_clk}
                {2 scan_in[2] scan_out[2] u_recon}
                {3 scan_in[3] scan_out[3] u_lane0}
                {4 scan_in[4] scan_out[4] u_lane1}
                {5 scan_in[5] scan_out[5] u_lane2}
                {6 scan_in[6] scan_out[6] u_lane3}}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Clock port and edge of a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set falling [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return "[[lindex $ports 0] getName] [expr {$falling ? "fall" : "rise"}]"
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[is_buffer $gate]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set falling [expr {!$falling}]
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return "none"
}

# Flop that drives D through buffers and inverters only, if any
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[is_flop $source]} {
            return $source
        }
        break
    }
    return ""
}

# Scan loads of a net, through buffers: SI pins, partition scan inputs and
# output ports
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
                lappend loads [list flop $inst]
            } elseif {$pin eq "scan_in" && [[$inst getMaster] getType] eq "BLOCK"} {
                lappend loads [list partition $inst]
            }
        }
    }
    return $loads
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^DFF} $master]} {
        lappend plain_flops $inst
    }
}
set clock_of {}
foreach inst [concat $scan_flops $plain_flops] {
    dict set clock_of $inst [clock_root $inst]
}
set first_stages {}
foreach inst [concat $scan_flops $plain_flops] {
    set source [data_source $inst]
    if {$source ne "" && [lindex [dict get $clock_of $source] 0] ne [lindex [dict get $clock_of $inst] 0]} {
        dict set first_stages $inst [$source getName]
    }
}

set on_chain {}
set traced {}
foreach rule [dict get $chain_rules $level] {
    lassign $rule chain input output domain
    set problems {}
    set order {}
    set input_port [$block findBTerm $input]
    if {$input_port eq "NULL" || [$input_port getNet] eq "NULL"} {
        expect {0} "chain $chain: no port $input"
        continue
    }
    set net [$input_port getNet]
    set reached ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set last [expr {[llength $order] ? [[lindex $order end] getName] : $input}]
            lappend problems "[llength $loads] scan loads after $last"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set reached $target
            break
        }
        if {$kind eq "partition"} {
            if {[$target getName] ne $domain} {
                lappend problems "enters [$target getName], not $domain"
                break
            }
            lappend order $target
            set net [[$target findITerm scan_out] getNet]
            if {$net eq "NULL"} {
                lappend problems "[$target getName]/scan_out unconnected"
                break
            }
            continue
        }
        if {[dict exists $on_chain $target]} {
            lappend problems "[$target getName] met twice"
            break
        }
        dict set on_chain $target $chain
        lappend order $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$target getName]/QN unconnected"
            break
        }
    }
    expect {[llength $problems] == 0 && $reached eq $output} \
        "chain $chain runs from $input to $output through SI and QN[expr {[llength $problems] ? ": [lrange $problems 0 2]" : ", reached '$reached'"}]"

    if {[string match u_* $domain]} {
        expect {[llength $order] == 1} "chain $chain passes through $domain alone"
        dict set traced $chain [list $input $output $domain 0]
        continue
    }

    set clocks {}
    set synchronizers {}
    foreach inst $order {
        dict incr clocks [dict get $clock_of $inst]
        if {[dict exists $first_stages $inst]} {
            lappend synchronizers "[$inst getName] from [dict get $first_stages $inst]"
        }
    }
    expect {[dict keys $clocks] eq [list "$domain rise"]} \
        "chain $chain: [llength $order] flops, clocks [dict keys $clocks] (want $domain rise)"
    expect {[llength $synchronizers] == 0} \
        "chain $chain holds no synchronizer first stage[expr {[llength $synchronizers] ? ": [lrange $synchronizers 0 2]" : ""}]"
    dict set traced $chain [list $input $output $domain [llength $order]]
}

set stray {}
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} {
        lappend stray [$inst getName]
    }
}
expect {[llength $stray] == 0} \
    "every one of [llength $scan_flops] scan flops on a chain[expr {[llength $stray] ? ": [llength $stray] not, [lrange $stray 0 2]" : ""}]"

# Plain flops: reset synchronizers (asynchronous clear) and synchronizer
# first stages only
set unscanned {}
foreach inst $plain_flops {
    if {![regexp {^DFFASR} [[$inst getMaster] getName]] && ![dict exists $first_stages $inst]} {
        lappend unscanned [$inst getName]
    }
}
expect {[llength $unscanned] == 0} \
    "[llength $plain_flops] plain flops, each with an asynchronous clear or a synchronizer first stage[expr {[llength $unscanned] ? ": [lrange $unscanned 0 2]" : ""}]"

# The chain list beside the database, which the shift simulation reads
set chain_list [file join [file dirname $odb] scan_chains.txt]
if {![file exists $chain_list]} {
    expect {0} "chain list $chain_list present"
} else {
    set source [open $chain_list]
    set listed {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> chain input output clock length]} {
            dict set listed $chain [list $input $output $clock $length]
        }
    }
    close $source
    dict for {chain entry} $traced {
        lassign $entry input output domain length
        set want [list $input $output $domain $length]
        if {[string match u_* $domain]} {
            set want [list $input $output clk]
            set entry_listed [expr {[dict exists $listed $chain] ? [lrange [dict get $listed $chain] 0 2] : "none"}]
        } else {
            set entry_listed [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : "none"}]
        }
        expect {$entry_listed eq $want} "chain $chain listed as '[join $entry_listed]' (traced '[join $want]')"
    }
    expect {[dict size $listed] == [dict size $traced]} "[dict size $listed] chains listed, [dict size $traced] traced"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "%d passed, %d failed" [expr {$checks - $failures}] $failures]
if {$failures > 0 || $checks == 0} {
    exit 1
}
