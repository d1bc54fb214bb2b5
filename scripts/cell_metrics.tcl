# ============================================================================
# cell_metrics.tcl : SLVT share and utilization of a placed level
# ============================================================================
# Usage: openroad -exit -no_init scripts/cell_metrics.tcl
#   env ODB (database), LEVEL (name), SLVT_MAX_PCT (limit), UTIL_MIN_PCT, UTIL_MAX_PCT (band)

set odb_file     $::env(ODB)
set level        $::env(LEVEL)
set slvt_max_pct $::env(SLVT_MAX_PCT)
set util_min_pct $::env(UTIL_MIN_PCT)
set util_max_pct $::env(UTIL_MAX_PCT)

if {![file exists $odb_file]} {
    puts "cell_metrics: FAIL $level: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# Cell census (utilization counts taps, the SLVT share does not)
set std_cells   0
set slvt_cells  0
set std_area    0.0
set macro_area  0.0
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[string match "*TAP*" [$master getType]] || [string match "TAPCELL*" [$master getName]]} {
        continue
    }
    incr std_cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        incr slvt_cells
    }
}

# Core area
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$std_cells == 0 || $core_area <= 0.0} {
    puts "cell_metrics: FAIL $level: no placed standard cells or no core area"
    exit 1
}
set slvt_pct [expr {100.0 * $slvt_cells / $std_cells}]
set util_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]

puts [format "cell_metrics: %s cells %d slvt %d slvt_pct %.2f util_pct %.2f core_um2 %.1f" \
    $level $std_cells $slvt_cells $slvt_pct $util_pct $core_area]

set failed 0
if {$slvt_pct > $slvt_max_pct} {
    puts [format "cell_metrics: FAIL %s: SLVT share %.2f%% above %s%%" $level $slvt_pct $slvt_max_pct]
    set failed 1
}
if {$util_pct < $util_min_pct || $util_pct > $util_max_pct} {
    puts [format "cell_metrics: FAIL %s: utilization %.2f%% outside %s%% to %s%%" \
        $level $util_pct $util_min_pct $util_max_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "cell_metrics: PASS $level"
