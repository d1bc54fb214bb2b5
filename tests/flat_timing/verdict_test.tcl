# ============================================================================
# verdict_test.tcl : flat timing verdict on known figures
# ============================================================================

set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] .. .. scripts flat_timing.tcl]

proc result {mode corner setup hold edges} {
    set crossings {}
    foreach {label edge_setup edge_hold} $edges {
        lappend crossings [list $label [list $edge_setup from to] [list $edge_hold from to]]
    }
    return [dict create mode $mode corner $corner setup_wns $setup hold_wns $hold crossings $crossings]
}

set failures 0
proc expect {name results count} {
    set misses [flat_misses $results]
    if {[llength $misses] != $count} {
        puts "FAIL $name: [llength $misses] misses, expected $count: $misses"
        incr ::failures
    } else {
        puts "PASS $name: [llength $misses] misses"
    }
}

# Run F7 at 0.926 ns met everywhere
expect met [list \
    [result func slow 7.6 11.7 {"into ldec_lane" 38.6 40.1 "out of ldec_recon" 90.2 12.0}] \
    [result func fast 60.0 2.5 {"into ldec_lane" 120.0 38.6}]] 0

# Run F7b at 0.893 ns: setup inside the levels below zero
expect setup_miss [list \
    [result func slow -23.8 11.7 {"into ldec_lane" 71.3 40.1}] \
    [result func fast 50.0 2.5 {"into ldec_lane" 100.0 38.6}]] 1

# Hold and one partition edge below zero
expect edge_miss [list \
    [result shift fast 5.0 -0.1 {"into ldec_recon" 80.0 -3.0 "out of ldec_recon" -0.4 5.0}]] 3

if {[catch {flat_misses [list [result func slow NaN 1.0 {}]]}]} {
    puts "PASS not_a_number: refused"
} else {
    puts "FAIL not_a_number: accepted"
    incr failures
}

exit [expr {$failures ? 1 : 0}]
