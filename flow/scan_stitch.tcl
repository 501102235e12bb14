# Scan chains stitched by location after the first global placement
source [file join [file dirname [info script]] config.tcl]

load_stage SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every chain runs east along one band of rows and back west along the next, so that both of its ends
# lie at the west edge. Bands hold equal numbers of flops.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set bands [expr {2 * $scan_chains}]
set count [llength $flops]

proc chain_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %8s %10s %10s" chain flops first_y_um last_y_um]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set east [lrange $flops [expr {(2 * $chain) * $count / $bands}] [expr {(2 * $chain + 1) * $count / $bands - 1}]]
    set west [lrange $flops [expr {(2 * $chain + 1) * $count / $bands}] [expr {(2 * $chain + 2) * $count / $bands - 1}]]
    set order [concat [lsort -integer -index 1 $east] [lsort -integer -decreasing -index 1 $west]]

    # scan_in feeds the first flop, each QN the next SI, the last QN drives scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low; the port takes the last flop's output, and a tie cell left driving nothing goes.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous

    lassign [lindex $order 0] first x0 y0
    lassign [lindex $order end] last x1 y1
    puts $report [format "%-6d %8d %10.2f %10.2f" $chain [llength $order] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]

}
close $report

# The scan pins are placed again at the west edge, next to the ends of their chains; all other pins stay.
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus [expr {[string match scan_* [$bterm getName]] ? "UNPLACED" : "FIRM"}]
    }
}
set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {
    expr {[string match scan_* [$bterm getName]] ? [$bterm getName] : [continue]}
}] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

save_stage
