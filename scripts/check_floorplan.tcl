# Placed design against the floorplan and scan targets; exits 1 on any miss
source [file join [file dirname [info script]] .. flow config.tcl]

read_kit SS
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0
set notes {}

proc miss {text} {
    global misses notes
    incr misses
    lappend notes "MISS $text"
}
proc pass {text} { lappend ::notes "ok   $text" }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Die aspect, about 5:1
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 4.0 || $aspect > 6.0} {
    miss [format "die aspect %.2f:1, outside 4:1 to 6:1" $aspect]
} else {
    pass [format "die aspect %.2f:1" $aspect]
}

# Utilization per region
set utilization_limit 75.0
report_regions $reports/regions.txt
set file [open $reports/regions.txt]
gets $file
while {[gets $file line] >= 0} {
    lassign $line region count cells free util
    if {$util > $utilization_limit} {
        miss "region $region at $util% of its rows (limit $utilization_limit%)"
    } else {
        pass "region $region at $util% of its rows"
    }
}
close $file

# Macros: count, placement, north edge, orientation by column, bank 0 above bank 1
set misses_before $misses
set pool {}
set checkpoints 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "macro $name is not fixed" }
    if {[regexp $pool_macro_pattern $name -> port word bank]} {
        lappend pool [list $port $word $bank $inst]
    } else {
        incr checkpoints
    }
}
set expected [expr {$expected_pool_macros + $expected_checkpoint_macros}]
if {[llength $pool] + $checkpoints != $expected} {
    miss "[expr {[llength $pool] + $checkpoints}] macros, $expected expected"
} else {
    pass "$expected macros"
}
foreach entry $pool {
    lassign $entry port word bank inst
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set want [expr {$word eq "base" ? "MY" : "R0"}]
    if {$orient ne $want} { miss "$name is $orient, its column wants $want" }
    dict lappend columns $port,$word [list $bank [[$inst getBBox] yMin] [[$inst getBBox] yMax] $name]
}
dict for {column macros} $columns {
    set tops [lsort -integer -decreasing -index 2 $macros]
    if {[lindex $tops 0 2] != [$core yMax]} { miss "column $column is not flush with the north core edge" }
    set banks [lmap entry $tops { lindex $entry 0 }]
    if {$banks ne [lsort -integer $banks]} { miss "column $column does not hold bank 0 above bank 1" }
}
if {$misses == $misses_before} { pass "macros placed, oriented and stacked as planned" }

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set macro_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
            break
        }
    }
}
if {$intruders} { miss "$intruders cells inside a macro keep-out of [um $halo] um" } else { pass "macro keep-outs clear" }

# Pin sides
set misses_before $misses
set sides {rn_* top tp_* bottom fl_* bottom rt_* left sq_* left scan_* left clk top rst_n top}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides { if {[string match $pattern $name]} { set want $side; break } }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                        [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : "inside"}]
        if {$want eq "" || $side ne $want} { miss "pin $name on the $side edge, wanted $want" }
    }
}
if {$misses == $misses_before} { pass "every pin on its side" }

# Scan: no plain flop, every scan flop on exactly one of the chains from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { miss "plain flop [$inst getName]" }
    if {[string match SDF* $master]} { incr scan_flops }
}
# Repair may put buffers and inverters on a chain, so the trace passes through them.
proc chain_step {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[chain_step [$output getNet]] }
            }
        }
    }
    return $found
}

set misses_before_chains $misses
set seen 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { miss "no port scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set steps [chain_step $net]
        set flops [lsearch -all -inline -index 0 $steps flop]
        set ports [lsearch -all -inline -index 0 $steps port]
        if {[llength $flops] > 1} { miss "chain $chain forks after $length flops" }
        if {[llength $flops] == 0} {
            set ended [expr {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0}]
            break
        }
        incr length
        set net [[[lindex $flops 0 1] findITerm QN] getNet]
    }
    if {!$ended} { miss "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
    incr seen $length
}
if {$seen != $scan_flops} { miss "chains hold $seen of $scan_flops scan flops" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {$misses == $misses_before_chains} { pass "scan: $scan_flops flops in [llength $lengths] chains of $lengths" }

# Spare cells: groups by region, cells by kind, fixed, inputs tied, gate outputs open, the flop on clk
set spare_groups {port0 2 port1 2 port2 2 port3 2 port4 2 port5 2 port6 2 fill0 1 fill1 1 entry_state 22
    free_list 7 rename 1 config 1}
set misses_before $misses
set kinds {}
foreach {cell count} $spare_gates { dict set kinds [string tolower [regsub {x\d+$} $cell {}]] $count }
foreach kind {flop tie_low tie_high} { dict set kinds $kind 1 }
set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set region ""
    foreach candidate [dict keys $spare_groups] {
        if {[regexp "^spare_${candidate}_(\\d+)_(.+)\$" $name -> group kind]} { set region $candidate }
    }
    if {$region eq ""} {
        miss "spare $name is in no planned region"
        continue
    }
    if {$kind ni [dict keys $kinds]} { regsub {_\d+$} $kind {} kind }
    dict incr found "$region $group $kind"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "spare $name is not fixed" }
    set low [$block findNet spare_${region}_${group}_low]
    set high [$block findNet spare_${region}_${group}_high]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $kind ne "flop"} {
            if {$net ne $low} { miss "spare $name/$pin is not tied low" }
        } elseif {[$iterm isOutputSignal] && $kind ni {flop tie_low tie_high}} {
            if {$net ne "NULL"} { miss "spare $name/$pin drives [$net getName]" }
        }
    }
    if {$kind eq "flop"} {
        if {[[$inst findITerm D] getNet] ne $high} { miss "spare $name/D is not tied high" }
        if {[[$inst findITerm CLK] getNet] ne [[$block findBTerm clk] getNet]} { miss "spare $name/CLK is not on clk" }
        if {[[$inst findITerm SE] getNet] eq "NULL"} { miss "spare $name has an open scan enable" }
    }
}
set total 0
dict for {region groups} $spare_groups {
    for {set group 0} {$group < $groups} {incr group} {
        dict for {kind count} $kinds {
            set have [expr {[dict exists $found "$region $group $kind"] ? [dict get $found "$region $group $kind"] : 0}]
            if {$have != $count} { miss "spare group ${region}_$group has $have of kind $kind, $count planned" }
            incr total $have
        }
    }
}
# Every register of a west unit within the unit's reach of a group, and each port's groups within the port's
# reach of its result_limit register (Manhattan, group centres)
set sums {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_(flop|tie_low|tie_high|[a-z0-9]+_\d+)$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
dict for {group cells} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
    lappend centres [list $group $x $y]
}
foreach {unit pattern} $spare_units {
    set reach [expr {[dict get $spare_reach $unit] * $dbu}]
    set farthest 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            set d [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    if {$farthest > $reach} { miss "a $unit register lies [um $farthest] um from the nearest spare group, reach [um $reach] um" }
}
foreach inst [$block getInsts] {
    if {![regexp $spare_port_anchor [string map {\\ {}} [$inst getName]] -> port]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach centre $centres {
        if {![string match spare_port${port}_* [lindex $centre 0]]} continue
        set d [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
        if {$d > $spare_port_reach * $dbu} { miss "[lindex $centre 0] lies [um $d] um from port $port's result_limit" }
    }
}

set extra [expr {[tcl::mathop::+ 0 {*}[dict values $found]] - $total}]
if {$extra} { miss "$extra spare cells outside the planned groups and kinds" }
if {$misses == $misses_before} {
    pass "spares: $total cells in [tcl::mathop::+ {*}[dict values $spare_groups]] groups, each with its kinds, fixed and tied"
}

# Threshold mix: SLVT at most 28% of the standard cells
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt > 28.0} { miss [format "SLVT share %.1f%% of %d cells" $slvt $cells] } else { pass [format "SLVT share %.1f%% of %d cells" $slvt $cells] }

# Routing layers: signals up to M7, supply pins on M9 only
set misses_before $misses
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    miss "flow settings route signals up to [lindex [split $signal_layers -] end] and clocks up to [lindex [split $clock_layers -] end]"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} { dict set layers [[$decoder getLayer] getName] 1 }
    foreach layer {M8 M9 Pad} {
        if {[dict exists $layers $layer]} { miss "signal net [$net getName] on $layer" }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && $layer ne "M9"} { miss "supply pin [$bterm getName] on $layer" }
            if {!$supply && $layer ni {M4 M5 M6 M7}} { miss "signal pin [$bterm getName] on $layer" }
        }
    }
}
if {$misses == $misses_before} { pass "routing layers as planned" }

set out [open $reports/check_floorplan.txt w]
puts $out [join $notes \n]
puts $out "[expr {$misses ? "FAIL" : "PASS"}]: $misses misses"
close $out
puts [join $notes \n]
puts "[expr {$misses ? "FAIL" : "PASS"}]: $misses misses"
exit [expr {$misses ? 1 : 0}]
