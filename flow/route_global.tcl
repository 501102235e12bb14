# Global route, repair on its estimates, antenna check
source [file join [file dirname [info script]] config.tcl]

load_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $m6_routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair against the routes, then route the changed nets again. Hold comes first as well as last: setup repair
# is taken back whole where it costs hold slack at an end that already misses, and the routes' estimates leave
# some scan-in ends below zero.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt

# The kit's technology file has no antenna rules, so this only confirms that.
check_antennas -report_file $reports/antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay max -digits 1 > $reports/paths.txt
report_design_area > $reports/area.txt

save_stage
