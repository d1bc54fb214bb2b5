# ============================================================================
# droute.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/groute.odb
set_flow_layers

# The layers come from set_routing_layers in set_flow_layers
detailed_route \
    -droute_end_iter 64 \
    -output_drc $build/droute_drc.rpt \
    -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing; it is
# kept so that a rule added to the kit shows here.
check_antennas -report_file $build/droute_antenna.rpt

write_db $build/route.odb
