# Hold buffers of the final layout, by the stage that added them and the ends they protect
source [file join [file dirname [info script]] .. flow config.tcl]

load_corners
set block [ord::get_db_block]

# Hold repair names its buffers and delay cells hold<n>, with one count that keeps rising through the stages, and
# the tree stage names the delay cell behind each input port port_delay_<port>. Setup repair uses rebuffer,
# split or remap, the port buffers input and output, and the clock ECO clock_eco_delay.
set hold_pattern {^(hold\d+|port_delay_\S+)$}
set hold_masters {BUF* HB*}
set stages {place cts groute droute clock_eco}

# Instance names of each stage, from the DEF written beside its database. The layout tool holds one database
# at a time, so the earlier stages are read as DEF.
proc def_instances {file} {
    set names [dict create]
    set in [open $file]
    while {[gets $in line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    while {[gets $in line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set names $name $master }
    }
    close $in
    return $names
}

foreach stage $stages {
    set instances($stage) [def_instances $build/$stage/srn.def]
}

# Buffers added in each stage by name prefix, as a check of the naming
set added_by_prefix [dict create]
set previous {}
foreach stage [concat $stages final] {
    if {$stage eq "final"} {
        set names [dict create]
        foreach inst [$block getInsts] { dict set names [$inst getName] [[$inst getMaster] getName] }
    } else {
        set names $instances($stage)
    }
    if {$previous ne ""} {
        dict for {name master} $names {
            if {[dict exists $previous $name] || !([string match BUF* $master] || [string match HB* $master])} continue
            regexp {^[A-Za-z_]*[A-Za-z]} $name prefix
            dict incr added_by_prefix "$stage $prefix"
        }
    }
    set previous $names
}
unset names previous

# Hold buffers and the stage that added each
set hold_buffers {}
set not_buffer 0
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![llength [lmap pattern $hold_masters { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
        incr not_buffer
        continue
    }
    set added final
    foreach stage $stages {
        if {[dict exists $instances($stage) [$inst getName]]} { set added $stage; break }
    }
    set stage_of($inst) $added
    lappend hold_buffers $inst
}
array unset instances

# Register data pins behind input ports. Scan ports are left out: the scan-in ports reach SI pins only and
# scan_en is held at 0.
set port_inputs [get_ports -filter "direction == input" {rn_* tp_* fl_* rt_* sq_* rst_n}]
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    set port_register([get_full_name $pin]) 1
}

proc pin_class {pin} {
    global port_register
    if {[$pin is_top_level_port]} { return other }
    set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeregfile* $cell]} {
        if {[string match *u_checkpoint* [get_full_name $pin]]} { return checkpoint_macro }
        return pool_macro
    }
    if {[string match ICG* $cell]} { return other }
    if {$name eq "SI"} { return scan_in }
    if {$name eq "D" && [info exists port_register([get_full_name $pin])]} { return port_register }
    if {$name eq "D"} { return register }
    return other
}

# Ends behind one load pin of a chain: the pin itself at a register or macro, else the ends of its fanout
proc load_ends {iterm} {
    global load_ends_cache
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[info exists load_ends_cache($key)]} { return $load_ends_cache($key) }
    set pin [get_pins $key]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        set ends [list [list [get_full_name $pin] [pin_class $pin]]]
    } else {
        set ends {}
        foreach end [get_fanout -from $pin -endpoints_only] {
            lappend ends [list [get_full_name $end] [pin_class $end]]
        }
        if {![llength $ends]} { set ends [list [list $key other]] }
    }
    set load_ends_cache($key) $ends
    return $ends
}

# Ends of a hold buffer, followed through the rest of its chain
proc chain_ends {inst} {
    global chain_ends_cache hold_pattern
    if {[info exists chain_ends_cache($inst)]} { return $chain_ends_cache($inst) }
    set ends {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp $hold_pattern [[$iterm getInst] getName]]} {
            lappend ends {*}[chain_ends [$iterm getInst]]
        } else {
            lappend ends {*}[load_ends $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend ends [list [$bterm getName] other] }
    set chain_ends_cache($inst) [lsort -unique $ends]
    return $chain_ends_cache($inst)
}

# A buffer whose ends fall in several classes counts once, in the first of them in this order.
set classes {pool_macro checkpoint_macro port_register scan_in register other}
set columns [concat $stages final total]
set counts [dict create]
set mixed [dict create]
set protected [dict create]
set area [dict create]
foreach class $classes {
    dict set mixed $class 0
    dict set protected $class {}
    dict set area $class 0.0
}
set buffers_at_end [dict create]
set class_of_end [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst $hold_buffers {
    set ends [chain_ends $inst]
    set found [lsort -unique [lmap end $ends { lindex $end 1 }]]
    set class [lindex [lmap candidate $classes { expr {$candidate in $found ? $candidate : [continue]} }] 0]
    dict incr counts "$class $stage_of($inst)"
    dict incr counts "$class total"
    dict incr counts "all $stage_of($inst)"
    dict incr counts "all total"
    if {[llength $found] > 1} { dict incr mixed $class }
    foreach end $ends {
        dict set protected [lindex $end 1] [lindex $end 0] 1
        dict incr buffers_at_end [lindex $end 0]
        dict set class_of_end [lindex $end 0] [lindex $end 1]
    }
    set master [$inst getMaster]
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Table
file mkdir [file join [file dirname $build] hold_census]
set out [open [file join [file dirname $build] hold_census census.txt] w]
set lines {}
lappend lines [format "%-17s %s %6s %6s %9s" class [join [lmap column $columns { format %9s $column }] " "] \
    mixed ends area_um2]
foreach class [concat $classes all] {
    set row [lmap column $columns {
        format %9d [expr {[dict exists $counts "$class $column"] ? [dict get $counts "$class $column"] : 0}]
    }]
    if {$class eq "all"} {
        set ends [tcl::mathop::+ {*}[lmap c $classes { dict size [dict get $protected $c] }]]
        set total_area [tcl::mathop::+ {*}[dict values $area]]
        set mixed_count [tcl::mathop::+ {*}[dict values $mixed]]
    } else {
        set ends [dict size [dict get $protected $class]]
        set total_area [dict get $area $class]
        set mixed_count [dict get $mixed $class]
    }
    lappend lines [format "%-17s %s %6d %6d %9.1f" $class [join $row " "] $mixed_count $ends $total_area]
}
lappend lines ""
lappend lines "hold buffers [llength $hold_buffers], hold-named cells that are not buffers $not_buffer"
lappend lines "mixed: buffers whose ends fall in more than one class, counted in the first class of the table"
lappend lines "ends: distinct end pins of the class that the buffers reach, through logic where a chain feeds a gate"
lappend lines ""
lappend lines "buffers added by stage and name prefix"
foreach key [lsort [dict keys $added_by_prefix]] {
    lappend lines [format "  %-40s %6d" $key [dict get $added_by_prefix $key]]
}
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

# Ends with their class and the number of hold buffers in front of them
set out [open [file join [file dirname $build] hold_census ends.txt] w]
dict for {end count} $buffers_at_end {
    puts $out "[dict get $class_of_end $end] $count $end"
}
close $out
