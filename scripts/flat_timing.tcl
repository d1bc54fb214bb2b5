# ============================================================================
# flat_timing.tcl : flat setup and hold across the partitions
# ============================================================================
# Usage: sta -no_init -exit scripts/flat_timing.tcl
#   env BUILD (levels' final views), FLOW_HOME, CLK_PERIOD, NUM_CORES,
#   REPORT (table, default BUILD/flat_timing/flat_timing.rpt)

set root      [file normalize [file join [file dirname [info script]] ..]]
set build     [file normalize $::env(BUILD)]
set platform  $::env(FLOW_HOME)/platforms/asap7
set work      $build/flat_timing
set threads   [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]

set top       ldec_top
set blocks    {ldec_lane {u_lane0 u_lane1 u_lane2 u_lane3} ldec_recon {u_recon}}
set modes     {func shift}
set corners   {slow fast}

# Drivers left without parasitics are tolerated up to this count over the
# whole design, and every one is listed. Drivers with no load (unused
# address bits, open scan inputs) get no wire from extraction and are not
# counted.
set unannotated_allowed 10

# Physical-only cells have no Liberty view and link as black boxes
set physical_cells {TAPCELL_* FILLER* DECAP*}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc flat_liberty_files {corner} {
    global platform
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach tag {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, used at every corner
    lappend files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
    return $files
}

# A level's SPEF for the corner, or its one SPEF where the corners share
# the extraction rules (ASAP7 has one set)
proc spef_file {level corner} {
    global build
    set file $build/$level/final_$corner.spef
    if {![file exists $file] && [file exists $build/$level/final.spef]} {
        set file $build/$level/final.spef
    }
    return $file
}

proc flat_input_files {} {
    global build top blocks modes corners root
    set files {}
    foreach corner $corners {
        lappend files {*}[flat_liberty_files $corner]
    }
    foreach level [list {*}[dict keys $blocks] $top] {
        lappend files $build/$level/final.v
        foreach corner $corners {
            lappend files [spef_file $level $corner]
        }
    }
    foreach mode $modes {
        lappend files $root/constraints/${top}_$mode.sdc
    }
    return $files
}

# Text that a report command prints, for parsing
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# Reads one corner and one mode, and returns the unannotated drivers that
# have loads. Errors on a cell without a Liberty view.
proc flat_load {corner mode} {
    global build top blocks root physical_cells

    foreach file [flat_liberty_files $corner] {
        read_liberty $file
    }

    foreach level [dict keys $blocks] {
        read_verilog $build/$level/final.v
    }
    read_verilog $build/$top/final.v
    link_design $top

    set black_boxes {}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical==false" *] {
        if {[get_property $cell liberty_cell] ni {"" NULL}} continue
        set name [get_property $cell ref_name]
        set physical 0
        foreach pattern $physical_cells {
            if {[string match $pattern $name]} {
                set physical 1
            }
        }
        if {!$physical} {
            dict incr black_boxes $name
        }
    }
    if {[dict size $black_boxes]} {
        error "cells without a Liberty view: $black_boxes"
    }

    # Parasitics, blocks under their instance paths
    read_spef [spef_file $top $corner]
    dict for {level instances} $blocks {
        foreach instance $instances {
            read_spef -path $instance [spef_file $level $corner]
        }
    }

    set unannotated [loaded_unannotated_drivers]

    # Port budgets in the SDC follow the built tree
    set ::clock_tree_built 1
    read_sdc $root/constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]

    # The lanes' weight SRAMs carry the 10% derate of the lane's own SDC,
    # which the top's SDC cannot name because it times the lane by its view.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    return $unannotated
}

proc loaded_unannotated_drivers {} {
    set unannotated {}
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
            set listing 1
            continue
        }
        set driver [string trim $line]
        if {!$listing || $driver eq ""} continue
        if {[driver_loads $driver] > 0} {
            lappend unannotated $driver
        }
    }
    if {!$listing} {
        error "report_parasitic_annotation printed no summary"
    }
    return $unannotated
}

proc driver_loads {name} {
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found in the netlist"
    }
    if {$net in {"" NULL}} {
        return 0
    }
    set text [captured {report_net [get_full_name $net]}]
    if {![regexp {Number of loads: (\d+)} $text -> loads]} {
        error "report_net gave no load count for $name"
    }
    return $loads
}

# Latency of the rising clock at a register clock pin (late or early)
proc clock_latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# The failure a session printed, or the end of its log
proc failure_lines {log} {
    set file [open $log]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    set first [lsearch -regexp $lines {: FAIL }]
    if {$first < 0} {
        set first [expr {max(0, [llength $lines] - 5)}]
    }
    return [join [lrange $lines $first [expr {$first + 8}]] "\n"]
}

# Every figure below zero: setup and hold WNS of each mode and corner, and
# the worst slack at each partition edge
proc finite_number {value} {
    return [regexp {^[-+]?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

proc flat_misses {results} {
    set misses {}
    foreach result $results {
        set where "[dict get $result mode] [dict get $result corner]"
        foreach key {setup_wns hold_wns} {
            set value [dict get $result $key]
            if {![finite_number $value]} {
                error "$where: $key is '$value'"
            }
            if {$value < 0} {
                lappend misses [format "%s %s %.1f ps" $where $key $value]
            }
        }
        foreach row [dict get $result crossings] {
            lassign $row label setup hold
            foreach side {setup hold} {
                set value [lindex [set $side] 0]
                if {![finite_number $value]} {
                    error "$where: $side slack $label is '$value'"
                }
                if {$value < 0} {
                    lappend misses [format "%s %s %s %.1f ps" $where $label $side $value]
                }
            }
        }
    }
    return $misses
}

if {[info exists ::flat_timing_procs_only]} {
    return
}

# Full reports of paths already found, without a second search
proc report_ends {ends file} {
    set options {-format full_clock_expanded -fields {slew cap input_pin} -digits 1}
    sta::parse_report_path_options report_checks options full 0
    sta::redirect_file_append_begin $file
    sta::report_path_ends $ends
    sta::redirect_file_end
}

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# One mode and corner (a session of its own)
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    sta::set_thread_count $threads
    set started [clock seconds]

    if {[catch {flat_load $corner $mode} unannotated]} {
        fail "$mode $corner: $unannotated"
    }
    if {[llength $unannotated] > $unannotated_allowed} {
        fail "$mode $corner: [llength $unannotated] loaded drivers without parasitics,\
              at most $unannotated_allowed:\n  [join [lrange $unannotated 0 19] "\n  "]"
    }
    set result [dict create mode $mode corner $corner unannotated $unannotated]
    dict set result period [get_property [get_clocks clk] period]

    # Worst slack and total negative slack
    foreach {key command} {
        setup_wns {report_worst_slack -max -digits 1}
        setup_tns {report_tns -max -digits 1}
        hold_wns  {report_worst_slack -min -digits 1}
        hold_tns  {report_tns -min -digits 1}
    } {
        set text [captured $command]
        if {![regexp {(?:worst slack|tns) (?:max|min) (\S+)} $text -> value]
            || ![string is double -strict $value]} {
            fail "$mode $corner: no number in '[string trim $text]' from $command"
        }
        dict set result $key $value
    }

    set paths $work/${mode}_$corner.paths.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 >> $paths

    # Paths across a partition edge
    set edges {}
    dict for {level instances} $blocks {
        foreach direction {input output} {
            set pins {}
            foreach instance $instances {
                foreach pin [get_pins -filter "direction==$direction" $instance/*] {
                    if {[get_property $pin clocks] eq ""} {
                        lappend pins $pin
                    }
                }
            }
            if {![llength $pins]} {
                fail "$mode $corner: no $direction pins on $instances"
            }
            set edge [expr {$direction eq "input" ? "into" : "out of"}]
            lappend edges [list "$edge $level" $pins]
        }
    }

    set crossings $work/${mode}_$corner.crossing.rpt
    file delete $crossings
    set crossing_results {}
    foreach edge $edges {
        lassign $edge label pins
        set row [list $label]
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -through $pins \
                          -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                fail "$mode $corner: no $side path $label"
            }
            set worst [lindex $ends 0]
            set slack [get_property $worst slack]
            if {![string is double -strict $slack]} {
                fail "$mode $corner: $side slack $label is '$slack'"
            }
            lappend row [list $slack [get_full_name [get_property $worst startpoint]] \
                             [get_full_name [get_property $worst endpoint]]]
            report_ends $ends $crossings
        }
        lappend crossing_results $row
    }
    dict set result crossings $crossing_results

    # Reference register of the port budgets against the top's own mean
    set block_instances [concat {*}[dict values $blocks]]
    set references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set own {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[lindex [split $name /] 0] in $block_instances} continue
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set latency [clock_latency $pin max]
            if {$latency ne ""} {
                lappend own $latency
            }
        }
        set reference [clock_latency $::clock_arrival::chosen($key) max]
        if {![llength $own] || $reference eq ""} {
            fail "$mode $corner: no clock latency for $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        lappend references [list $clock $label [expr {$reference - $mean}]]
    }
    dict set result references $references

    dict set result seconds [expr {[clock seconds] - $started}]
    set file [open $work/${mode}_$corner.result w]
    puts $file $result
    close $file
    exit 0
}

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

set missing {}
foreach file [flat_input_files] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing inputs:\n  [join $missing "\n  "]"
}

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$work/flat_timing.rpt"}]
file mkdir $work [file dirname $report]

# Sessions run side by side, sharing the threads
set sessions {}
foreach mode $modes {
    foreach corner $corners {
        lappend sessions [list $mode $corner]
    }
}
set jobs [expr {max(1, min([llength $sessions], $threads))}]
set ::env(NUM_CORES) [expr {max(1, $threads / $jobs)}]

set results {}
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
        lassign $session mode corner
        set log $work/${mode}_$corner.log
        file delete $work/${mode}_$corner.result
        puts "flat_timing: $mode $corner, log in $log"
        set ::env(FLAT_SESSION) $session
        lappend running $session [open "|[list [info nameofexecutable] -no_init -exit [info script]] >& $log" w]
    }

    # Every session of the batch ends before a failure is reported
    set stopped {}
    foreach {session channel} $running {
        if {[catch {close $channel}]} {
            lappend stopped $session
        }
    }
    foreach session $stopped {
        lassign $session mode corner
        fail "$mode $corner stopped:\n[failure_lines $work/${mode}_$corner.log]"
    }

    foreach {session channel} $running {
        lassign $session mode corner
        if {![file readable $work/${mode}_$corner.result]} {
            fail "$mode $corner wrote no result"
        }
        set file [open $work/${mode}_$corner.result]
        lappend results [read $file]
        close $file
    }
}
unset ::env(FLAT_SESSION)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Flat timing of $top, partitions as netlists, propagated clocks (ps)" ""
lappend lines [format "%-6s %-6s %8s %10s %12s %9s %10s %12s" \
                   mode corner period setup_wns setup_tns hold_wns hold_tns unannotated]
foreach result $results {
    foreach key {period setup_wns setup_tns hold_wns hold_tns} {
        if {![string is double -strict [dict get $result $key]]} {
            fail "[dict get $result mode] [dict get $result corner]: $key is [dict get $result $key]"
        }
    }
    lappend lines [format "%-6s %-6s %8.1f %10.1f %12.1f %9.1f %10.1f %12d" \
                       [dict get $result mode] [dict get $result corner] [dict get $result period] \
                       [dict get $result setup_wns] [dict get $result setup_tns] \
                       [dict get $result hold_wns] [dict get $result hold_tns] \
                       [llength [dict get $result unannotated]]]
}

lappend lines "" "Worst slack of paths across a partition edge (ps)" ""
lappend lines [format "%-6s %-6s %-18s %9s %9s" mode corner edge setup hold]
set worst_paths {}
foreach result $results {
    foreach row [dict get $result crossings] {
        lassign $row label setup hold
        lappend lines [format "%-6s %-6s %-18s %9.1f %9.1f" \
                           [dict get $result mode] [dict get $result corner] $label \
                           [lindex $setup 0] [lindex $hold 0]]
        foreach side {setup hold} {
            lassign [set $side] slack from to
            lappend worst_paths "[dict get $result mode] [dict get $result corner] $label $side: $from -> $to"
        }
    }
}

lappend lines "" "Worst path at each edge" "" {*}$worst_paths

lappend lines "" "Port budget reference register against the top's own mean latency (ps)" ""
foreach result $results {
    foreach reference [dict get $result references] {
        lassign $reference clock pin offset
        lappend lines [format "%-6s %-6s %-8s %+7.1f  %s" \
                           [dict get $result mode] [dict get $result corner] $clock $offset $pin]
    }
}

set listed {}
foreach result $results {
    foreach driver [dict get $result unannotated] {
        lappend listed "[dict get $result mode] [dict get $result corner]: $driver"
    }
}
if {[llength $listed]} {
    lappend lines "" "Loaded drivers without parasitics" "" {*}$listed
}

if {[catch {flat_misses $results} misses]} {
    fail $misses
}
if {[llength $misses]} {
    lappend lines "" "Slack below zero" "" {*}$misses
    set verdict "flat_timing: FAIL [llength $misses] figures below zero, report in $report"
} else {
    set verdict "flat_timing: PASS every slack at or above zero, report in $report"
}
lappend lines "" $verdict

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

exit [expr {[llength $misses] ? 1 : 0}]
