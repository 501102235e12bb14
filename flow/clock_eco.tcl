# Clock ECO on the routed database: gated branches that arrive latest move one level up the tree
#
# The tree builder balances each clock gate at its clock pin and builds the gate's own subtree apart, so some
# gated branches reach their registers well after the ungated ones once routed and extracted. Here each of
# those gates is fed from the input net of the buffer that feeds it now, when that brings the spread of all
# register arrivals down; the feeding buffer goes when nothing else hangs on it. Only the changed clock nets
# are routed again. Arrivals are read at SS on the extracted layout, before and after.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# At most this many clock gates move
set clock_eco_max_moves 8

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract_both {name} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/$name.spef
    read_spef -corner slow $reports/$name.spef
    read_spef -corner fast $reports/$name.spef
}

extract_both before
set groups [register_clock_groups]
write_register_clock_report $groups $reports/clock_before.txt

# Latest and earliest arrival over all groups, optionally with one group shifted by delta
proc spread_with {groups {moved ""} {delta 0.0}} {
    set lo 1e9
    set hi -1e9
    dict for {gate arrivals} $groups {
        set shift [expr {$gate eq $moved ? $delta : 0.0}]
        set lo [expr {min($lo, [tcl::mathfunc::min {*}$arrivals] + $shift)}]
        set hi [expr {max($hi, [tcl::mathfunc::max {*}$arrivals] + $shift)}]
    }
    return [list $lo $hi]
}

# The gate whose registers arrive latest, or "" when that is an ungated register
proc latest_group {groups} {
    set best ""
    set latest -1e9
    dict for {gate arrivals} $groups {
        set top [tcl::mathfunc::max {*}$arrivals]
        if {$top > $latest} { set latest $top; set best $gate }
    }
    return $best
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Greedy: move the latest gated group's gate up one level while that narrows the spread. The gain is read as
# the feeding buffer's delay from its input to the gate's clock pin.
set moves {}
set moved_gates {}
for {set round 0} {$round < $clock_eco_max_moves} {incr round} {
    set gate [latest_group $groups]
    if {$gate eq "free" || $gate in $moved_gates} break
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set feeder [driver_of $net]
    if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} break
    set feed [[$feeder findITerm A] getNet]
    set gain [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
                    - [get_property [get_pins "[$feeder getName]/A"] arrival_max_rise]}]
    lassign [spread_with $groups] lo hi
    lassign [spread_with $groups $gate [expr {-$gain}]] new_lo new_hi
    puts [format "clock ECO: %s on %s, gain %.1f ps, spread %.1f -> %.1f ps" $gate [$net getName] $gain \
        [expr {$hi - $lo}] [expr {$new_hi - $new_lo}]]
    if {$new_hi - $new_lo >= $hi - $lo} break
    lappend moves [list $inst $net $feeder $feed $gain]
    lappend moved_gates $gate
    dict set groups $gate [lmap a [dict get $groups $gate] { expr {$a - $gain} }]
}

# Edits, then the router on the changed nets only
global_route -start_incremental
set out [open $reports/clock_eco.txt w]
foreach move $moves {
    lassign $move inst net feeder feed gain
    set clock_pin [$inst findITerm CLK]
    set net_name [$net getName]
    $clock_pin disconnect
    $clock_pin connect $feed
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set removed ""
    if {$loads == 0} {
        set removed [$feeder getName]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $net
    } else {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
    puts $out [format "%-50s from %-24s to %-24s estimated gain %5.1f ps%s" [$inst getName] $net_name \
        [$feed getName] $gain [expr {$removed ne "" ? ", $removed removed" : ""}]]
}
puts $out "[llength $moves] clock gates moved"
close $out
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
set file [open $reports/drc.rpt]
puts "clock ECO detailed route: [regexp -all {violation type} [read $file]] violations"
close $file
check_antennas -report_file $reports/antennas.txt
save_stage

# After: arrivals and slack on the new extraction
extract_both after
write_register_clock_report [register_clock_groups] $reports/clock_after.txt
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
