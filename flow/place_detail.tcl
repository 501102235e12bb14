# Repair and detailed placement, then the placed timing at SS with ideal clocks
source [file join [file dirname [info script]] config.tcl]

load_stage SS
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Padding leaves free sites beside the limit check of every port.
set late_change_cells {}
foreach inst [$block getInsts] {
    if {[regexp $late_change_pattern [string map {\\ {}} [$inst getName]] -> port]} {
        lappend late_change_cells [$inst getName]
        dict lappend late_change_ports $port $inst
    }
}
set_placement_padding -instances [get_cells $late_change_cells] -right $late_change_padding

# Port buffers. buffer_ports leaves out scan_en, which the functional mode holds constant but which switches in
# shift, so that one is put in by hand. Setup repair takes out some of the others unless they are dont_touch.
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer
foreach port [unbuffered_ports] {
    set name [regsub -all {[^A-Za-z0-9_]} $port _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name port_buffer_$name -net_name port_net_$name
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [$iterm getInst] }
    }
}
set_dont_touch [get_cells [lmap inst $port_buffers { $inst getName }]]

# Electrical repair, scan enable and long nets included
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Setup repair against the ideal clock, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
connect_supplies
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set unbuffered [unbuffered_ports]
set out [open $reports/port_buffers.txt w]
puts $out "ports without their own buffer: [llength $unbuffered] $unbuffered"
close $out
report_design_area > $reports/area.txt
report_regions $reports/regions.txt

# Free area around each port's limit check
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/late_change_sites.txt w]
puts $out [format "%-5s %10s %10s %10s" port x_um y_um free_um2]
dict for {port insts} $late_change_ports {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set half [expr {$late_change_window * $dbu / 2}]
    set x0 [expr {$x - $half}]
    set x1 [expr {$x + $half}]
    set y0 [expr {$y - $half}]
    set y1 [expr {$y + $half}]
    set rows 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set w [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
        set h [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
        if {$w > 0 && $h > 0} { set rows [expr {$rows + $w * $h}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        set w [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
        set h [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
        if {$w > 0 && $h > 0} { set used [expr {$used + $w * $h}] }
    }
    puts $out [format "%-5s %10.2f %10.2f %10.2f" $port [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {($rows - $used) / $dbu / $dbu}]]
}
close $out

# Threshold mix, instances and the SLVT share of the standard cells
set counts {L 0 R 0 SL 0}
set instances 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr instances
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set out [open $reports/cells.txt w]
puts $out "placed instances $instances (taps and buffers included, macros, spare cells and fill excluded)"
puts $out "spare cells $spares"
puts $out "macros $macros"
dict for {vt count} $counts { puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]] }
close $out

save_stage
