# Register clock arrivals on the routed layout, by clock gate: the clock ECO and the final reports

# Register clock arrivals at SS (late, rise), grouped by the clock gate in front of each register ("free" for
# registers that reach clk through buffers alone). Macros and the gates themselves are left out.
proc clock_gate_of {net} {
    global clock_gate_cache
    if {[info exists clock_gate_cache($net)]} { return $clock_gate_cache($net) }
    set result free
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set result [$inst getName]; break }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set result [clock_gate_of [$input getNet]] }
    }
    set clock_gate_cache($net) $result
    return $result
}

proc register_clock_groups {} {
    global clock_gate_cache
    array unset clock_gate_cache
    set block [ord::get_db_block]
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
        set inst [get_property $pin instance]
        set cell [get_name [get_property $inst liberty_cell]]
        if {[string match fakeregfile* $cell] || [string match ICG* $cell]} continue
        set name [get_full_name $inst]
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} { set db_inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$db_inst eq "NULL"} { error "register $name not found in the database" }
        set net [[$db_inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "register [get_full_name $inst] has no clock net" }
        dict lappend groups [clock_gate_of $net] [get_property $pin arrival_max_rise]
    }
    if {![dict size $groups]} { error "no register clock pin found" }
    return $groups
}

proc write_register_clock_report {groups file} {
    set all {}
    set rows {}
    dict for {gate arrivals} $groups {
        set all [concat $all $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gate]
    }
    set lo [tcl::mathfunc::min {*}$all]
    set hi [tcl::mathfunc::max {*}$all]
    set out [open $file w]
    puts $out [format "registers %d, clock arrival at SS: earliest %.1f, latest %.1f, mean %.1f, spread %.1f ps" \
        [llength $all] $lo $hi [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {$hi - $lo}]]
    puts $out [format "%9s %6s %8s %8s  %s" mean_ps count min_ps max_ps "clock gate"]
    foreach row [lsort -real -index 0 $rows] {
        lassign $row mean count min max gate
        puts $out [format "%9.1f %6d %8.1f %8.1f  %s" $mean $count $min $max $gate]
    }
    close $out
}
