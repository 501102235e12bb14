# Power grid and its static drop before placement
source [file join [file dirname [info script]] config.tcl]

# The grid is judged at the typical corner.
load_stage TT

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, logic and feed layers
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -starts_with POWER -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -starts_with POWER -width $m8_width -spacing $top_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $m9_width -spacing $top_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The deck wants V6 cuts further apart than the generator draws them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_m8_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros get their own, denser M5 straps down to their M4 pins, in place of the core's.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -starts_with POWER -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_m8_via_rows

pdngen

# Feed points where the core's grid reaches the block: M9 pins on the strap crossings of each net, about
# 26 um apart in both directions. The array is centred on the block, so that no edge lies further than
# half a pitch from its nearest feeds.
proc strap_centres {net layer direction} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$direction eq "vertical"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($m9_width * $dbu / 2)}]
set feeds [open $reports/feed_points.csv w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set columns [strap_centres $net M9 vertical]
    set rows [strap_centres $net M8 horizontal]
    set step_x [expr {max(1, round($feed_pitch_x / $m9_pitch))}]
    set step_y [expr {max(1, round($feed_pitch_y / $m8_pitch))}]
    set first_x [expr {(([llength $columns] - 1) % $step_x + 1) / 2}]
    set first_y [expr {(([llength $rows] - 1) % $step_y + 1) / 2}]
    set vsrc [open $reports/$net_name.vsrc w]
    for {set i $first_x} {$i < [llength $columns]} {incr i $step_x} {
        for {set j $first_y} {$j < [llength $rows]} {incr j $step_y} {
            set x [lindex $columns $i]
            set y [lindex $rows $j]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            $pin setPlacementStatus FIRM
            puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $m9_width [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]]
            puts $feeds [format "%s,%.3f,%.3f" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    close $vsrc
}
close $feeds

save_stage

# Static drop at TT with the power that sign-off measured. The cells are spread evenly over the rows for this
# check only, since the database was saved above without them. Where a macro meets a single strap of a net,
# this solver reads the drop about a point higher than sign-off's. On this grid the two agree within 0.1 point.
dict for {layer resistance} $top_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_power [$master getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power [$master getName]]
    } elseif {![$inst isFixed]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_length 0
foreach row [$block getRows] { incr row_length [[$row getBBox] dx] }
set step [expr {double($row_length) / [llength $cells]}]
set along 0.0
set rows [$block getRows]
set row_index 0
set row_start 0
foreach inst $cells {
    while {$along >= $row_start + [[[lindex $rows $row_index] getBBox] dx]} {
        incr row_start [[[lindex $rows $row_index] getBBox] dx]
        incr row_index
    }
    set row [lindex $rows $row_index]
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + round($along - $row_start)}] [$box yMin]
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set_pdnsim_inst_power -inst [$inst getName] \
        -power [expr {$logic_power_estimate * [$master getWidth] * [$master getHeight] / $cell_area}]
    set along [expr {$along + $step}]
}
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc -voltage_file $reports/$net_name.voltage.csv \
        -error_file $reports/$net_name.grid_errors.txt
}
