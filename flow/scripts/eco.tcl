# ============================================================================
# eco.tcl : timing and port-buffer ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_flow_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach each $corners {
    read_spef -corner $each $build/eco_before.spef
}
write_stage_report $build/eco_before.txt

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every cell's master and place before the edits, so that the nets of new,
# resized and moved cells can be found afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# A port that switches needs a buffer or a register between it and the logic
proc is_buffer {iterm} {
    return [regexp {^(BUF|DFF|SDF|ASYNC)} [[[$iterm getInst] getMaster] getName]]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set name [$bterm getName]
    if {$name in {clk cfg_clk}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            set logic 1
        }
    }
    if {!$logic} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

repair_design
repair_timing -setup -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 10 -max_utilization 85
detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires and are
# routed again
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $dirty] nets routed again"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -droute_end_iter 64 -output_drc $build/eco_drc.rpt -verbose 1

write_db $build/eco.odb
