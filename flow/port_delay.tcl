# Delay cells behind the input ports
#
# An input's min delay of 0 counts from the reference register's early clock arrival, while its capture
# register is timed at its late arrival, so most input paths need 20 to 60 ps more than the port buffer gives.
# Each input gets one delay cell behind its port buffer, the smallest step of the ladder that brings hold at
# both corners to the target and leaves the setup margin. An input that fans out to many loads gets a buffer
# behind the delay cell as well, since a delay cell drives a large load slowly. Hold repair tops up the rest.

# {hold at SS, hold at FF, setup} in ps through a pin
proc port_path_slacks {pin} {
    set slacks {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
        lappend slacks [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
    }
    set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
    lappend slacks [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
    return $slacks
}

# {port buffer loads} of each timed input; scan_en switches only between modes
proc port_delay_sites {} {
    set block [ord::get_db_block]
    set sites {}
    foreach port [all_inputs -no_clocks] {
        set name [get_name $port]
        if {$name eq "scan_en"} continue
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set loads 0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        lappend sites [list $name $buffer $loads]
    }
    return $sites
}

proc new_cell {master name x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# The delay cell, and for a large load its driver, between a port buffer and its loads; returns the cells
proc insert_port_delay {port buffer master driver} {
    set block [ord::get_db_block]
    set name [regsub -all {[^A-Za-z0-9_]} $port _]
    lassign [$buffer getLocation] x y
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set cells [list [new_cell $master port_delay_$name $x $y]]
    set net [odb::dbNet_create $block port_delay_net_$name]
    [[lindex $cells 0] findITerm A] connect $output
    [[lindex $cells 0] findITerm Y] connect $net
    if {$driver ne ""} {
        lappend cells [new_cell $driver port_delay_drive_$name $x $y]
        [[lindex $cells 1] findITerm A] connect $net
        set net [odb::dbNet_create $block port_delay_drive_net_$name]
        [[lindex $cells 1] findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $cells
}

proc remove_port_delay {cells} {
    set input [[[lindex $cells 0] findITerm A] getNet]
    set output [[[lindex $cells end] findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    foreach iterm $loads { $iterm connect $input }
}

# What each step adds at each corner, measured on one input: {master {SS gain} {FF gain} {setup cost}}
proc port_delay_gains {probe ladder driver refresh} {
    lassign $probe port buffer loads slow fast setup
    set pin [get_pins [$buffer getName]/Y]
    set gains {}
    foreach master $ladder {
        set cells [insert_port_delay $port $buffer $master $driver]
        {*}$refresh
        lassign [port_path_slacks $pin] slow_after fast_after setup_after
        lappend gains [list $master [expr {$slow_after - $slow}] [expr {$fast_after - $fast}] [expr {$setup - $setup_after}]]
        remove_port_delay $cells
    }
    {*}$refresh
    return $gains
}

# The ladder is measured once for inputs with few loads and once for those with many, on the input of each
# kind that needs most. One pass inserts by those figures; up to three more correct by a step either way: down
# where setup falls under the margin (out below the first step) or where the smaller step would still meet the
# target, up where hold misses and setup has room.
proc add_port_delays {ladder driver most_loads target setup_margin report refresh} {
    set needs {}
    foreach site [port_delay_sites] {
        lassign $site port buffer loads
        lassign [port_path_slacks [get_pins [$buffer getName]/Y]] slow fast setup
        if {min($slow, $fast) < $target} { lappend needs [list $port $buffer $loads $slow $fast $setup] }
    }
    set out [open $report w]
    puts $out [format "inputs below %.1f ps of hold at SS or FF: %d" $target [llength $needs]]
    if {![llength $needs]} { close $out; return }

    foreach kind {few many} {
        set group [lmap need $needs {
            expr {([lindex $need 2] > $most_loads) == ($kind eq "many") ? $need : [continue]}
        }]
        dict set drivers $kind [expr {$kind eq "many" ? $driver : ""}]
        if {![llength $group]} continue
        set probe [lindex [lsort -real -index 4 $group] 0]
        dict set gains $kind [port_delay_gains $probe $ladder [dict get $drivers $kind] $refresh]
        foreach gain [dict get $gains $kind] {
            puts $out [format "%-4s loads: %-22s hold %+6.1f ps at SS, %+6.1f ps at FF, setup %+6.1f ps (on %s)" $kind \
                [lindex $gain 0] [lindex $gain 1] [lindex $gain 2] [expr {-[lindex $gain 3]}] [lindex $probe 0]]
        }
    }

    set placed {}
    foreach need $needs {
        lassign $need port buffer loads slow fast setup
        set kind [expr {$loads > $most_loads ? "many" : "few"}]
        set steps [dict get $gains $kind]
        set chosen -1
        for {set step 0} {$step < [llength $steps]} {incr step} {
            lassign [lindex $steps $step] master slow_gain fast_gain setup_cost
            if {$setup - $setup_cost < $setup_margin} break
            set chosen $step
            if {$slow + $slow_gain >= $target && $fast + $fast_gain >= $target} break
        }
        if {$chosen < 0} continue
        set cells [insert_port_delay $port $buffer [lindex $steps $chosen 0] [dict get $drivers $kind]]
        dict set placed $port [list $cells $chosen $buffer $kind]
    }
    {*}$refresh

    set changes 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        dict for {port entry} $placed {
            lassign $entry cells step buffer kind
            if {![llength $cells]} continue
            set steps [dict get $gains $kind]
            lassign [port_path_slacks [get_pins [$buffer getName]/Y]] slow fast setup
            set here [lindex $steps $step]
            set new_step $step
            if {$setup < $setup_margin} {
                set new_step [expr {$step - 1}]
            } elseif {min($slow, $fast) < $target && $step + 1 < [llength $steps]} {
                set up [lindex $steps $step+1]
                if {$setup - ([lindex $up 3] - [lindex $here 3]) >= $setup_margin} { set new_step [expr {$step + 1}] }
            } elseif {$step > 0} {
                set down [lindex $steps $step-1]
                if {$slow - ([lindex $here 1] - [lindex $down 1]) >= $target + 2
                    && $fast - ([lindex $here 2] - [lindex $down 2]) >= $target + 2} { set new_step [expr {$step - 1}] }
            }
            if {$new_step == $step} continue
            if {$new_step < 0} {
                remove_port_delay $cells
                dict set placed $port [list {} -1 $buffer $kind]
            } else {
                [lindex $cells 0] swapMaster [[ord::get_db] findMaster [lindex $steps $new_step 0]]
                dict set placed $port [list $cells $new_step $buffer $kind]
            }
            incr changed
        }
        {*}$refresh
        incr changes $changed
        if {!$changed} break
    }

    # Result
    set count [dict create]
    set short 0
    set worst_setup 1e6
    dict for {port entry} $placed {
        lassign $entry cells step buffer kind
        if {![llength $cells]} continue
        dict incr count "$kind [[[lindex $cells 0] getMaster] getName]"
        lassign [port_path_slacks [get_pins [$buffer getName]/Y]] slow fast setup
        if {min($slow, $fast) < $target} { incr short }
        set worst_setup [expr {min($worst_setup, $setup)}]
    }
    set inputs [tcl::mathop::+ 0 {*}[dict values $count]]
    set drives [tcl::mathop::+ 0 {*}[dict values [dict filter $count key {many *}]]]
    puts $out [format "inputs with a delay cell %d (%d also with a driver), %d changes in the correcting passes, below the target still %d" \
        $inputs $drives $changes $short]
    dict for {key number} $count { puts $out [format "  %-32s %5d" $key $number] }
    puts $out [format "least setup slack through these inputs %.1f ps" $worst_setup]
    close $out
}
