# Clock balancing by groups of registers, shared by the global-route stage and the clock ECO
#
# The registers are grouped by the clock gate in front of them, or, for ungated registers, by their leaf
# buffer; that gate or buffer is the group's head. A window is laid where the fewest groups fall outside it. A
# late head is fed from the net one level up or from another tree net nearby, a buffer dropped when nothing
# else hangs on it; an early head gets a delay buffer in front of it. Each edit is judged on the timer's
# estimate for the nets it changes and taken back if it does not help. Only the new cells move and only the
# changed clock nets are routed again; each round reads the arrivals at SS on fresh parasitics.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

# Groups by head: {head-instance-name {arrivals}}; the head's clock input is CLK for a gate, A for a buffer
proc head_groups {} {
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
        set head [clock_gate_of $net]
        if {$head eq "free"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} { error "register $name: clock net without a driver" }
            set head [$driver getName]
        }
        dict lappend groups $head [get_property $pin arrival_max_rise]
    }
    return $groups
}

proc head_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm A] }
    return $pin
}

# The window [lo, lo + width] with the fewest groups outside it, starting at one group's earliest arrival;
# among equals, the one whose centre lies nearest the mean arrival
proc best_window {groups width} {
    set all {}
    dict for {head arrivals} $groups { lappend all {*}$arrivals }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set best ""
    dict for {head arrivals} $groups {
        set lo [tcl::mathfunc::min {*}$arrivals]
        set outside 0
        dict for {other values} $groups {
            if {[tcl::mathfunc::min {*}$values] < $lo - 1e-6 || [tcl::mathfunc::max {*}$values] > $lo + $width} { incr outside }
        }
        set off [expr {abs($lo + $width / 2 - $mean)}]
        if {$best eq "" || $outside < [lindex $best 1] || $outside == [lindex $best 1] && $off < [lindex $best 2]} {
            set best [list $lo $outside $off]
        }
    }
    return [lindex $best 0]
}

# Nets of the clock tree that reach clk through buffers alone
proc ungated_nets {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set seen [dict create [$clock_net getName] 1]
    set nets [list $clock_net]
    set front [list $clock_net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                    dict set seen [$out getName] 1
                    lappend nets $out
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $nets
}

# Names of the nets at and below a head's output
proc branch_nets {inst} {
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    set below [dict create]
    set front [list [$output getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $below [$net getName]]} continue
            dict set below [$net getName] 1
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set y [[$sink getInst] findITerm Y]
                if {$y ne "NULL"} { lappend next [$y getNet] }
                set g [[$sink getInst] findITerm GCLK]
                if {$g ne "NULL"} { lappend next [$g getNet] }
            }
        }
        set front $next
    }
    return $below
}


# Rounds of edits from the groups given, on parasitics that measure refreshes. With detailed set, the changed
# nets are routed in detail each round. Returns the groups after the last round and whether anything was routed.
proc balance_clock_heads {groups window rounds feed_reach delay_buffers prefix measure detailed log report} {
    global signal_layers reports router_time_limit
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set delay_count 0
    set routed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set lo [best_window $groups $window]
        set hi [expr {$lo + $window}]
        set centre [expr {($lo + $hi) / 2}]
        puts $log [format "round %d: window %.1f .. %.1f ps" $round $lo $hi]

        # Each head outside the window gets an edit, judged on the timer's estimate for the nets it changes and
        # taken back if that does not bring the group nearer the window
        global_route -start_incremental
        set rewire {}
        set new_cells {}
        set changed 0
        set spare_feeders {}
        dict for {head arrivals} $groups {
            set min [tcl::mathfunc::min {*}$arrivals]
            set max [tcl::mathfunc::max {*}$arrivals]
            if {$min >= $lo && $max <= $hi} continue
            set inst [$block findInst $head]
            set pin [head_input $inst]
            set net [$pin getNet]
            set net_name [$net getName]
            set outside [expr {max(0.0, $lo - $min, $max - $hi)}]
            set before [get_property [sta_pin $pin] arrival_max_rise]
            if {$max > $hi} {
                # Feeds tried: the net one level up, and every ungated tree net whose driver lies near the head and
                # outside the head's own branch
                set feeder [driver_of $net]
                set candidates {}
                if {$feeder ne "NULL" && [string match BUF* [[$feeder getMaster] getName]]} {
                    lappend candidates [[$feeder findITerm A] getNet]
                }
                lassign [$inst getLocation] hx hy
                set below [branch_nets $inst]
                foreach candidate [ungated_nets] {
                    if {$candidate eq $net || [dict exists $below [$candidate getName]]} continue
                    if {[string match clock_leaf_net_* [$candidate getName]]} continue
                    set driver [driver_of $candidate]
                    if {$driver eq "NULL"} continue
                    lassign [$driver getLocation] dx dy
                    if {abs($dx - $hx) + abs($dy - $hy) > $feed_reach * $dbu} continue
                    if {[lsearch -exact $candidates $candidate] < 0} { lappend candidates $candidate }
                }
                set best ""
                foreach candidate $candidates {
                    $pin disconnect
                    $pin connect $candidate
                    set shift [expr {[get_property [sta_pin $pin] arrival_max_rise] - $before}]
                    set after [expr {max(0.0, $lo - ($min + $shift), $max + $shift - $hi)}]
                    set off [expr {abs(($min + $max) / 2 + $shift - $centre)}]
                    if {$best eq "" || $after < [lindex $best 0] - 1e-6
                        || abs($after - [lindex $best 0]) <= 1e-6 && $off < [lindex $best 1]} {
                        set best [list $after $off $candidate $shift]
                    }
                }
                $pin disconnect
                $pin connect $net
                if {$best eq "" || [lindex $best 0] >= $outside} {
                    puts $log [format "  late  %-52s %.1f .. %.1f ps: none of %d feeds helps, left" $head $min $max [llength $candidates]]
                    continue
                }
                lassign $best after off feed shift
                $pin disconnect
                $pin connect $feed
                lappend rewire $net_name [$feed getName]
                if {$feeder ne "NULL"} { lappend spare_feeders [$feeder getName] }
                puts $log [format "  late  %-52s %.1f .. %.1f ps: from %s to %s, of %d feeds (estimated %+.1f ps)" $head $min $max \
                    $net_name [$feed getName] [llength $candidates] $shift]
            } else {
                # A delay buffer beside the head, the one with the least delay that brings the group into the window
                incr delay_count
                set buffer [odb::dbInst_create $block [$db findMaster [lindex $delay_buffers 0]] ${prefix}_$delay_count]
                set delay_net [odb::dbNet_create $block ${prefix}_net_$delay_count]
                $delay_net setSigType CLOCK
                lassign [$inst getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                $pin disconnect
                $pin connect $delay_net
                [$buffer findITerm Y] connect $delay_net
                [$buffer findITerm A] connect $net
                set best ""
                foreach master $delay_buffers {
                    $buffer swapMaster [$db findMaster $master]
                    set shift [expr {[get_property [sta_pin $pin] arrival_max_rise] - $before}]
                    set after [expr {max(0.0, $lo - ($min + $shift), $max + $shift - $hi)}]
                    if {$best eq "" || $after < [lindex $best 0] - 1e-6
                        || abs($after - [lindex $best 0]) <= 1e-6 && $shift < [lindex $best 2]} {
                        set best [list $after $master $shift]
                    }
                }
                lassign $best after master shift
                if {$after >= $outside} {
                    $pin disconnect
                    $pin connect $net
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $delay_net
                    incr delay_count -1
                    puts $log [format "  early %-52s %.1f .. %.1f ps: no delay buffer helps, left" $head $min $max]
                    continue
                }
                $buffer swapMaster [$db findMaster $master]
                lappend rewire $net_name
                lappend new_cells $buffer
                puts $log [format "  early %-52s %.1f .. %.1f ps: %s (%s) in front (estimated %+.1f ps)" $head $min $max \
                    [$buffer getName] $master $shift]
            }
            incr changed
        }
        if {!$changed} { puts $log "  no edit helps"; break }

        # Buffers that feed nothing any more go, with their nets
        foreach name [lsort -unique $spare_feeders] {
            set feeder [$block findInst $name]
            set net [[$feeder findITerm Y] getNet]
            if {[loads_of $net] == 0} {
                puts $log "  $name removed"
                odb::dbInst_destroy $feeder
                odb::dbNet_destroy $net
            }
        }

        # Only the new buffers move: every other cell is held while they are legalized
        if {[llength $new_cells]} {
            set held {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
                    $inst setPlacementStatus LOCKED
                    lappend held $inst
                }
            }
            detailed_placement
            foreach inst $held { $inst setPlacementStatus PLACED }
            connect_supplies
        }
        # Nets that lost or gained a pin are routed again; a net removed with its buffer is gone
        foreach name [lsort -unique $rewire] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental

        if {$detailed} {
            lassign [split $signal_layers -] bottom top
            detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
            set file [open $reports/drc.rpt]
            set violations [regexp -all {violation type} [read $file]]
            close $file
            set routed 1
            puts $log "  $changed heads changed, detailed route: $violations violations"
        } else {
            puts $log "  $changed heads changed"
        }

        {*}$measure round$round
        set groups [head_groups]
        write_register_clock_report $groups $reports/${report}_round$round.txt
        set all {}
        dict for {head arrivals} $groups { lappend all {*}$arrivals }
        puts $log [format "  after round %d: %.1f .. %.1f ps, spread %.1f ps" $round [tcl::mathfunc::min {*}$all] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    return [list $groups $routed]
}
