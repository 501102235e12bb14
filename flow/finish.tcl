# Fill, final checks and reports on extracted parasitics
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

filler_placement $filler_cells
connect_supplies
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay max -digits 1 > $reports/paths.txt
report_clock_skew -digits 1 > $reports/skew.txt
write_register_clock_report [register_clock_groups] $reports/clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# Clock pin slew, registers and macros, at the corner that makes it largest
set worst 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
set out [open $reports/clock_slew.txt w]
puts $out [format "largest clock pin slew %.1f ps" $worst]
close $out
