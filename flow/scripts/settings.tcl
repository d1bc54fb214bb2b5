# ============================================================================
# settings.tcl : libraries, layers and limits for every stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Level      top signal layer, starting utilization, height over width
set level_settings {
    ldec_lane  {M5 0.52 0.5}
    ldec_recon {M6 0.58 2.0}
    ldec_top   {M7 {}   0.4}
}
lassign [dict get $level_settings $level] top_layer start_utilization aspect_ratio

set blocks  {ldec_lane ldec_recon}
set srams   [dict get {ldec_lane fakeram_256x64 ldec_recon {} ldec_top fakeram_256x128} $level]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first threshold voltage gives the flops, taps and clock buffers
set threshold_tags {L R SL}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $threshold_tags {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram $srams {
    lappend lef_files $platform/lef/$sram.lef
}

proc liberty_files {corner} {
    global platform threshold_tags srams level blocks
    set process_tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach tag $threshold_tags {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${process_tag}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${process_tag}_nldm_220123.lib
    }
    foreach sram $srams {
        lappend files $platform/lib/NLDM/$sram.lib
    }
    if {$level eq "ldec_top"} {
        foreach block $blocks {
            lappend files $::env(BUILD)/$block/${block}_$corner.lib
        }
    }
    return $files
}

# Stages that repair hold load the slow and the fast corner together
# (CORNERS="slow fast"); the others load one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach each $corners {
        foreach lib [liberty_files $each] {
            read_liberty -corner $each $lib
        }
    }
} else {
    foreach lib [liberty_files $corners] {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    global lef_files level blocks
    foreach lef $lef_files {
        read_lef $lef
    }
    if {$level eq "ldec_top"} {
        foreach block $blocks {
            read_lef $::env(BUILD)/$block/$block.lef
        }
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tap_cell    TAPCELL_ASAP7_75t_L
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

proc set_flow_layers {} {
    global platform top_layer level dont_use
    set_dont_use $dont_use
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    source $platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the
    # grid analysis, so the extraction rules' figures are set here.
    if {$level eq "ldec_top"} {
        set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
        set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    }

    # Clock nets are routed on M5 and above, far below the platform's figure
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found $inst
        }
    }
    return $found
}

proc design_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] eq "BLOCK"} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Worst slack of one loaded corner, in ps
proc corner_slack {corner min_max} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

proc write_stage_report {file} {
    global corners
    set report [open $file w]
    foreach each $corners {
        puts $report [format "%-24s %.1f" setup_ps_$each [corner_slack $each max]]
        puts $report [format "%-24s %.1f" hold_ps_$each  [corner_slack $each min]]
    }
    puts $report [format "%-24s %.1f" tns_ps [sta::total_negative_slack -max]]
    puts $report [format "%-24s %d"   instances [llength [[ord::get_db_block] getInsts]]]
    close $report
    puts [exec cat $file]
}
