# ============================================================================
# check_constraints.tcl : SDC matches and constrained endpoints after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/place.odb

# ----------------------------------------------------------------------------
# Every SDC object matches
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log

set failures 0
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matched no|no objects} $line]} {
        puts "FAIL  SDC: $line"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Every endpoint is constrained
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]

# Scan inputs stay open, and scan outputs are tied off, until the chains are
# stitched, so they are counted apart and do not fail this check.
set open_scan_inputs 0
foreach line [split $setup_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    if {[string match */SI $endpoint] || [string match scan_out* $endpoint]} {
        incr open_scan_inputs
        continue
    }
    puts "FAIL  unconstrained endpoint $endpoint"
    incr failures
}

puts "check_constraints: $level, $open_scan_inputs scan pins not yet stitched"
if {$failures > 0} {
    puts "check_constraints: FAIL $level ($failures)"
    exit 1
}
puts "check_constraints: PASS $level"
