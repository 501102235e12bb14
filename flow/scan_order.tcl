# Scan chains reordered by clock leaf once the tree is built

# Scan ends behind a net and its repeaters: {flop SI repeaters} or {port scan_out repeaters}
proc scan_ends {net {repeaters {}}} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend ends [list port $bterm $repeaters] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list flop $iterm $repeaters]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[scan_ends [$output getNet] [concat $repeaters [list $inst]]]
                }
            }
        }
    }
    return $ends
}

proc scan_inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# One chain from scan_in to scan_out. A link keeps the repeaters behind its source flop, so the net that the
# next SI sits on is that flop's scan output, whichever flop comes next. Only a repeater that drives scan_out
# alone stays with the port.
proc scan_trace {chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "chain $chain: scan_in or scan_out missing, or scan_in unconnected"
    }
    set flops {}
    set plugs {}
    set tails {}
    set seen {}
    set net [$scan_in getNet]
    while 1 {
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            error "chain $chain: [llength $ends] scan ends behind net [$net getName] after [llength $flops] flops, one expected"
        }
        lassign [lindex $ends 0] kind end repeaters

        # Hold buffers are sized for the links they sit on, so a chain that has them must not be reordered.
        foreach repeater $repeaters {
            if {[string match hold* [$repeater getName]] || [string match HB* [[$repeater getMaster] getName]]} {
                error "chain $chain: hold buffer [$repeater getName] after [llength $flops] flops; order the chains before hold repair"
            }
        }
        if {$kind eq "port"} break
        set inst [$end getInst]
        if {[dict exists $seen $inst]} { error "chain $chain: [$inst getName] is reached twice" }
        dict set seen $inst 1
        lappend tails $repeaters
        lappend plugs $end
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "chain $chain: [$inst getName] has no QN net" }
    }
    if {$end ne $scan_out} { error "chain $chain ends at [$end getName], not at scan_out\[$chain\]" }

    # Port buffer of scan_out
    set port_repeater ""
    set plug $scan_out
    if {[llength $repeaters]} {
        set port_repeater [lindex $repeaters end]
        set repeaters [lrange $repeaters 0 end-1]
        foreach term [$port_repeater getITerms] {
            if {[$term isInputSignal]} { set plug $term }
            if {[$term isOutputSignal] && ([llength [[$term getNet] getITerms]] != 1 || [llength [[$term getNet] getBTerms]] != 1)} {
                error "chain $chain: [$port_repeater getName] drives scan_out\[$chain\] and more"
            }
        }
    }
    lappend tails $repeaters
    lappend plugs $plug
    dict create flops $flops plugs $plugs tails $tails scan_in $scan_in scan_out $scan_out port_repeater $port_repeater
}

# Scan wire of one order (dbu), port pin to port pin through every flop and repeater
proc scan_wire {trace order} {
    dict with trace {
        set points [concat [list [scan_port_point $scan_in]] [lmap inst [lindex $tails 0] { scan_inst_point $inst }]]
        foreach index $order {
            lappend points [scan_inst_point [lindex $flops $index]]
            foreach inst [lindex $tails $index+1] { lappend points [scan_inst_point $inst] }
        }
        if {$port_repeater ne ""} { lappend points [scan_inst_point $port_repeater] }
        lappend points [scan_port_point $scan_out]
    }
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] { incr length [scan_distance $from $to] }
    return $length
}

# Crossings between leaves, all and late ones
proc scan_crossings {tree leaves order} {
    global scan_skew_allowance
    set all 0
    set late 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set launch [lindex $leaves $from]
        set capture [lindex $leaves $to]
        if {$launch eq $capture} continue
        incr all
        if {[scan_leaf_skew $tree $launch $capture] > $scan_skew_allowance} { incr late }
    }
    list $all $late
}

# Hold skew from a launch leaf to a capture leaf, worst over the corners: late capture less early launch, both
# counted from the last tree net they share, since the timer takes the shared part out
proc scan_leaf_skew {tree launch capture} {
    set parents [dict get $tree parents]
    set arrivals [dict get $tree arrivals]
    set above {}
    for {set net $launch} {$net ne ""} {set net [dict get $parents $net]} { dict set above $net 1 }
    for {set common $capture} {$common ne "" && ![dict exists $above $common]} {set common [dict get $parents $common]} {}
    if {$common eq ""} { error "leaves $launch and $capture share no clock net" }
    set skew ""
    foreach {early_common late_common} [dict get $arrivals $common] {early_launch -} [dict get $arrivals $launch] \
        {- late_capture} [dict get $arrivals $capture] {
        set value [expr {($late_capture - $late_common) - ($early_launch - $early_common)}]
        if {$skew eq "" || $value > $skew} { set skew $value }
    }
    return $skew
}

# Hold skew up to 5 ps is free, and each ps beyond it weighs as much as 1 um of scan wire. On the tree stage's
# database, with hold repaired to 16 ps, this weight took 273 hold buffers off the scan links for 2.1 mm of scan
# wire, and twice the weight only 29 more for another 1.3 mm.
set scan_skew_allowance 5.0
set scan_skew_weight 1.0

# Flop order of one chain, each leaf visited once. A leaf goes where the current path passes nearest its centre,
# and its flops start in the path's direction there (eight flops either side). Leaves are then moved and runs
# of them reversed while that saves wire and skew cost.
proc scan_leaf_order {trace leaves tree} {
    global scan_skew_allowance scan_skew_weight
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $leaves]
    set points [lmap inst [dict get $trace flops] { scan_inst_point $inst }]
    set head [lindex [dict get $trace tails] 0]
    set start [expr {[llength $head] ? [scan_inst_point [lindex $head end]] : [scan_port_point [dict get $trace scan_in]]}]
    set port_repeater [dict get $trace port_repeater]
    set end [expr {$port_repeater ne "" ? [scan_inst_point $port_repeater] : [scan_port_point [dict get $trace scan_out]]}]

    set members {}
    set index 0
    foreach leaf $leaves {
        dict lappend members $leaf $index
        incr index
    }

    # Anchor and path of each leaf
    set groups {}
    dict for {leaf indices} $members {
        set x 0.0
        set y 0.0
        foreach index $indices {
            lassign [lindex $points $index] px py
            set x [expr {$x + $px / double([llength $indices])}]
            set y [expr {$y + $py / double([llength $indices])}]
        }
        set anchor 0
        set best ""
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set anchor $index
            }
        }
        lassign [lindex $points [expr {max(0, $anchor - 8)}]] x0 y0
        lassign [lindex $points [expr {min($count - 1, $anchor + 8)}]] x1 y1
        set keyed [lmap index $indices {
            lassign [lindex $points $index] px py
            list [expr {($x1 - $x0) * double($px) + ($y1 - $y0) * double($py)}] $index
        }]
        set path [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]

        # Shorter path inside the leaf, either end free
        set improved 1
        while {$improved} {
            set improved 0
            for {set i 0} {$i < [llength $path] - 1} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $path]} {incr j} {
                    set old 0
                    set new 0
                    if {$i > 0} {
                        set previous [lindex $points [lindex $path $i-1]]
                        incr old [scan_distance $previous [lindex $points [lindex $path $i]]]
                        incr new [scan_distance $previous [lindex $points [lindex $path $j]]]
                    }
                    if {$j < [llength $path] - 1} {
                        set next [lindex $points [lindex $path $j+1]]
                        incr old [scan_distance [lindex $points [lindex $path $j]] $next]
                        incr new [scan_distance [lindex $points [lindex $path $i]] $next]
                    }
                    if {$new < $old} {
                        set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                        set improved 1
                    }
                }
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
        lappend groups [list $anchor $mean $leaf $path]
    }
    set groups [lsort -integer -index 0 [lsort -real -index 1 $groups]]

    # Leaf ends either way round, and skew cost of every crossing (dbu)
    set total [llength $groups]
    for {set group 0} {$group < $total} {incr group} {
        set path [lindex $groups $group 3]
        set in($group,0) [lindex $points [lindex $path 0]]
        set in($group,1) [lindex $points [lindex $path end]]
        set out($group,0) $in($group,1)
        set out($group,1) $in($group,0)
    }
    for {set from 0} {$from < $total} {incr from} {
        for {set to 0} {$to < $total} {incr to} {
            if {$from == $to} continue
            set skew [scan_leaf_skew $tree [lindex $groups $from 2] [lindex $groups $to 2]]
            set cost($from,$to) [expr {round($scan_skew_weight * $dbu * max(0.0, $skew - $scan_skew_allowance))}]
        }
    }
    set sequence {}
    for {set group 0} {$group < $total} {incr group} { lappend sequence [list $group 0] }

    set improved 1
    while {$improved} {
        set improved 0

        # Reversed runs of leaves
        for {set i 0} {$i < $total} {incr i} {
            set forward {0}
            set backward {0}
            foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
                set g [lindex $from 0]
                set h [lindex $to 0]
                lappend forward [expr {[lindex $forward end] + $cost($g,$h)}]
                lappend backward [expr {[lindex $backward end] + $cost($h,$g)}]
            }
            lassign [lindex $sequence $i] gi ri
            set before [expr {$i ? $out([join [lindex $sequence $i-1] ,]) : $start}]
            set previous [expr {$i ? [lindex $sequence $i-1 0] : ""}]
            for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
                lassign [lindex $sequence $j] gj rj
                set after [expr {$j < $total - 1 ? $in([join [lindex $sequence $j+1] ,]) : $end}]
                set next [expr {$j < $total - 1 ? [lindex $sequence $j+1 0] : ""}]
                set old [expr {[scan_distance $before $in($gi,$ri)] + [scan_distance $out($gj,$rj) $after]
                               + [lindex $forward $j] - [lindex $forward $i]}]
                set new [expr {[scan_distance $before $in($gj,[expr {!$rj}])] + [scan_distance $out($gi,[expr {!$ri}]) $after]
                               + [lindex $backward $j] - [lindex $backward $i]}]
                if {$previous ne ""} {
                    incr old $cost($previous,$gi)
                    incr new $cost($previous,$gj)
                }
                if {$next ne ""} {
                    incr old $cost($gj,$next)
                    incr new $cost($gi,$next)
                }
                if {$new < $old} {
                    set run [lmap entry [lreverse [lrange $sequence $i $j]] { list [lindex $entry 0] [expr {![lindex $entry 1]}] }]
                    set sequence [lreplace $sequence $i $j {*}$run]
                    set improved 1
                    break
                }
            }
        }

        # Single leaves moved, either way round
        for {set i 0} {$i < $total} {incr i} {
            lassign [lindex $sequence $i] group turned
            set rest [lreplace $sequence $i $i]
            set gain [scan_insertion $rest $i $group $turned $start $end in out cost]
            set best ""
            for {set k 0} {$k < $total} {incr k} {
                foreach way {0 1} {
                    set price [scan_insertion $rest $k $group $way $start $end in out cost]
                    if {$price < $gain && ($best eq "" || $price < [lindex $best 0])} { set best [list $price $k $way] }
                }
            }
            if {$best ne ""} {
                lassign $best price k way
                set sequence [linsert $rest $k [list $group $way]]
                set improved 1
            }
        }
    }

    set order {}
    foreach entry $sequence {
        lassign $entry group turned
        set path [lindex $groups $group 3]
        lappend order {*}[expr {$turned ? [lreverse $path] : $path}]
    }
    return $order
}

# Added wire and skew cost of a leaf put in at position k
proc scan_insertion {sequence k group way start end in_name out_name cost_name} {
    upvar $in_name in $out_name out $cost_name cost
    set before [expr {$k ? $out([join [lindex $sequence $k-1] ,]) : $start}]
    set after [expr {$k < [llength $sequence] ? $in([join [lindex $sequence $k] ,]) : $end}]
    set price [expr {[scan_distance $before $in($group,$way)] + [scan_distance $out($group,$way) $after]
                     - [scan_distance $before $after]}]
    set previous [expr {$k ? [lindex $sequence $k-1 0] : ""}]
    set next [expr {$k < [llength $sequence] ? [lindex $sequence $k 0] : ""}]
    if {$previous ne ""} { incr price $cost($previous,$group) }
    if {$next ne ""} { incr price $cost($group,$next) }
    if {$previous ne "" && $next ne ""} { incr price -$cost($previous,$next) }
    return $price
}

# Links in the new order
proc scan_connect {trace order} {
    set plugs [dict get $trace plugs]
    set slots [lmap plug $plugs { $plug getNet }]
    set last [expr {[llength $plugs] - 1}]
    foreach source [concat 0 [lmap index $order { expr {$index + 1} }]] sink [concat $order $last] {
        set net [lindex $slots $source]
        set plug [lindex $plugs $sink]
        if {[$plug getNet] eq $net} continue

        # The port buffers are dont_touch so that repair leaves them alone. Only the input of the one on scan_out
        # moves, so the flag is lifted for the move and set again.
        set kept {}
        if {$sink < $last || [dict get $trace port_repeater] ne ""} {
            if {[[$plug getInst] isDoNotTouch]} { lappend kept [$plug getInst] }
        }
        foreach object [list [$plug getNet] $net] { if {[$object isDoNotTouch]} { lappend kept $object } }
        foreach object $kept { $object setDoNotTouch 0 }
        $plug disconnect
        $plug connect $net
        foreach object $kept { $object setDoNotTouch 1 }
    }
}

proc order_scan_chains {report_file} {
    global scan_chains scan_skew_allowance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} { error "clock [get_name $clock] is ideal; the order needs the tree's arrivals" }
    }
    estimate_parasitics -placement

    # Chains and leaves
    set chains {}
    set leaf_names {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set trace [scan_trace $chain]
        set leaves {}
        foreach inst [dict get $trace flops] {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL"} { error "chain $chain: [$inst getName] has no clock" }
            lappend leaves [$clock getName]
            dict set leaf_names [$clock getName] 1
        }
        lappend chains [list $trace $leaves]
    }

    # Tree nets above the leaves, with early and late arrival at their drivers in every corner
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set parents {}
    set arrivals {}
    foreach name [dict keys $leaf_names] {
        while {$name ne "" && ![dict exists $parents $name]} {
            set net [$block findNet $name]
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} {
                dict set parents $name ""
                dict set arrivals $name [lrepeat [expr {2 * [llength $scenes]}] 0.0]
                break
            }
            set inst [$driver getInst]
            set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            set times {}
            foreach scene $scenes {
                with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
                if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    error "no rising clock arrival at [get_full_name $pin] in corner $scene"
                }
                lappend times $early $late
            }
            dict set arrivals $name $times
            set parent ""
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set parent [[$input getNet] getName]
                }
            }
            dict set parents $name $parent
            set name $parent
        }
    }
    set tree [dict create parents $parents arrivals $arrivals]

    # Order, reconnect and report
    set report [open $report_file w]
    set columns "%-5s %6s %6s %10s %10s %10s %10s %10s %10s"
    puts $report [format $columns chain flops leaves crossings "" late "" wire_um ""]
    puts $report [format $columns "" "" "" before after before after before after]
    set totals {}
    set chain 0
    foreach entry $chains {
        lassign $entry trace leaves
        set current {}
        for {set index 0} {$index < [llength $leaves]} {incr index} { lappend current $index }
        set order [scan_leaf_order $trace $leaves $tree]
        if {[lsort -integer $order] ne $current} { error "chain $chain: the new order is not a permutation of its flops" }
        lassign [scan_crossings $tree $leaves $current] crossings_before late_before
        lassign [scan_crossings $tree $leaves $order] crossings_after late_after
        set figures [list [llength $leaves] [llength [lsort -unique $leaves]] $crossings_before $crossings_after \
            $late_before $late_after [expr {[scan_wire $trace $current] / double($dbu)}] [expr {[scan_wire $trace $order] / double($dbu)}]]
        scan_connect $trace $order
        puts $report [format "%-5d %6d %6d %10d %10d %10d %10d %10.1f %10.1f" $chain {*}$figures]
        set totals [expr {[llength $totals] ? [lmap total $totals figure $figures { expr {$total + $figure} }] : $figures}]
        incr chain
    }
    puts $report [format "%-5s %6d %6d %10d %10d %10d %10d %10.1f %10.1f" all {*}$totals]
    puts [format "scan order: %d crossings between leaves, %d before; scan wire %.1f um, %.1f before" \
        [lindex $totals 3] [lindex $totals 2] [lindex $totals 7] [lindex $totals 6]]
    puts $report ""
    puts $report [format "Late crossings have a hold skew over %.1f ps: the capture leaf's late arrival less the launch leaf's early one, from their last shared tree net, worst corner." $scan_skew_allowance]
    puts $report "Scan wire runs from port pin to port pin through every flop and repeater of the chain."
    close $report
}
