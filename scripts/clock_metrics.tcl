# ============================================================================
# clock_metrics.tcl : clock sinks, insertion delay, skew and slew
# ============================================================================
# Usage: LEVEL=ldec_lane openroad -no_init -exit scripts/clock_metrics.tcl
#        LEVEL=flat      sta -no_init -exit scripts/clock_metrics.tcl
#   env BUILD (levels' final views), FLOW_HOME, CLK_PERIOD, NUM_CORES,
#   REPORT (table, default BUILD/clock_metrics/LEVEL.rpt)

set script_dir [file dirname [file normalize [info script]]]
set ::flat_timing_procs_only 1
source $script_dir/flat_timing.tcl
unset ::flat_timing_procs_only

set level     $::env(LEVEL)
set work      $build/clock_metrics
set threads   [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set flat      [expr {$level eq "flat"}]
set macros    [list fakeram* {*}[dict keys $blocks]]

proc fail {message} {
    global level
    puts "clock_metrics: FAIL $level: $message"
    exit 1
}

if {$flat && [info commands ::ord::get_db] ne ""} {
    fail "the flat design is read by sta, not openroad"
}
if {!$flat && [info commands ::ord::get_db] eq ""} {
    fail "a level's database is read by openroad, not sta"
}
if {!$flat && $level ni [list $top {*}[dict keys $blocks]]} {
    fail "unknown level"
}

# ----------------------------------------------------------------------------
# One corner (a session of its own)
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SESSION)]} {
    set corner $::env(CLOCK_SESSION)
    set started [clock seconds]

    # Design, parasitics and the functional SDC with propagated clocks
    if {$flat} {
        sta::set_thread_count $threads
        if {[catch {flat_load $corner func} unannotated]} {
            fail "$corner: $unannotated"
        }
    } else {
        set database [file join $build $level final.odb]
        set spef     [spef_file $level $corner]

        # One corner a session, whatever CORNERS the flow exports
        unset -nocomplain ::env(CORNERS)
        set ::env(CORNER) $corner
        source $root/flow/scripts/settings.tcl
        read_db $database
        read_spef $spef
        if {[catch {loaded_unannotated_drivers} unannotated]} {
            fail "$corner: $unannotated"
        }
        set ::clock_tree_built 1
        read_sdc $root/constraints/${level}_func.sdc
        set_propagated_clock [all_clocks]
    }
    if {[llength $unannotated] > $unannotated_allowed} {
        fail "$corner: [llength $unannotated] loaded drivers without parasitics,\
              at most $unannotated_allowed:\n  [join [lrange $unannotated 0 19] "\n  "]"
    }

    # The slack search also finds every arrival
    sta::worst_slack_cmd max

    set result [dict create corner $corner]
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        if {![get_property $clock is_propagated]} {
            fail "$corner: clock $name is not propagated"
        }

        # Sinks by group, macros apart
        set groups {}
        set macro_pins {}
        foreach pin [all_registers -clock $name -clock_pins] {
            set pin_name [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set late [clock_latency $pin max]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $late] || ![string is double -strict $slew]} {
                fail "$corner: no clock arrival or slew at $pin_name"
            }
            set macro 0
            foreach pattern $macros {
                if {[string match $pattern $cell]} {
                    set macro 1
                }
            }
            if {$macro} {
                lappend macro_pins [list $pin_name $cell $late $slew]
                continue
            }
            set group registers
            if {$flat} {
                set group $top
                set head [lindex [split $pin_name /] 0]
                if {$head in [concat {*}[dict values $blocks]]} {
                    set group $head
                }
            }
            dict lappend groups $group [list $late $slew]
            if {$flat} {
                dict lappend groups all [list $late $slew]
            }
        }
        if {![dict size $groups]} {
            fail "$corner: clock $name reaches no register"
        }

        set rows {}
        dict for {group sinks} $groups {
            set latencies [lmap sink $sinks {lindex $sink 0}]
            set slews     [lmap sink $sinks {lindex $sink 1}]
            set low  [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            lappend rows [list $group [llength $sinks] $low $mean $high \
                              [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
        }
        dict set result clocks $name groups $rows
        dict set result clocks $name macros $macro_pins
    }

    # report_clock_skew with -clocks stops on an unset variable in this
    # OpenSTA, so every clock is reported at once and the text is split.
    foreach side {setup hold} {
        set text [captured {report_clock_skew -$side -digits 1}]
        set clock ""
        foreach line [split $text "\n"] {
            if {[regexp {^Clock (\S+)} $line -> clock]} continue
            if {[regexp "^\\s*(\\S+) $side skew" $line -> skew] && $clock ne ""} {
                if {![string is double -strict $skew]} {
                    fail "$corner: $side skew of $clock is '$skew'"
                }
                dict set result clocks $clock skew_$side $skew
            }
        }
    }
    dict for {clock data} [dict get $result clocks] {
        foreach side {setup hold} {
            if {![dict exists $data skew_$side]} {
                fail "$corner: report_clock_skew gave no $side skew for $clock"
            }
        }
    }

    dict set result seconds [expr {[clock seconds] - $started}]
    set file [open $work/$level.$corner.result w]
    puts $file $result
    close $file
    exit 0
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

if {$flat} {
    set inputs [flat_input_files]
} else {
    set inputs [list $build/$level/final.odb $root/constraints/${level}_func.sdc]
    foreach corner $corners {
        lappend inputs [spef_file $level $corner]
        if {$level eq $top} {
            foreach block [dict keys $blocks] {
                lappend inputs $build/$block/${block}_$corner.lib
            }
        }
    }
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing inputs:\n  [join $missing "\n  "]"
}

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$work/$level.rpt"}]
file mkdir $work [file dirname $report]

# The corners run side by side, sharing the threads
set jobs [expr {max(1, min([llength $corners], $threads))}]
set ::env(NUM_CORES) [expr {max(1, $threads / $jobs)}]

set results {}
for {set first 0} {$first < [llength $corners]} {incr first $jobs} {
    set running {}
    foreach corner [lrange $corners $first [expr {$first + $jobs - 1}]] {
        set log $work/$level.$corner.log
        file delete $work/$level.$corner.result
        puts "clock_metrics: $level $corner, log in $log"
        set ::env(CLOCK_SESSION) $corner
        lappend running $corner [open "|[list [info nameofexecutable] -no_init -exit [info script]] >& $log" w]
    }

    # Every session of the batch ends before a failure is reported
    set stopped {}
    foreach {corner channel} $running {
        if {[catch {close $channel}]} {
            lappend stopped $corner
        }
    }
    foreach corner $stopped {
        fail "$corner stopped:\n[failure_lines $work/$level.$corner.log]"
    }

    foreach {corner channel} $running {
        if {![file readable $work/$level.$corner.result]} {
            fail "$corner wrote no result"
        }
        set file [open $work/$level.$corner.result]
        lappend results [read $file]
        close $file
    }
}
unset ::env(CLOCK_SESSION)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
set source [expr {$flat ? "$top flat, partitions as netlists" : $level}]
lappend lines "Clock metrics of $source, propagated clocks, functional mode (ps)" ""
lappend lines "Latency is the late arrival of the rising clock at each register clock pin." ""
lappend lines [format "%-6s %-8s %-10s %6s %8s %8s %8s %7s %8s" \
                   corner clock group sinks lat_min lat_mean lat_max spread slew_max]
foreach result $results {
    dict for {clock data} [dict get $result clocks] {
        foreach row [dict get $data groups] {
            lassign $row group sinks low mean high spread slew
            lappend lines [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %7.1f %8.1f" \
                               [dict get $result corner] $clock $group $sinks $low $mean $high $spread $slew]
        }
    }
}

lappend lines "" "Skew as report_clock_skew gives it, with uncertainty and CRPR (ps)" ""
lappend lines [format "%-6s %-8s %8s %8s" corner clock setup hold]
foreach result $results {
    dict for {clock data} [dict get $result clocks] {
        lappend lines [format "%-6s %-8s %8.1f %8.1f" [dict get $result corner] $clock \
                           [dict get $data skew_setup] [dict get $data skew_hold]]
    }
}

lappend lines "" "Macro clock pins (ps)" ""
if {$level eq $top} {
    lappend lines "A block's pin shows the latency up to the pin. Its own tree is in its level's report." ""
}
lappend lines [format "%-6s %-8s %-32s %-18s %8s %8s" corner clock pin cell latency slew]
set macro_count 0
foreach result $results {
    dict for {clock data} [dict get $result clocks] {
        foreach macro [lsort -index 0 [dict get $data macros]] {
            lassign $macro pin cell late slew
            incr macro_count
            lappend lines [format "%-6s %-8s %-32s %-18s %8.1f %8.1f" \
                               [dict get $result corner] $clock $pin $cell $late $slew]
        }
    }
}

if {!$macro_count} {
    lappend lines "(none)"
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "clock_metrics: report in $report"
