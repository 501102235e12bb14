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

# Register clock groups into the window on the routes' estimate, so that hold is repaired on the clock as it
# will stay
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
proc estimate_routes {name} { estimate_parasitics -global_routing }
estimate_parasitics -global_routing
set log [open $reports/clock_balance.txt w]
set groups [head_groups]
write_register_clock_report $groups $reports/clock_before.txt
lassign [balance_clock_heads $groups $clock_window $groute_clock_rounds $clock_feed_reach $clock_delay_buffers \
    clock_groute_delay estimate_routes 0 $log clock] groups
close $log
write_register_clock_report $groups $reports/clock_after.txt

# The net between an input port and its port buffer stays as it is, or hold repair puts its cells there and
# the port loses its own buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
    [$bterm getNet] setDoNotTouch 1
}

# Repair against the routes, then route the changed nets again. Hold comes first as well as last: setup repair
# is taken back whole where it costs hold slack at an end that already misses, and the routes' estimates leave
# some scan-in ends below zero. The delay cells serve hold repair alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# One delay cell behind each input port, then repair
source [file join [file dirname [info script]] port_delay.tcl]
add_port_delays $hold_delay_cells $port_delay_driver $port_delay_most_loads $groute_hold_margin $route_setup_margin \
    $reports/port_delay.txt {estimate_parasitics -global_routing}
set delay_cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
unset_dont_use $delay_cells
repair_hold $groute_hold_margin
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $delay_cells
repair_hold $groute_hold_margin
set_dont_use $dont_use_cells

# A delay cell is weak, and one that drives a long wire can break the slew limit: slew again, then hold for
# what that repair took
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $delay_cells
repair_hold $groute_hold_margin
set_dont_use $dont_use_cells
detailed_placement
connect_supplies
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
