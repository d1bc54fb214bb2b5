# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/pdn.odb
read_sdc $::env(FUNC_SDC)
set_flow_layers

# The functional SDC holds the scan controls at 0, which would leave their
# nets to thousands of scan flops unbuffered. The flow frees them, so that
# repair buffers them; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Scan outputs leave their tie cells before the timing graph is built
set scan_phase release
source $::env(LDEC_ROOT)/flow/scripts/scan_stitch.tcl

# Cell density a little above the free area's share, so that the MAC array
# and the window registers stay compact around their pins
set density [dict get {ldec_lane 0.62 ldec_recon 0.66 ldec_top 0.60} $level]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched by location once the flops have their global places, so that
# repair buffers the chains with everything else
set scan_phase stitch
source $::env(LDEC_ROOT)/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A buffer at each port, so that the parent sees one known load and driver
# at every pin. The clock ports are left to the tree.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Edge reset register
# ----------------------------------------------------------------------------

# The placer left the reconstruction unit's reset register 280 ps of wire
# from the unit's rst_n pin, whose budget is a clock-to-output and a short
# wire. Its cells move just below the pin, and the buffers that global
# placement put on the old route into the unit are taken out again.
if {$level eq "ldec_top"} {
    set block     [ord::get_db_block]
    set reset_pin [[$block findInst u_recon] findITerm rst_n]
    set pin_box   [$reset_pin getBBox]
    set reset_x   [$pin_box xMin]
    set reset_y   [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]
    foreach inst [$block getInsts] {
        if {[string match "u_recon_reset/*" [$inst getName]]} {
            $inst setLocation $reset_x $reset_y
        }
    }

    set route_buffers {}
    set net [$reset_pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            break
        }
        lappend route_buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    # remove_buffers with no instance takes out every buffer, so the count is
    # checked afterwards.
    set before [llength [$block getInsts]]
    if {[llength $route_buffers] > 0} {
        remove_buffers {*}$route_buffers
    }
    set removed [expr {$before - [llength [$block getInsts]]}]
    puts "place: $removed buffers taken off the reset route into u_recon"
    if {$removed > [llength $route_buffers]} {
        error "place: removed $removed buffers, expected [llength $route_buffers]"
    }

    # The east reset register gates ent_idx_valid and ent_sym_ready, whose
    # budget leaves no room for a wire across the unit, so it goes 3 um in
    # from the middle of those two pins.
    set port_y 0
    foreach name {ent_idx_valid ent_sym_ready} {
        set port_box [[$block findBTerm $name] getBBox]
        set port_y [expr {$port_y + ([$port_box yMin] + [$port_box yMax]) / 4}]
    }
    set east_x [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu 3.0]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match "u_east_reset/*" [$inst getName]]} {
            $inst setLocation $east_x $port_y
            incr moved
        }
    }
    if {$moved == 0} {
        error "place: no cell of u_east_reset found"
    }
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $build/place_report.txt w]

set block [ord::get_db_block]
set cells 0
set slvt  0
set taps  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
lassign [design_area] cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts $report [format "%-24s %s"      level        $level]
puts $report [format "%-24s %d"      cells        $cells]
puts $report [format "%-24s %d"      taps         $taps]
puts $report [format "%-24s %.1f"    slvt_pct     [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-24s %.1f"    cell_area    $cell_area]
puts $report [format "%-24s %.1f"    macro_area   $macro_area]
puts $report [format "%-24s %.1f"    utilization  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %.1f"    wns_ps       [sta::worst_slack -max]]
puts $report [format "%-24s %.1f"    tns_ps       [sta::total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.txt
puts [exec cat $build/place_report.txt]

write_db $build/place.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Rails and straps hidden, so that the cells and macros show
save_image -width 1000 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$level.png
