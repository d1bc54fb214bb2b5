# ============================================================================
# cts_top.tcl : clock trunk and balanced branches of the top
# ============================================================================

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

set trunk_cell  BUFx16f_ASAP7_75t_L
set driver_cell BUFx16f_ASAP7_75t_L
set head_cell   BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [microns $x] [microns $y]]
}

set lanes {}
set recon ""
set sram_instances {}
foreach inst [macro_instances] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "ldec_lane"} {
        lappend lanes [list [lindex [pin_location [$inst findITerm clk]] 0] $inst]
    } elseif {$master_name eq "ldec_recon"} {
        set recon $inst
    } elseif {$master_name in $srams} {
        lappend sram_instances $inst
    }
}
set lanes [lmap entry [lsort -real -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4 || $recon eq "" || [llength $sram_instances] == 0} {
    error "cts_top: expected four lanes, the reconstruction unit and the buffer SRAMs"
}

set lane_bottom 1e9
foreach inst $lanes {
    set lane_bottom [expr {min($lane_bottom, [microns [[$inst getBBox] yMin]])}]
}
set sram_top 0
foreach inst $sram_instances {
    set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
}
set band_y [expr {($lane_bottom + $sram_top) / 2}]

# Taps under the lanes' clock pins, the H-tree's halves and centre between them
set tap_x [lmap inst $lanes {lindex [pin_location [$inst findITerm clk]] 0}]
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
                 [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

proc nearest_tap {x} {
    global tap_x
    set best 0
    for {set tap 1} {$tap < [llength $tap_x]} {incr tap} {
        if {abs($x - [lindex $tap_x $tap]) < abs($x - [lindex $tap_x $best])} {
            set best $tap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A buffer at x, y (um) fed from the net input, driving a new clock net
proc add_buffer {name cell x y input} {
    global block
    set inst [odb::dbInst_create $block [master $cell] $name]
    set net [odb::dbNet_create $block clknet_[regsub {^clk_} $name {}]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay stages stand right ahead of a branch's input pin, so the stage next
# to the pin is the last one added. Each branch keeps its own count. A
# partition's pin loads up to 21 fF, on which a BUFx4 stage added 59 ps on
# routed wires, so partitions take a strong stage whose delay hardly depends
# on the load.
set stage_cells {
    chain     BUFx4_ASAP7_75t_L
    partition BUFx12f_ASAP7_75t_L
    gate      BUFx2_ASAP7_75t_L
    ungated   BUFx2_ASAP7_75t_L
    sram      BUFx2_ASAP7_75t_L
}

proc insert_stage {branch} {
    global stage_cells stage_counts
    set pin  [dict get $branch input]
    set name [dict get $branch name]
    set cell [dict get $stage_cells [dict get $branch kind]]
    set count [dict get $stage_counts $name]
    set prefix [dict get $branch stage_prefix]
    lassign [pin_location $pin] x y
    set feed [$pin getNet]
    $pin disconnect
    set net [add_buffer ${prefix}_$count $cell $x $y $feed]
    $pin connect $net
    dict set stage_counts $name [expr {$count + 1}]
}

proc remove_stage {branch} {
    global block stage_counts
    set pin  [dict get $branch input]
    set name [dict get $branch name]
    set count [expr {[dict get $stage_counts $name] - 1}]
    set stage [$block findInst [dict get $branch stage_prefix]_$count]
    set net [$pin getNet]
    set feed [[$stage findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $pin connect $feed
    dict set stage_counts $name $count
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers, gates, SRAMs and partitions on the port's net
set clock_net [[$block findBTerm clk] getNet]
set register_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $iterm disconnect
    } elseif {[string match ICG* $master_name]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
foreach iterm [concat $register_pins $gate_pins] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Repeaters at equal spacing along a path of points, the last one at its end,
# at most this far apart (um). Returns the net that arrives at the end.
set trunk_step 120.0

proc repeat_along {prefix points input} {
    global trunk_cell trunk_step trunk_nets
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set count [expr {max(1, int(ceil($length / $trunk_step - 1e-6)))}]
    set spacing [expr {$length / $count}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$index * $spacing}]
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $segment + 1e-6} break
            set along [expr {$along - $segment}]
        }
        set fraction [expr {$segment > 0 ? $along / $segment : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set net [add_buffer ${prefix}_$index $trunk_cell $x $y $net]
        lappend trunk_nets $net
    }
    return $net
}

set trunk_nets [list $clock_net]

# The pin is on the north edge over the channel between the middle lanes.
# Its wire runs down the channel to the root at the H-tree's centre in the
# band, which runs between the lanes and the SRAM row.
set centre_net [add_buffer clk_root $trunk_cell $centre_x $band_y $clock_net]
lappend trunk_nets $centre_net

# H-tree: the centre feeds both halves, each half feeds two taps under the
# lanes' pins. Each tap feeds its lane and a chain that delays the top's own
# registers to the partitions' latency.
set tap_nets {}
set half_nets {}
foreach side {0 1} {
    set half_net [repeat_along clk_half_$side [list $centre_x $band_y [lindex $half_x $side] $band_y] $centre_net]
    lappend half_nets $half_net
    foreach tap [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lappend tap_nets [repeat_along clk_tap_$tap \
            [list [lindex $half_x $side] $band_y [lindex $tap_x $tap] $band_y] $half_net]
    }
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set branches {}
set stage_counts {}

proc add_branch {name kind tap input stage_prefix args} {
    global branches stage_counts
    lappend branches [dict create name $name kind $kind tap $tap input $input \
                          stage_prefix $stage_prefix {*}$args]
    dict set stage_counts $name 0
}

# Partitions: each lane's pin hangs on its tap. The reconstruction unit's
# pin is at its south-west corner, far below the band, so its branch leaves
# the H-tree one level up, at the east half.
proc partition_latency {master} {
    set file [open $::env(BUILD)/$master/${master}_slow.latency]
    set value [string trim [read $file]]
    close $file
    return $value
}

set lane_index 0
foreach inst $lanes {
    set pin [$inst findITerm clk]
    $pin connect [lindex $tap_nets $lane_index]
    add_branch [$inst getName] partition $lane_index $pin clkdly_[$inst getName] \
        pin $pin latency [partition_latency ldec_lane]
    incr lane_index
}

set pin [$recon findITerm clk]
lassign [pin_location $pin] x y
set recon_net [repeat_along clk_recon [list [lindex $half_x 1] $band_y [expr {$x - 2.0}] $band_y \
                   [expr {$x - 2.0}] $y] [lindex $half_nets 1]]
$pin connect $recon_net
add_branch [$recon getName] partition [nearest_tap $x] $pin clkdly_[$recon getName] \
    pin $pin latency [partition_latency ldec_recon]

# Register chain and driver at each tap
set register_nets {}
for {set tap 0} {$tap < 4} {incr tap} {
    set net [add_buffer clk_registers_$tap $driver_cell [lindex $tap_x $tap] $band_y [lindex $tap_nets $tap]]
    lappend register_nets $net
    lappend trunk_nets $net
    add_branch registers_$tap chain $tap [[$block findInst clk_registers_$tap] findITerm A] clk_chain_$tap
}

# Every clock gate is a branch, fed from its tap's register net. The placer
# leaves a gate at the edge of its registers, nearer its enable, so the gate
# moves to the middle of its registers' box, which shortens its tree.
set tree_nets {}
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lassign [pin_location $sink] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lassign [pin_location $iterm] x y
    set tap [nearest_tap $x]
    $iterm connect [lindex $register_nets $tap]
    set gated [[$inst findITerm GCLK] getNet]
    lappend tree_nets [$gated getName]
    add_branch [$inst getName] gate $tap $iterm clk_delay_gate[llength $tree_nets] start $gated
}

# Ungated registers of each tap are split by a grid of this pitch (um) into
# groups that each share one root at their centroid. One root for a whole
# tap gave trees of over 60 ps of skew.
set ungated_pitch 60.0
set groups {}
foreach iterm $register_pins {
    lassign [pin_location $iterm] x y
    set tap [nearest_tap $x]
    dict lappend groups [list $tap [expr {int(floor($x / $ungated_pitch))}] \
                             [expr {int(floor($y / $ungated_pitch))}]] $iterm
}
set index 0
foreach key [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $key]
    set tap [lindex $key 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set net [add_buffer clk_ungated_$index $head_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
                 [lindex $register_nets $tap]]
    move_pins $pins $net
    lappend tree_nets [$net getName]
    add_branch ungated_$index ungated $tap [[$block findInst clk_ungated_$index] findITerm A] \
        clk_delay_ungated_$index start $net
    incr index
}

# Each SRAM gets a head buffer at its pin, since the pin loads 25 fF
set index 0
foreach inst $sram_instances {
    set pin [$inst findITerm clk]
    lassign [pin_location $pin] x y
    set tap [nearest_tap $x]
    set net [add_buffer clk_sram_$index $head_cell $x $y [lindex $register_nets $tap]]
    $pin connect $net
    add_branch [$inst getName] sram $tap [[$block findInst clk_sram_$index] findITerm A] \
        clk_delay_sram_$index pin $pin
    incr index
}

# Branch inputs of each tap in clusters of this radius (um), each cluster
# driven over its own wire by a head at the tap, so that no net of the
# register side spans the whole region
set cluster_radius 25.0
for {set tap 0} {$tap < 4} {incr tap} {
    set inputs {}
    foreach branch $branches {
        if {[dict get $branch tap] == $tap && [dict get $branch kind] in {gate ungated sram}} {
            set input [dict get $branch input]
            lassign [pin_location $input] x y
            lappend inputs [list [expr {abs($x - [lindex $tap_x $tap]) + abs($y - $band_y)}] $x $y $input]
        }
    }
    set clusters {}
    foreach entry [lsort -real -index 0 $inputs] {
        lassign $entry distance x y input
        set found -1
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= 2 * $cluster_radius} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend clusters [list $x $y [list $input]]
        } else {
            lset clusters $found 2 end+1 $input
        }
    }
    set index 0
    foreach cluster $clusters {
        set net [add_buffer clk_cluster_${tap}_$index $trunk_cell [lindex $tap_x $tap] $band_y \
                     [lindex $register_nets $tap]]
        lappend trunk_nets $net
        move_pins [lindex $cluster 2] $net
        incr index
    }
}

# ----------------------------------------------------------------------------
# Rule and legal places
# ----------------------------------------------------------------------------

# Double spacing on the trunk, the taps and the cluster wires. The width
# stays at the minimum, because M4 and M5 allow only the widths of their
# width tables and shapes must be rectangles: at double width every joint
# made a non-rectangular shape, and run R6 stopped its detailed route with
# 44 such violations on M4 to M6 left after 20 iterations.
set ndr_widths {}
set ndr_spacings {}
foreach layer {M4 M5 M6 M7} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    lappend ndr_widths   $layer [microns [$tech_layer getWidth]]
    lappend ndr_spacings $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The trunk's drivers are legalized before the trees are built under them,
# and keep their places through later repair
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|trunk|half|tap|recon|registers|cluster)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Trees below the branches
# ----------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk stays as placed. The
# configuration clock has no trunk and gets a stock tree. The names go over
# as one plain string, since the tree builder splits it at spaces and a Tcl
# list would brace the escaped names of the gated nets.
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf BUFx8_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch latency
# ----------------------------------------------------------------------------

# Register clock pins below a net, through the tree's buffers
proc register_pins_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$iterm isClocked]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc late_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {1e12 * [$path arrival]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sinks of each branch, fixed once the trees are built
set branch_sinks {}
foreach branch $branches {
    set name [dict get $branch name]
    switch [dict get $branch kind] {
        gate - ungated { dict set branch_sinks $name [register_pins_below [dict get $branch start]] }
        sram - partition {
            set pin [dict get $branch pin]
            dict set branch_sinks $name [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
    }
}
for {set tap 0} {$tap < 4} {incr tap} {
    set pins {}
    foreach branch $branches {
        if {[dict get $branch tap] == $tap && [dict get $branch kind] in {gate ungated}} {
            lappend pins {*}[dict get $branch_sinks [dict get $branch name]]
        }
    }
    dict set branch_sinks registers_$tap $pins
    dict lappend branch_sinks registers {*}$pins
}

# Late arrival at the slow corner of the branch's registers, or of the
# partition's registers behind its pin
proc branch_level {branch} {
    global branch_sinks late_ratio route_corrections
    set name [dict get $branch name]
    set sinks [dict get $branch_sinks $name]
    if {![llength $sinks]} {
        return ""
    }
    set level [mean [lmap pin $sinks {late_arrival $pin}]]
    if {[dict get $branch kind] eq "partition"} {
        set level [expr {$level + $late_ratio * [dict get $branch latency]}]
    }
    if {[dict exists $route_corrections $name]} {
        set level [expr {$level + [dict get $route_corrections $name]}]
    }
    return $level
}
set route_corrections {}

# A partition's latency file holds the midpoint of its early and late
# arrivals, and the top's arrivals are read late, so the file's figure is
# scaled by the ratio of late to midpoint arrival on the top's registers.
proc measure_late_ratio {} {
    global branch_sinks late_ratio
    sta::worst_slack_cmd max
    set pins [dict get $branch_sinks registers]
    set late_ratio [expr {[mean [lmap pin $pins {late_arrival $pin}]] / [mean_clock_arrival clk slow]}]
}

proc report_branches {channel} {
    global branches branch_sinks stage_counts
    sta::worst_slack_cmd max
    set pins [dict get $branch_sinks registers]
    set top_mean [mean [lmap pin $pins {late_arrival $pin}]]
    puts $channel [format "%-52s %-9s %3s %5s %6s %8s %8s %8s %8s" \
        branch kind tap sinks stages min_ps level_ps max_ps offset_ps]
    foreach branch $branches {
        set name [dict get $branch name]
        set level [branch_level $branch]
        if {$level eq ""} continue
        set arrivals [lmap pin [dict get $branch_sinks $name] {late_arrival $pin}]
        puts $channel [format "%-52s %-9s %3d %5d %6d %8.1f %8.1f %8.1f %8.1f" $name [dict get $branch kind] \
            [dict get $branch tap] [llength $arrivals] [dict get $stage_counts $name] \
            [tcl::mathfunc::min {*}$arrivals] $level [tcl::mathfunc::max {*}$arrivals] [expr {$level - $top_mean}]]
    }
    set arrivals [lmap pin $pins {late_arrival $pin}]
    puts $channel [format "top registers, late at the slow corner: mean %.1f ps, %.1f to %.1f ps" \
        $top_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# A branch within this of its target (ps) is left alone, and a first guess
# of one delay stage sets how many stages a branch tries at once
set balance_tolerance 4.0
set stage_delay 20.0

proc change_stages {branch count} {
    for {set step 0} {$step < abs($count)} {incr step} {
        if {$count > 0} {
            insert_stage $branch
        } else {
            remove_stage $branch
        }
    }
}

# The reconstruction unit is clocked ahead of the top's registers. Its
# entropy outputs and its rec_valid into the symbol writer's gates want an
# earlier launch, and its entropy inputs want an earlier capture for hold,
# while only those inputs' setup wants a later one (run R5).
set branch_offsets {u_recon -12.0}

proc branch_target {branch target} {
    global branch_offsets
    set name [dict get $branch name]
    if {[dict exists $branch_offsets $name]} {
        return [expr {$target + [dict get $branch_offsets $name]}]
    }
    return $target
}

# Each round moves every branch that is off its target by the stages that
# its gap asks for, and undoes a move that leaves the branch no nearer. A
# branch whose move was undone tries one stage fewer in the next round.
proc balance {selected target} {
    global balance_tolerance stage_delay stage_counts
    set limits {}
    set changes 0
    for {set round 0} {$round < 8} {incr round} {
        sta::worst_slack_cmd max
        set moved {}
        foreach branch $selected {
            set name [dict get $branch name]
            set level [branch_level $branch]
            if {$level eq ""} continue
            set gap [expr {[branch_target $branch $target] - $level}]
            if {abs($gap) <= $balance_tolerance} continue
            set count [expr {max(1, round(abs($gap) / $stage_delay))}]
            if {[dict exists $limits $name]} {
                set count [expr {min($count, [dict get $limits $name])}]
            }
            if {$gap < 0} {
                set count [expr {-min($count, [dict get $stage_counts $name])}]
            }
            if {$count == 0} continue
            change_stages $branch $count
            lappend moved [list $branch $level $count]
            incr changes
        }
        puts [format "cts_top: round %d, target %.1f ps, %d branches moved" $round $target [llength $moved]]
        if {![llength $moved]} break
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set undone 0
        foreach entry $moved {
            lassign $entry branch before count
            set wanted [branch_target $branch $target]
            if {abs($wanted - [branch_level $branch]) >= abs($wanted - $before)} {
                change_stages $branch [expr {-$count}]
                dict set limits [dict get $branch name] [expr {abs($count) - 1}]
                incr undone
                incr changes -1
            }
        }
        if {$undone} {
            estimate_parasitics -placement
        }
    }
    return $changes
}

proc latest_level {selected} {
    sta::worst_slack_cmd max
    set levels {}
    foreach branch $selected {
        set level [branch_level $branch]
        if {$level ne ""} {
            lappend levels [expr {$level - [branch_target $branch 0.0]}]
        }
    }
    return [tcl::mathfunc::max {*}$levels]
}

proc branches_of {kinds {tap ""}} {
    global branches
    set found {}
    foreach branch $branches {
        if {[dict get $branch kind] in $kinds && ($tap eq "" || [dict get $branch tap] == $tap)} {
            lappend found $branch
        }
    }
    return $found
}

# Arrival at the output of a net's driver
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc tree_nets_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# An SRAM head hangs on the net of its tap's ungated trees within this
# distance (um) whose arrival lets the SRAM land nearest the tap's registers
# without passing them, so that it needs few delay stages. A gated tree is
# never used.
set hang_reach 50.0

proc hang_sram {branch target} {
    global hang_reach
    set pin [dict get $branch pin]
    set head_input [dict get $branch input]
    set head_delay [expr {[late_arrival "[[$pin getInst] getName]/clk"] - [net_arrival [$head_input getNet]]}]
    lassign [pin_location $pin] pin_x pin_y
    set best ""
    set best_arrival 0
    foreach root [branches_of ungated [dict get $branch tap]] {
        foreach net [tree_nets_below [dict get $root start]] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                }
            }
            set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
            set arrival [net_arrival $net]
            if {$distance <= $hang_reach && $arrival + $head_delay <= $target && $arrival > $best_arrival} {
                set best $net
                set best_arrival $arrival
            }
        }
    }
    if {$best ne ""} {
        $head_input disconnect
        $head_input connect $best
    }
}

proc balance_taps {} {
    set changes 0
    for {set tap 0} {$tap < 4} {incr tap} {
        set selected [branches_of {gate ungated sram} $tap]
        if {[llength $selected]} {
            incr changes [balance $selected [latest_level [branches_of {gate ungated} $tap]]]
        }
    }
    return $changes
}

# Branches of one tap against the tap's latest register branch, with the
# SRAMs hung on the ungated tree before they are trimmed
for {set tap 0} {$tap < 4} {incr tap} {
    set selected [branches_of {gate ungated} $tap]
    if {[llength $selected]} {
        balance $selected [latest_level $selected]
    }
}
sta::worst_slack_cmd max
foreach branch [branches_of sram] {
    hang_sram $branch [latest_level [branches_of {gate ungated} [dict get $branch tap]]]
}
foreach inst [$block getInsts] {
    if {![string match clk_cluster_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
estimate_parasitics -placement
balance_taps

# Taps and partitions against the latest of them, which sets the level of
# the whole tree
measure_late_ratio
set selected [branches_of {chain partition}]
set level [latest_level $selected]
balance $selected $level

# Once legal, the stages stand apart and their wires have grown, so every
# branch below the chains is trimmed against that level again after
# legalization, until a pass changes nothing. The level stays, so that a
# branch pushed late by legalization does not raise the others.
for {set pass 1} {$pass <= 3} {incr pass} {
    global_connect
    detailed_placement

    # Legalizing later stages moved the trees' buffers and shifted branches
    # by up to 10 ps, so every clock cell stays where the first pass put it
    foreach inst [$block getInsts] {
        if {[regexp {^(clk_|clkdly_|clkbuf_|clkload)} [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    estimate_parasitics -placement
    measure_late_ratio
    set changes [balance [branches_of {gate ungated sram partition}] $level]
    puts "cts_top: pass $pass changed $changes branches"
    if {!$changes} break
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# On a global route the trunk's long wires and the reconstruction unit's
# branch came out up to 45 ps faster than estimated, and the widest gated
# trees up to 25 ps slower, so branches matched on estimated wires ended
# 30 ps apart. Each branch is therefore measured once on a global route,
# with the adjustments of the global route stage, and trimmed on estimated
# wires against the routed mean, less its own difference between the two.
# The route only serves the measurement. The global route stage routes anew.
dict for {layer adjustment} {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
measure_late_ratio
set selected [branches_of {gate ungated sram partition}]
set routed [lmap branch $selected {branch_level $branch}]
set routed_mean [branch_level [dict create name registers kind chain]]

estimate_parasitics -placement
measure_late_ratio
foreach branch $selected level $routed {
    if {$level ne ""} {
        dict set route_corrections [dict get $branch name] [expr {$level - [branch_level $branch]}]
    }
}
set changes [balance $selected $routed_mean]
puts "cts_top: routed pass changed $changes branches"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Levels on estimated wires alone
set route_corrections {}
estimate_parasitics -placement
set report [open $build/cts_top.txt w]
report_branches $report
close $report
puts [exec cat $build/cts_top.txt]
