# Spare cell groups, placed by region after the first global placement and fixed
source [file join [file dirname [info script]] config.tcl]

load_stage SS

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Registers of a unit, by name, as {x y} centres
proc unit_points {pattern} {
    set points {}
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} { error "no registers match $pattern" }
    return $points
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Box of the middle 90% of the points in each direction
proc middle_box {points} {
    set count [llength $points]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Rows, bottom up, each with the intervals that a spare may not take
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin]
}]]
set rows [lmap entry $rows { lindex $entry 0 }]
set halo [dbu $macro_halo]
set blocked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set margin $halo
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set margin 0
    } else {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row $rows {
        set r [$row getBBox]
        if {[$r yMax] <= $y0 || [$r yMin] >= $y1} continue
        dict lappend blocked [$row getName] [list $x0 $x1]
    }
}

# First free site at or after x in a row for a cell of the given width, or "" if the row ends first
proc free_site {row x width} {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set origin [$box xMin]
    set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $step)) * $step}]
    set intervals [expr {[dict exists $::blocked [$row getName]] ? [dict get $::blocked [$row getName]] : {}}]
    while {$x + $width <= [$box xMax]} {
        set clash ""
        foreach interval $intervals {
            lassign $interval a b
            if {$x < $b && $x + $width > $a} { set clash $b ; break }
        }
        if {$clash eq ""} { return $x }
        set x [expr {$origin + int(ceil(double($clash - $origin) / $step)) * $step}]
    }
    return ""
}

# Cells of one group: the flop, the gates and the ties
proc group_cells {vt} {
    set cells [list [list $::spare_flop flop]]
    foreach {cell count} $::spare_gates {
        for {set i 0} {$i < $count} {incr i} { lappend cells [list ${cell}_ASAP7_75t_$vt [string tolower [regsub {x\d+$} $cell {}]]_$i] }
    }
    lappend cells [list $::spare_tie_low tie_low] [list $::spare_tie_high tie_high]
    return $cells
}

# One group packed into rows from the row nearest y upwards, each row filled from x to the group's width.
# Returns the index of the row after the last one used.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set groups {}
proc place_group {region index x y vt {first_row ""}} {
    global block db rows spare_group_width
    set name spare_${region}_$index
    if {$first_row eq ""} {
        set first_row 0
        foreach row $rows {
            if {[[$row getBBox] yMax] > $y} break
            incr first_row
        }
    }

    # Rows upwards from the first, then downwards below it where the top or a macro leaves too little room
    set order {}
    for {set i $first_row} {$i < [llength $rows]} {incr i} { lappend order $i }
    for {set i [expr {$first_row - 1}]} {$i >= 0} {incr i -1} { lappend order $i }
    set width [dbu $spare_group_width]
    set left [expr {$x - $width / 2}]
    set position 0
    set cursor $left
    set insts {}
    set last_row $first_row
    foreach cell [group_cells $vt] {
        lassign $cell master_name kind
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name in the kit" }
        while 1 {
            if {$position >= [llength $order]} { error "no room for group $name at x [um $x] y [um $y]" }
            set row [lindex $rows [lindex $order $position]]
            set site [free_site $row $cursor [$master getWidth]]
            if {$site ne "" && $site + [$master getWidth] <= $left + 2 * $width} break
            incr position
            set cursor $left
        }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $site [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict lappend ::blocked [$row getName] [list $site [expr {$site + [$master getWidth]}]]
        dict set insts $kind $inst
        set last_row [expr {max($last_row, [lindex $order $position])}]
        set cursor [expr {$site + [$master getWidth]}]
        if {$cursor >= $left + $width} {
            incr position
            set cursor $left
        }
    }

    # Ties: every gate input low, the flop's D high. The flop takes clk, so the tree puts it on an ungated leaf, and
    # the stitch connects its SI.
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [[dict get $insts tie_low] findITerm L] connect $low
    [[dict get $insts tie_high] findITerm H] connect $high
    dict for {kind inst} $insts {
        if {$kind in {flop tie_low tie_high}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
    }
    set flop [dict get $insts flop]
    [$flop findITerm D] connect $high
    [$flop findITerm SE] connect $::scan_enable
    [$flop findITerm CLK] connect $::clock_net

    # Repair gives each load of a tie its own tie cell unless the net is held. The stitch connects the flop's SI.
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # The group's point for coverage is the centre of its cells, which rows taken by macros or other cells can
    # push away from the point asked for
    set cx 0
    set cy 0
    dict for {kind inst} $insts {
        set box [$inst getBBox]
        incr cx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr cy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [dict size $insts]
    lappend ::groups [list $name $region [expr {$cx / $count}] [expr {$cy / $count}] $count]
    return [expr {$last_row + 1}]
}

# Ports: two groups at the register that ends the limit check
foreach inst [$block getInsts] {
    if {![regexp $spare_port_anchor [string map {\\ {}} [$inst getName]] -> port]} continue
    dict set anchors $port $inst
}
foreach port [lsort -integer [dict keys $anchors]] {
    set box [[dict get $anchors $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set next_row [place_group port$port 0 $x $y SL]
    place_group port$port 1 $x $y SL $next_row
}

# Fill lanes: one group at the centre of each lane's result and write registers
for {set lane 0} {$lane < 2} {incr lane} {
    lassign [centre [unit_points [format $spare_fill_pattern $lane]]] x y
    place_group fill$lane 0 $x $y R
}

# West units: groups where they reach the most registers not yet within the reach of any group, until every
# register of the unit is. Each unit keeps at least one group of its own. Candidates lie on a grid of half the
# reach, clear of the macros. Groups are chosen at the reach less the spread of a group's cells, and a register
# counts as reached at half that spread, which leaves the rest for detailed placement.
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc open_points {points reach} {
    set open {}
    foreach point $points {
        set near 0
        foreach group $::groups {
            if {[distance $point [lrange $group 2 3]] <= $reach} { set near 1 ; break }
        }
        if {!$near} { lappend open $point }
    }
    return $open
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set clearance [dbu [expr {$macro_halo + $spare_group_width / 2}]]

set coverage {}
foreach {unit pattern} $spare_units {
    set reach [expr {[dbu [dict get $spare_reach $unit]] - [dbu $spare_group_spread]}]
    set held [expr {[dbu [dict get $spare_reach $unit]] - [dbu $spare_group_spread] / 2}]
    set points [unit_points $pattern]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set step [expr {$reach / 2}]
    set candidates {}
    for {set x [lindex $xs 0]} {$x <= [lindex $xs end] + $step} {incr x $step} {
        for {set y [lindex $ys 0]} {$y <= [lindex $ys end] + $step} {incr y $step} {
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
            set clear 1
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
                    set clear 0
                    break
                }
            }
            if {$clear} { lappend candidates [list $x $y] }
        }
    }

    set placed 0
    for {set round 0} {$round < 4} {incr round} {
        set open [open_points $points $held]
        if {![llength $open] && $placed} break
        set round_open $open
        set chosen {}
        while {[llength $open] || ![llength $chosen]} {
            set best ""
            set best_count -1
            set pool [expr {[llength $open] ? $open : $points}]
            foreach candidate $candidates {
                set count 0
                foreach point $pool {
                    if {[distance $point $candidate] <= $reach} { incr count }
                }
                if {$count > $best_count} {
                    set best $candidate
                    set best_count $count
                }
            }
            lappend chosen $best
            set open [lmap point $open { expr {[distance $point $best] <= $reach ? [continue] : $point} }]
        }

        # Drop the points, latest first, that the others and the groups placed before cover without them
        set before [lmap group $groups { lrange $group 2 3 }]
        for {set index [expr {[llength $chosen] - 1}]} {$index > 0 || ($index == 0 && $placed)} {incr index -1} {
            set others [concat $before [lreplace $chosen $index $index]]
            set needed 0
            foreach point $round_open {
                set near 0
                foreach other $others {
                    if {[distance $point $other] <= $reach} { set near 1 ; break }
                }
                if {!$near} { set needed 1 ; break }
            }
            if {!$needed} { set chosen [lreplace $chosen $index $index] }
        }
        foreach point $chosen {
            place_group $unit $placed {*}$point R
            incr placed
            set candidates [lsearch -all -inline -not -exact $candidates $point]
        }
    }
    set open [open_points $points $held]
    if {[llength $open]} {
        error "$unit: [llength $open] registers beyond the reach of every group after four rounds, at [lmap point $open { lmap value $point { um $value } }]"
    }

    # Farthest register from a group, for the report
    set farthest 0
    foreach point $points {
        set nearest ""
        foreach group $groups {
            set d [distance $point [lrange $group 2 3]]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    lappend coverage $unit [llength $points] $farthest
}

connect_supplies

# Report: groups, then cells by region and kind
set out [open $reports/spares.txt w]
puts $out [format "%-22s %-12s %9s %9s %6s" group region x_um y_um cells]
set total 0
foreach group $groups {
    lassign $group name region x y cells
    puts $out [format "%-22s %-12s %9.2f %9.2f %6d" $name $region [um $x] [um $y] $cells]
    incr total $cells
}
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr instances }
}
puts $out "groups [llength $groups], spare cells $total, [format %.2f [expr {100.0 * $total / $instances}]]% of $instances instances"
foreach {unit registers farthest} $coverage {
    puts $out [format "%-12s %5d registers, farthest %.1f um from a group (reach %s um)" $unit $registers [um $farthest] \
        [dict get $spare_reach $unit]]
}
close $out

save_stage
