# Detailed route on M2 to M7
source [file join [file dirname [info script]] config.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc route_pass {} {
    global signal_layers reports router_time_limit
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
    set file [open $reports/drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    return $violations
}

# A second call goes on from the first one's wires where violations are left.
for {set pass 1} {$pass <= $router_passes} {incr pass} {
    set violations [route_pass]
    puts "detailed route pass $pass: $violations violations"
    if {$violations == 0} break
}

# Macro pins left with a violation get a buffer of their own in the channel in front of them, and the router
# tries once more. A bus that drops from M6 straight onto such a pin lands its vias beside the supply vias at
# the macro's edge, where a short wire from the channel reaches the pin on M4 as the other pins are reached.
if {$violations} {
    set file [open $reports/drc.rpt]
    set pins {}
    foreach {-> net inst} [regexp -all -inline {srcs: net:(\S+) inst:(\S+)} [read $file]] {
        set macro [$block findInst $inst]
        if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net && [$iterm isInputSignal]} {
                dict set pins "[$macro getName] [[$iterm getMTerm] getName]" $iterm
            }
        }
    }
    close $file

    global_route -start_incremental
    set new_cells {}
    dict for {name iterm} $pins {
        set macro [$iterm getInst]
        set net [$iterm getNet]
        set index [llength $new_cells]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] macro_pin_buffer_$index]
        set pin_net [odb::dbNet_create $block macro_pin_net_$index]
        set box [$iterm getBBox]
        set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 3 * $dbu}]
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        $iterm disconnect
        $iterm connect $pin_net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend new_cells $buffer
        puts "macro pin $name: own buffer [$buffer getName]"
    }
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
    global_route -end_incremental

    set violations [route_pass]
    puts "detailed route with [llength $new_cells] macro pin buffers: $violations violations"
}
check_antennas -report_file $reports/antennas.txt

save_stage
