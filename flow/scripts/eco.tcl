# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
# Routed database and its parasitics
# ----------------------------------------------------------------------------

# A round starts from the routed database, or from the previous round's
# database (ECO_INPUT) with that round's router report (ECO_INPUT_DRC)
set eco_input     [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]
set eco_input_drc [expr {[info exists ::env(ECO_INPUT_DRC)] ? $::env(ECO_INPUT_DRC) : "$build/droute_drc.rpt"}]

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
set leaf_splits [split_slow_leaves $clock_slew_target eco]
global_connect
sta::delays_invalid

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent 1 -max_utilization 80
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
