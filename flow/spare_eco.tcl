# Procedures of the metal-only changes that use spare cells

set touched_nets {}
set used {}

proc extract_both {name} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/$name.spef
    read_spef -corner slow $reports/$name.spef
    read_spef -corner fast $reports/$name.spef
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of the start, fill included, for the counts
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Free spares: gates with every input on their group's low tie and the output open
proc free_spares {group kind} {
    set free {}
    foreach inst [$::block getInsts] {
        if {![regexp "^${group}_${kind}_\\d+\$" [$inst getName]]} continue
        set ok 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} { set ok 0 }
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set ok 0 }
        }
        if {$ok} { lappend free $inst }
    }
    return $free
}

# Takes the free spare of a kind nearest to a point, from the groups in the order given
proc take_spare {groups kind point} {
    foreach group $groups {
        set best ""
        foreach inst [free_spares $group $kind] {
            lassign [centre $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
        }
        if {$best ne ""} { return [lindex $best 0] }
    }
    error "no free $kind in $groups"
}

# Connects a taken spare: inputs leave the tie for their signals, the output drives a new net
proc wire_spare {inst inputs output_name} {
    global block touched_nets used
    foreach {pin net} $inputs { retie $inst $pin $net }
    set output [odb::dbNet_create $block $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    lappend touched_nets $output
    lappend used $inst
    return $output
}

# Free spare flops: D on the group's high tie
proc free_flops {group} {
    set flop [$::block findInst ${group}_flop]
    if {$flop eq "NULL" || [[$flop findITerm D] getNet] eq "NULL"} { return {} }
    if {[[[$flop findITerm D] getNet] getName] ne "${group}_high"} { return {} }
    return [list $flop]
}

# Moves one pin of a spare from its tie to a signal
proc retie {inst pin net} {
    global touched_nets
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch 1
    } else {
        $iterm connect $net
    }
    lappend touched_nets $tie $net
}

# Routes the changed nets again; the router may move other wires where it needs room
proc reroute {nets} {
    global reports signal_layers router_time_limit log
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
    set file [open $reports/drc.rpt]
    puts $log "nets routed again: [llength $nets]"
    puts $log "detailed route: [regexp -all {violation type} [read $file]] violations"
    close $file
}

# Cells of the start, fill included
proc start_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Cell counts against the start: a metal-only change adds, moves, resizes, removes and renames nothing
proc check_cells {start_cells} {
    global block log
    set counts [dict create added 0 moved 0 resized 0 removed 0]
    set final_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set final_cells $name 1
        if {![dict exists $start_cells $name]} {
            dict incr counts added
            continue
        }
        set was [dict get $start_cells $name]
        if {[lindex $was 0] ne [[$inst getMaster] getName]} { dict incr counts resized }
        if {[lrange $was 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts moved }
    }
    dict for {name was} $start_cells {
        if {![dict exists $final_cells $name]} { dict incr counts removed }
    }
    dict with counts {
        puts $log "instances added $added, moved $moved, resized $resized, removed $removed (fill included)"
    }
    if {[tcl::mathop::+ {*}[dict values $counts]]} { error "the change altered cells: $counts" }
}

# Setup at SS and hold at FF through each new net, worst path of each
proc report_new_paths {file nets} {
    set out [open $file w]
    foreach {kind corner} {max slow min fast} {
        foreach net $nets {
            set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
            set path [find_timing_paths -through $pins -path_delay $kind -corner [sta::find_corner $corner]]
            puts $out [format "%-4s %-5s %-32s %8.1f ps  to %s" $kind $corner [$net getName] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
}
