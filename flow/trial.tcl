# Entry-state trial: the entry state and rename map alone, placed at SS with scan flops
source [file join [file dirname [info script]] config.tcl]

read_kit SS
read_verilog $::env(NETLIST)
link_design srn_trial
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Outline of the west region's shape at the design's utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set height [expr {sqrt($cell_area / $core_utilization / 2.2)}]
set width [expr {$cell_area / $core_utilization / $height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rename channel north, retire and squash west, as in the west region
set north {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match rn_* $name] || $name in {clk rst_n}} { lappend north $name } else { lappend west $name }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

swap_scan_flops
connect_supplies

# Placement and repair as in the full flow
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
check_placement

# Slack of every count register
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay max -through [get_pins -hierarchical *count_*] -digits 1 > $reports/count_path.txt
set counts [open $reports/count_slack.txt w]
set worst ""
foreach pin [get_pins -of_objects [get_cells -hierarchical *count_*] -filter "direction == input"] {
    if {[get_property $pin name] ne "D"} continue
    set slack [get_property $pin slack_max]
    puts $counts [format "%-60s %8.1f" [get_full_name $pin] $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $counts
set out [open $reports/summary.txt w]
puts $out [format "outline %.1f x %.1f um, cells %.1f um2" $width $height $cell_area]
puts $out "worst count register slack $worst ps"
puts $out "instances [llength [$block getInsts]]"
close $out

write_db $reports/srn_trial.odb
write_def $reports/srn_trial.def
