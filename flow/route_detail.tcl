# Detailed route on M2 to M7
source [file join [file dirname [info script]] config.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
check_antennas -report_file $reports/antennas.txt

save_stage
