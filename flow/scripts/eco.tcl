# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_repeaters.tcl]

set eco_script [file normalize [info script]]
set started    [clock seconds]

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------

# Extraction rewrites the wires of the loaded database and drops the router's
# patches, so a database that is still to be written is extracted in a
# session of its own (ECO_EXTRACT names the database, ECO_SPEF the result).
if {[info exists ::env(ECO_SPEF)]} {
    read_db $::env(ECO_EXTRACT)
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}

proc extract_apart {odb spef} {
    global eco_script build
    set saved_corners $::env(CORNERS)
    set ::env(ECO_EXTRACT) $odb
    set ::env(ECO_SPEF)    $spef
    set ::env(CORNERS)     slow
    set failed [catch {
        exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) $eco_script \
            > $build/eco_extract.log 2>@1
    } message]
    unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
    set ::env(CORNERS) $saved_corners
    if {$failed || ![file exists $spef]} {
        error "eco: extraction of $odb failed, see $build/eco_extract.log ($message)"
    }
}

# ----------------------------------------------------------------------------
# Limits and margins
# ----------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps at the typical corner, which
# this session does not load. The slow corner reads about 13% above it, so
# holding the slow corner to 60 ps leaves that as margin.
set clock_slew_target 60.0

# Margins for what the new routes of the changed nets add
set slew_margin_pct  5
set setup_margin_ps  8
set hold_margin_ps   8

# The cells' Liberty limit on a pin's slew is 320 ps. The rounds hold pins
# to 97% of it: the top's run R12 ended its second round with one pin over
# in the round's own reading, and sign-off S17 read a broadcast driver at
# 320.01 ps. Pins up to 3% under the limit are repaired in the same round.
set data_slew_limit_ps [expr {0.97 * 320.0}]

# Share of the instances that a round may add, resize or move
set touch_budget_pct 3.0

# A miss must shrink by more than this to count as better (ps)
set slack_tolerance  0.5

# Rerouting the changed nets moves the coupling of paths that the round did
# not touch. On the top's run R7 a round that cut the fast-corner hold miss
# from 44.8 to 15.8 ps and the slew misses from 126 to 43 moved an untouched
# input path by 0.6 ps of setup. A miss may grow by up to this much when the
# sum of the timing misses shrinks (ps).
set regrowth_ps      2.0

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc load_timing {spef} {
    global corners
    set_flow_layers
    foreach each $corners {
        read_spef -corner $each $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
    set_max_transition $::data_slew_limit_ps [current_design]
}

proc eco_figures {} {
    global corners clock_slew_target
    set figures {}
    foreach each $corners {
        dict set figures setup_ps_$each [corner_slack $each max]
        dict set figures hold_ps_$each  [corner_slack $each min]
    }
    dict set figures slew_violations        [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    set worst 0.0
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_slew_target} {
            incr over
        }
    }
    dict set figures clock_pin_slew_ps $worst
    dict set figures clock_pins_over   $over
    return $figures
}

# Misses as positive numbers, zero where a figure is met
proc eco_misses {figures} {
    set misses {}
    dict for {name value} $figures {
        if {[string match *_ps_* $name]} {
            dict set misses $name [expr {max(0.0, -$value)}]
        } elseif {$name ne "clock_pin_slew_ps"} {
            dict set misses $name $value
        }
    }
    return $misses
}

proc drc_count {report} {
    if {![file exists $report]} {
        return n/a
    }
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $stream
    return $count
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Slow signal nets and gate enables
# ----------------------------------------------------------------------------

# A name from a report, with or without escaped brackets, or NULL for a port
proc find_iterm {name} {
    set block [ord::get_db_block]
    foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
        set iterm [$block findITerm $form]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    if {[$block findBTerm $name] ne "NULL"} {
        return NULL
    }
    error "eco: pin $name is not in the database"
}

# Next drive strength of the same function and threshold, outside the
# flow's dont-use list
proc drive_of {name} {
    if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)(f?)_(ASAP7_75t_[A-Z]+)$} $name match base drive fast tail]} {
        return ""
    }
    set value [string map {p .} $drive]
    if {[string match .* $value]} {
        set value 0$value
    }
    return [list "$base $fast $tail" $value]
}

proc stronger_master {master} {
    global dont_use
    lassign [drive_of [$master getName]] family drive
    if {$family eq ""} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            lassign [drive_of $name] other value
            if {$other ne $family || $value <= $drive} continue
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {$barred || [llength [$candidate getMTerms]] != [llength [$master getMTerms]]} continue
            if {$best eq "NULL" || $value < $best_drive} {
                set best $candidate
                set best_drive $value
            }
        }
    }
    return $best
}

# repair_design judges a net by its placement estimate. On the top's run R9
# that read 130 ps at the far loads of the broadcast's select nets, whose
# extracted wires read 387 ps, so the nets were counted as repaired and left
# as they were. A signal net that is still over the limit on its extracted
# wires gets a buffer for the loads beyond the widest gap between them,
# placed halfway between the driver and their centre. A single load within
# repeat_reach gets a stronger driver instead, since on R10 such nets of
# 26 um missed by up to 9.3 ps behind a NOR2x1 and an INVx2.
proc split_slow_nets {prefix} {
    global build repeat_reach
    set report $build/eco_slew_${prefix}.txt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set nets {}
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line match pin]} {
            error "eco: unparsed line in $report: $line"
        }
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
        }
    }
    close $stream

    set splits 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0
            || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
            puts "eco: net $name is driven by a port or a block, or drives a port, left as it is"
            continue
        }

        # A single load gets a repeater halfway along its wire
        lassign [$driver getAvgXY] ok driver_x driver_y
        if {[llength $loads] == 1} {
            lassign [lindex $loads 0] iterm load_x load_y
            set length [ord::dbu_to_microns [expr {int(abs($load_x - $driver_x) + abs($load_y - $driver_y))}]]
            if {$length <= $repeat_reach} {
                set inst [$driver getInst]
                set stronger [stronger_master [$inst getMaster]]
                if {$stronger eq "NULL"} {
                    puts [format "eco: net %s has one load %.1f um away and no stronger driver, left as it is" \
                              $name $length]
                    continue
                }
                set weaker [[$inst getMaster] getName]
                $inst swapMaster $stronger
                est::estimate_parasitic_net [get_nets $name]
                puts [format "eco: driver %s of net %s (one load %.1f um away) sized from %s to %s" \
                          [$inst getName] $name $length $weaker [$stronger getName]]
                incr ::drivers_sized
                continue
            }
            $iterm disconnect
            set branch [place_buffer ${prefix}_slew_$splits BUFx6f_ASAP7_75t_L $net \
                            [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
            $iterm connect $branch
            foreach each [list $name [$branch getName]] {
                est::estimate_parasitic_net [get_nets $each]
            }
            puts [format "eco: net %s repeated halfway along %.1f um by %s" $name $length ${prefix}_slew_$splits]
            incr splits
            continue
        }

        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set gap -1
        set cut 1
        for {set i 1} {$i < [llength $loads]} {incr i} {
            set step [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
            if {$step > $gap} {
                set gap $step
                set cut $i
            }
        }
        set low  [lrange $loads 0 [expr {$cut - 1}]]
        set high [lrange $loads $cut end]
        set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
        set split_at [expr {([lindex $low end $axis] + [lindex $high 0 $axis]) / 2.0}]
        set far [expr {$driver_at <= $split_at ? $high : $low}]

        set sum_x 0
        set sum_y 0
        foreach load $far {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set count [llength $far]
        set branch [place_buffer ${prefix}_slew_$splits BUFx6f_ASAP7_75t_L $net \
                        [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]]
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        foreach each [list $name [$branch getName]] {
            est::estimate_parasitic_net [get_nets $each]
        }
        puts "eco: $count of [llength $loads] loads of $name moved to ${prefix}_slew_$splits"
        incr splits
    }
    return $splits
}

# ----------------------------------------------------------------------------
# Clock offsets
# ----------------------------------------------------------------------------

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay stages of a partition's branch, the one next to the pin first
proc partition_stages {pin} {
    set stages {}
    set net [$pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkdly_* [$driver getName]]} break
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    return $stages
}

proc partition_offset {inst late_ratio top_mean} {
    set master [[$inst getMaster] getName]
    set file [open $::env(BUILD)/$master/${master}_slow.latency]
    set latency [string trim [read $file]]
    close $file
    return [expr {[late_arrival [$inst getName]/clk] + $late_ratio * $latency - $top_mean}]
}

# The clock stage matched each partition's pin on estimated wires, and on the
# top's run R10 the lanes' registers ended 19 to 37 ps after the top's mean on
# extracted ones. A partition that is late by more than half a stage is
# brought nearer the top's mean by taking delay stages off its branch. A
# partition's latency file holds the midpoint of its early and late
# arrivals, so it is scaled by the ratio of late to midpoint arrival on the
# top's registers. The reconstruction unit keeps the clock stage's offset,
# which its entropy inputs need for hold.
set partition_targets {u_recon -12.0}

proc balance_partition_clocks {} {
    global partition_targets blocks
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set registers [all_registers -clock_pins]
    set top_mean [mean_of [lmap pin $registers {late_arrival [get_full_name $pin]}]]
    set late_ratio [expr {$top_mean / [mean_clock_arrival clk slow]}]
    set changes 0
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ni $blocks} continue
        set pin [$inst findITerm clk]
        set name [$inst getName]
        set target [expr {[dict exists $partition_targets $name] ? [dict get $partition_targets $name] : 0.0}]
        set before [partition_offset $inst $late_ratio $top_mean]
        set offset $before
        while {1} {
            set stages [partition_stages $pin]
            set gap [expr {$offset - $target}]
            if {$gap > 0 && [llength $stages]} {
                set stage [lindex $stages 0]
                set feed [[$stage findITerm A] getNet]
                set net [$pin getNet]
                set delay [expr {[late_arrival [$stage getName]/Y] - [late_arrival [$stage getName]/A]}]
                if {$gap < $delay / 2} break
                set stage_name [$stage getName]
                $pin disconnect
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $net
                $pin connect $feed
                est::estimate_parasitic_net [get_nets [$feed getName]]
                set offset [partition_offset $inst $late_ratio $top_mean]
                incr changes
                puts [format "eco: stage %s taken off %s, offset %.1f ps" $stage_name $name $offset]
            } else {
                break
            }
        }
        puts [format "eco: partition %s clock offset %.1f ps, now %.1f ps (target %.1f)" $name $before $offset $target]
    }
    return $changes
}

# A clock gate is clocked at the top of its branch, ahead of its registers,
# so its enable has the least time of any input of its cone. On the top's
# run R10 the enable of u_weight_dealer/u_in_gate, from the port wgt_valid,
# missed by 8.3 ps against the RVT gate's setup time of about 70 ps. A gate
# whose enable misses the setup margin is swapped to the next faster
# threshold voltage while that adds to the enable's slack (LVT about 15 ps
# and SLVT about 25 ps less setup time at the slow corner). A delay stage
# ahead of the gate's clock pin was not used, since it moves the gate's
# registers later, and on R10 those of u_in_gate capture ports 29 ps after
# the top's mean against sign-off's port-skew limit of 46 ps.
proc faster_gate {master} {
    set name [$master getName]
    foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$slower $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $slower]]$faster]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Input ports with a far buffer
# ----------------------------------------------------------------------------

# buffer_ports leaves out an input whose only load is a buffer already, and
# the timing-driven placer may have put that buffer far from the pin. Then
# the port's driver, which sign-off sets to a BUFx2, drives the whole wire: on
# the top's run R15, lat_ready's only load was a BUFx12f 96 um from its pin,
# 89.2 ps of port delay at the slow corner on global-route wires, and the
# port's paths into all 256 latents-out registers missed by up to 55.7 ps.
# An input whose only load is a buffer farther than repeat_reach from its
# pin, and whose slack is under the setup margin, gets that buffer moved next
# to the pin, inside the core, so that the buffer drives the wire.
proc move_port_buffers {margin} {
    global repeat_reach
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moves 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set load [lindex $iterms 0]
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue

        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$load getAvgXY] ok load_x load_y
        set length [ord::dbu_to_microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
        if {$length <= $repeat_reach} continue

        set pin [get_pins -quiet [$inst getName]/A]
        if {[llength $pin] != 1} {
            error "eco: no timing pin for [$inst getName]/A"
        }
        set slack [get_property $pin slack_max]
        if {$slack >= $margin} continue

        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y))}]
        $inst setLocation $x $y
        foreach each [list [$net getName] [[[$inst findITerm Y] getNet] getName]] {
            est::estimate_parasitic_net [get_nets $each]
        }
        sta::delays_invalid
        puts [format "eco: buffer %s of port %s (%.1f ps, %.1f um from the pin) moved to the pin, slack now %.1f ps" \
                  [$inst getName] [$bterm getName] $slack $length [get_property $pin slack_max]]
        incr moves
    }
    return $moves
}

proc speed_gate_enables {margin} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [get_pins -quiet [$inst getName]/ENA]
        if {[llength $pin] != 1} {
            error "eco: no timing pin for [$inst getName]/ENA"
        }
        set slack [get_property $pin slack_max]
        set before $slack
        set original [[$inst getMaster] getName]
        while {$slack < $margin} {
            set slower [$inst getMaster]
            set faster [faster_gate $slower]
            if {$faster eq "NULL"} break
            $inst swapMaster $faster
            set next [get_property $pin slack_max]
            if {$next <= $slack} {
                $inst swapMaster $slower
                break
            }
            set slack $next
        }
        if {$slack > $before} {
            puts [format "eco: clock gate %s swapped from %s to %s, enable slack %.1f to %.1f ps" \
                      [$inst getName] $original [[$inst getMaster] getName] $before $slack]
            incr swapped
        }
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Routed database and its parasitics
# ----------------------------------------------------------------------------

# A round starts from the routed database, or from the previous round's
# database (ECO_INPUT) with that round's router report (ECO_INPUT_DRC)
set eco_input     [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]
set eco_input_drc [expr {[info exists ::env(ECO_INPUT_DRC)] ? $::env(ECO_INPUT_DRC) : "$build/droute_drc.rpt"}]

# New cells of the second round are named apart from the first round's
set round_prefix  [expr {[info exists ::env(ECO_INPUT)] ? "eco2" : "eco"}]

file delete $build/eco.odb $build/eco_report.txt
set before_spef $build/eco_before.spef
extract_apart $eco_input $before_spef

read_db $eco_input
set block [ord::get_db_block]
load_timing $before_spef

set before [eco_figures]
set drc_before [drc_count $eco_input_drc]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc write_eco_report {after result counts} {
    global build before drc_before started eco_input
    set report [open $build/eco_report.txt w]
    puts $report "ECO round on [file tail $eco_input], clock period $::env(CLK_PERIOD) ps"
    puts $report "Functional SDC with scan_en and test_mode free, clock pin slew at the slow corner"
    puts $report ""
    puts $report [format "%-26s %10s %10s" figure before after]
    dict for {name value} $before {
        set later [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
        if {[string is double -strict $later]} {
            set later [format %.1f $later]
        }
        puts $report [format "%-26s %10.1f %10s" $name $value $later]
    }
    set drc_after [expr {[dict exists $counts drc_after] ? [dict get $counts drc_after] : ""}]
    puts $report [format "%-26s %10s %10s" drc_violations $drc_before $drc_after]
    puts $report ""
    dict for {name value} $counts {
        if {$name eq "drc_after"} continue
        puts $report [format "%-26s %s" $name $value]
    }
    puts $report [format "%-26s %d s" run_time [expr {[clock seconds] - $started}]]
    puts $report [format "%-26s %s" result $result]
    close $report
    puts [exec cat $build/eco_report.txt]
}

proc write_through {after reason counts} {
    global build eco_input
    file copy -force $eco_input $build/eco.odb
    write_eco_report $after "[file tail $eco_input] written through unchanged, $reason" $counts
    exit
}

set misses_before [eco_misses $before]
set missing 0
dict for {name value} $misses_before {
    if {$value > 0} {
        set missing 1
    }
}
if {!$missing} {
    write_through {} "nothing to repair" {}
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_signature $net]
}

# Untouched nets keep their extracted parasitics, and the nets that repair
# changes are estimated from placement
est::set_parasitics_src placement

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The leaves are split after the electrical repair, which sets up the
# estimator that the new and shortened nets need.
source [file join [file dirname $eco_script] clock_leaves.tcl]
set leaf_splits [split_slow_leaves $clock_slew_target $round_prefix]
sta::delays_invalid

set partition_stages_removed [balance_partition_clocks]
sta::delays_invalid
set gates_swapped [speed_gate_enables $setup_margin_ps]
sta::delays_invalid
set port_buffers_moved [move_port_buffers $setup_margin_ps]

set drivers_sized 0
set net_splits [split_slow_nets $round_prefix]
set enable_repeats [repeat_gate_enables $round_prefix $setup_margin_ps]
global_connect
sta::delays_invalid

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# No buffer removal: the nets that this round has made so far (repeaters,
# leaf splits, electrical repair) have no global route until the round is
# routed, and removing a buffer merges the routes of its two nets, which
# stopped the top's round with GRT-0703 (no segment at the buffer's pin)
repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent 1 -max_utilization 80 \
    -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 1 -max_utilization 80
global_connect

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
set new_cells {}
set resized_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend new_cells $inst
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        incr resized_count
    }
}

# A round that adds or resizes many cells routes every signal net again from
# the guides. On the top's run R8, 762 changed cells left 47 M2 violations
# after 64 incremental iterations, while the full detailed route of the same
# database had ended clean, and an incremental iteration there took 21 of the
# full route's 88 minutes. Smaller rounds route the changed nets alone.
set full_route_cells 150
set full_route [expr {[llength $new_cells] + $resized_count > $full_route_cells}]

# In a large round new cells keep one free site on each side. R8's hold
# buffers had been packed between locked cells beside the SRAM write-data
# pins, where the shorts and spacing faults stayed.
if {$full_route} {
    set padded {}
    foreach inst $new_cells {
        set instance [sta::find_instance [$inst getName]]
        if {$instance ne "NULL"} {
            lappend padded $instance
        }
    }
    set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set remaining {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set remaining $name 1
    if {![dict exists $placed $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $placed $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {[list $x $y] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set removed {}
foreach name [dict keys $placed] {
    if {![dict exists $remaining $name]} {
        lappend removed $name
    }
}

set changed_nets {}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_signature $net]} {
        dict set changed_nets $name $net
    }
}

set instances_before [dict size $placed]
set touched [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set share [expr {100.0 * $touched / $instances_before}]
set counts [dict create \
    clock_leaves_split $leaf_splits \
    partition_stages   $partition_stages_removed \
    clock_gates_swapped $gates_swapped \
    port_buffers_moved $port_buffers_moved \
    nets_split         $net_splits \
    drivers_sized      $drivers_sized \
    enables_repeated   $enable_repeats \
    cells_added        [llength $added] \
    cells_resized      [llength $resized] \
    cells_moved        [llength $moved] \
    cells_removed      [llength $removed] \
    instances_before   $instances_before \
    share_touched      [format "%.2f %% (budget %.1f %%)" $share $touch_budget_pct] \
    nets_rerouted      [dict size $changed_nets]]

set changes [open $build/eco_changes.txt w]
foreach {kind list} [list added $added resized $resized moved $moved] {
    foreach inst $list {
        puts $changes "$kind [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $changes "removed $name"
}
foreach name [lsort [dict keys $changed_nets]] {
    puts $changes "net $name"
}
close $changes

if {$touched == 0} {
    global_route -end_incremental
    write_through {} "repair changed nothing" $counts
}
if {$share > $touch_budget_pct} {
    write_through {} [format "%.2f %% of the instances touched" $share] $counts
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
dict set counts routing [expr {$full_route ? "full, from the guides" : "incremental"}]

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc signal_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# The tree's non-default rule (double spacing) is taken off every net for an
# incremental route. A second detailed route over a routed block reads M1 and
# M2 spacing faults between those nets and the cell pins and rails beside
# them. On run R3's lane 64 iterations did not clear them, and on a small
# routed test block with the rule taken off the second route was clean at
# once. Wires drawn under the rule meet the default rules too. A full route
# draws the trunk under its rule again.
if {$full_route} {
    destroy_wires [signal_nets]
} else {
    destroy_wires [dict values $changed_nets]
    set rules {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend rules $net [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
    }
}

# A pin next to a moved cell can lose its access points, which stops the
# router (DRT-1231) on a net that was not changed. Such a net loses its
# wires too, and routing starts again.
proc route_details {} {
    global build
    detailed_route \
        -droute_end_iter 64 \
        -output_drc $build/eco_drc.rpt \
        -verbose 1
}

set routing_log $build/eco_droute.log
file delete $build/eco_drc.rpt
set attempt 0
while {[catch {tee -file $routing_log route_details} message]} {
    incr attempt
    set stream [open $routing_log]
    set text [read $stream]
    close $stream
    set freed 0
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $pin]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set changed_nets [$net getName] $net
            incr freed
        }
    }
    if {$freed == 0 || $attempt >= 3} {
        error "eco: detailed routing failed ($message)"
    }
    puts "eco: $freed nets without pin access lose their wires, routing again"
}
if {[drc_count $build/eco_drc.rpt] eq "n/a"} {
    error "eco: the router wrote no report $build/eco_drc.rpt"
}

# An incremental route that leaves violations is followed by a full one
if {!$full_route && [drc_count $build/eco_drc.rpt] > 0} {
    puts "eco: [drc_count $build/eco_drc.rpt] violations after the incremental route, routing every net again"
    file rename -force $build/eco_drc.rpt $build/eco_drc_incremental.rpt
    destroy_wires [signal_nets]
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    set full_route 1
    dict set counts routing "full, from the guides, after [drc_count $build/eco_drc_incremental.rpt] incremental violations"
    if {[catch {tee -file $routing_log route_details} message]} {
        error "eco: detailed routing failed ($message)"
    }
}
if {$full_route} {
    dict set counts nets_rerouted "all ([llength [signal_nets]])"
} else {
    dict set counts nets_rerouted [dict size $changed_nets]
}
dict set counts drc_after [drc_count $build/eco_drc.rpt]
if {[dict get $counts drc_after] eq "n/a"} {
    error "eco: the router wrote no report $build/eco_drc.rpt"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build/eco.odb

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
load_timing $build/eco.spef
set after [eco_figures]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco_timing.txt

# A round is kept when routing is no less clean, no count grows, and at
# least one miss shrinks. A timing miss may grow by up to regrowth_ps when the
# sum of the timing misses shrinks by more than that growth.
set misses_after [eco_misses $after]
set better 0
set worse {}
set grown {}
set timing_change 0.0
dict for {name value} $misses_after {
    set earlier [dict get $misses_before $name]
    set timing [string match *_ps_* $name]
    set tolerance [expr {$timing ? $slack_tolerance : 0}]
    if {$timing} {
        set timing_change [expr {$timing_change + $value - $earlier}]
    }
    if {$value > $earlier + $tolerance} {
        if {$timing && $value <= $earlier + $regrowth_ps} {
            dict set grown $name [expr {$value - $earlier}]
        } else {
            lappend worse $name
        }
    } elseif {$value < $earlier - $tolerance} {
        set better 1
    }
}
set growth 0.0
dict for {name value} $grown {
    set growth [expr {$growth + $value}]
}
if {[dict size $grown] > 0 && -$timing_change <= $growth} {
    lappend worse {*}[dict keys $grown]
}
if {[dict get $counts drc_after] > ($drc_before eq "n/a" ? 0 : $drc_before)} {
    lappend worse drc_violations
}
if {[llength $worse] > 0} {
    write_through $after "worse in [join $worse {, }]" $counts
}
if {!$better} {
    write_through $after "no miss shrank" $counts
}
write_eco_report $after "eco.odb kept" $counts
