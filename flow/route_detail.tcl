# Detailed route on M2 to M7
source [file join [file dirname [info script]] config.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# A second call goes on from the first one's wires where violations are left.
lassign [split $signal_layers -] bottom top
for {set pass 1} {$pass <= $router_passes} {incr pass} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
    set file [open $reports/drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    puts "detailed route pass $pass: $violations violations"
    if {$violations == 0} break
}
check_antennas -report_file $reports/antennas.txt

save_stage
