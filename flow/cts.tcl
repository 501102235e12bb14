# Clock tree: registers first, then one leaf buffer per macro at the mean arrival; scan order and setup repair
source [file join [file dirname [info script]] config.tcl]

load_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Each macro clock pin is 25 fF, so the macros stay off the register tree while it is built.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq $clock_net} { $iterm disconnect }
    }
    lappend macros $inst
}

# Register tree on M5 estimates
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Tree nets that reach clk through buffers alone. A macro must never be fed from behind a clock gate, or it
# stops with that gate's registers.
set ungated [dict create $clock_net 1]
set front [list $clock_net]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![dict exists $ungated [$term getNet]]} {
                    dict set ungated [$term getNet] 1
                    lappend next [$term getNet]
                }
            }
        }
    }
    set front $next
}

# Leaf buffers of the register tree on ungated nets, with their places
set leaves {}
foreach inst [$block getInsts] {
    if {![string match *BUF* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set drives_register 0
    foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] isSequential] && [[$sink getMTerm] getName] eq "CLK"} { set drives_register 1; break }
    }
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    if {$drives_register && [dict exists $ungated [$input getNet]]} {
        lappend leaves [list $inst [$input getNet]]
    }
}
if {![llength $leaves]} { error "no ungated register leaf found in the clock tree" }

# Mean arrival of the registers' clock pins at SS, macros and clock gates left out
proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
        set cell [[get_property $pin instance] cell]
        if {[string match fakeregfile* [get_name $cell]] || [string match ICG* [get_name $cell]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# The driver's input net, one level up the tree; NULL at the clock port
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    return [$input getNet]
                }
            }
        }
    }
    return NULL
}

# One buffer per macro, beside its clock pins, fed from the nearest register leaf's parent net or a net above
# it, whichever with the best buffer size lands nearest the mean register arrival with a sharp enough edge.
estimate_parasitics -placement
set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set macro_buffers {}
foreach macro $macros {
    set pin_box [[$macro findITerm rclk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set parent [lindex $leaf 1] }
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_leaf_buffers 0]] clock_leaf_$name]
    set net [odb::dbNet_create $block clock_leaf_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$macro findITerm rclk] connect $net
    [$macro findITerm wclk] connect $net
    $buffer setLocation [expr {$x - ([$macro getOrient] eq "MY" ? -2 * $dbu : 3 * $dbu)}] [expr {$y}]
    $buffer setPlacementStatus PLACED
    set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == rclk"]
    set best ""
    set feed $parent
    for {set level 0} {$level < $macro_feed_levels && [dict exists $ungated $feed]} {incr level} {
        [$buffer findITerm A] connect $feed
        foreach master $macro_leaf_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set gap [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {[get_property $pin slew_max] > $macro_clock_slew} { set gap [expr {$gap + 1000}] }
            if {$best eq "" || $gap < $best} { set best $gap; set chosen [list $feed $master] }
        }
        set feed [parent_net $feed]
    }
    lassign $chosen feed master
    if {![dict exists $ungated $feed]} { error "[$macro getName]: clock feed [$feed getName] passes a clock gate" }
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    lappend macro_buffers [list $macro $buffer]
}

# Repair must not resize these buffers, or the macros' clock edge slows down again.
set_dont_touch [get_cells [lmap entry $macro_buffers { [lindex $entry 1] getName }]]
detailed_placement
connect_supplies

# Scan chains in clock-leaf order
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains $reports/scan_order.txt

# Port budgets now count from the tree's mean arrival. Setup only: the tree's estimate of the clock wires is too
# far from extraction to repair hold on, which the global-route stage does instead.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
connect_supplies
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_skew -hold -digits 1 >> $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
set arrivals [lsort -real [register_arrivals]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $reports/macro_clock.txt w]
puts $out [format "registers %d, clock arrival at SS: mean %.1f, least %.1f, latest %.1f, spread %.1f ps" \
    [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $out [format "mean arrival for the port budgets: SS %.1f, FF %.1f ps" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
foreach entry $macro_buffers {
    lassign $entry macro buffer
    set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == rclk"]
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%-70s %-22s %8.1f %+6.1f" [$macro getName] [[$buffer getMaster] getName] $arrival [expr {$arrival - $mean}]]
}

# Registers on port paths against the mean arrival; scan ports are left out, since scan_en reaches every flop
set port_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_name $port }] scan_*]
set clock_pins {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
}
foreach pin [get_fanout -from [get_ports $port_inputs] -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} { lappend clock_pins [lindex $clock_pin 0] }
}
set worst_gap 0.0
set checked 0
foreach pin $clock_pins {
    if {[string match fakeregfile* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
    set gap [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    incr checked
}
puts $out [format "port registers %d, largest distance from the mean %.1f ps (limit %.1f)" $checked $worst_gap [expr {0.05 * 952}]]
close $out

report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay max -digits 1 > $reports/paths.txt
report_design_area > $reports/area.txt

save_stage
