# Clock ECO on the routed database: register clock arrivals brought into one window on extraction
#
# The global-route stage balances the register groups on its estimates. Once routed and extracted, some still
# reach their registers before or after the rest, and the same edits bring them back, with each changed clock
# net routed in detail. Hold is repaired last, since the edits move registers of neighbouring scan cells apart.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Hold repair after the moves aims at 8 ps on this extraction: the 6 ps that the plan keeps at FF for the next
# level, the 0.8 ps by which sign-off read hold worse than this extraction in run full6, and 1.2 ps for the
# routes of the buffers that the repair adds.
set clock_eco_hold_margin 8
set clock_eco_route_allowance 1.2
set clock_eco_hold_rounds 3
# Paths from an input port read hold worse at sign-off than on this extraction, by 4.2 ps at the worst end in run
# full9 (fl_entry[12] into the fill's input_entry[4]: the capture register's clock 2.7 ps later, its hold time
# 0.4 ps longer), where the margin above allows 0.8 ps. A register-to-register path sees such a shift of its clock
# at both ends, a path from a port against the budget's reference register only at one. The repair sees every
# input's minimum delay lowered by this allowance (ps), so that those paths alone are repaired to the margin plus
# the allowance; the reports at the end read the constraints as written.
set clock_eco_input_hold_allowance 6
# Paths into the register files read hold worse at sign-off than here too, by 2.5 ps at the worst pin in run
# full12 (fill lane 0's pool_attr[2] into port 5's attribute macro, wdata_in[2]: 8.3 ps here, 5.8 ps at sign-off,
# under the 6 ps that the plan keeps). The repair sees the hold uncertainty at the macros' clock pins raised by
# this allowance (ps) over the functional constraints' 8 ps, so that the macro inputs alone go to the margin plus
# the allowance.
set clock_eco_macro_hold_allowance 3
set hold_uncertainty 8
# Slew and capacitance repair after the moves aims this share (%) under the limits: sign-off's extraction read the
# scan enable's slowest edge 350 ps where the limit is 320
set clock_eco_slew_margin 20

load_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc extract_both {name} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/$name.spef
    read_spef -corner slow $reports/$name.spef
    read_spef -corner fast $reports/$name.spef
}

source [file join [file dirname [info script]] clock_balance.tcl]

# Minimum input delay of every data input, less the allowance; an allowance of 0 restores the constraints' 0.
# The clock and the scan enable, which the functional mode holds at 0, keep theirs.
proc input_hold_allowance {allowance} {
    set inputs {}
    foreach port [get_ports * -filter "direction == input"] {
        if {[get_name $port] ni {clk scan_en}} { lappend inputs $port }
    }
    set_input_delay {*}$::outside -min [expr {-$allowance}] $inputs
    return [llength $inputs]
}

# Hold uncertainty at the macros' clock pins raised by the allowance; an allowance of 0 takes it off again
proc macro_hold_allowance {allowance} {
    set macros [get_cells -hierarchical * -filter "ref_name =~ fakeregfile*"]
    set clock_pins [get_pins -of_objects $macros -filter "name =~ *clk"]
    if {$allowance == 0} {
        unset_clock_uncertainty -hold $clock_pins
    } else {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $allowance}] $clock_pins
    }
    return [llength $clock_pins]
}

set dbu [$block getDbUnitsPerMicron]
set log [open $reports/clock_eco.txt w]
extract_both round0
set groups [head_groups]
write_register_clock_report $groups $reports/clock_before.txt
lassign [balance_clock_heads $groups $clock_window $clock_eco_rounds $clock_feed_reach $clock_delay_buffers \
    clock_eco_delay extract_both 1 $log clock] groups routed

# Slew, then hold repair on the extracted layout where the moves took slack below the margin. Cells that they
# add, size or move are legalized with every other cell held, and their nets are routed again. The routes of the
# new cells can take slack from ends that the repair left alone, so it runs again on the new extraction while any
# end reads less than the margin less the allowance for those routes.
# The cells on an input port's net stay as they are: with the allowance, hold repair sized sq_load_entry[28]'s
# buffer to a delay cell, and the port lost its own buffer (run full10's route check)
set port_cells_held {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend port_cells_held $inst }
    }
}
puts $log "input hold allowance: [input_hold_allowance $clock_eco_input_hold_allowance] inputs at -$clock_eco_input_hold_allowance ps"
puts $log "macro hold allowance: [macro_hold_allowance $clock_eco_macro_hold_allowance] clock pins at +$clock_eco_macro_hold_allowance ps"
for {set round 1} {$round <= $clock_eco_hold_rounds} {incr round} {
    if {$round > 1} {
        set worst [get_property [find_timing_paths -path_delay min] slack]
        if {$worst >= $clock_eco_hold_margin - $clock_eco_route_allowance} break
        puts $log [format "hold repair round %d: worst hold %.1f ps" $round $worst]
    }
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    report_worst_slack -max -digits 1 > $reports/before_hold.txt
    report_worst_slack -min -digits 1 >> $reports/before_hold.txt
    global_route -start_incremental
    # Slew and capacitance first, with the scan enable free: the functional constraints hold it constant, so no
    # earlier repair saw its tree, but it switches between the modes and sign-off judges it
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $clock_eco_slew_margin -cap_margin $clock_eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    set delay_cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
    unset_dont_use $delay_cells
    repair_hold $clock_eco_hold_margin
    set_dont_use $dont_use_cells

    # The delay cells that hold repair adds are weak: slew again where they drive long wires, then hold once more
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $clock_eco_slew_margin -cap_margin $clock_eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use $delay_cells
    repair_hold $clock_eco_hold_margin
    set_dont_use $dont_use_cells
    set new_cells {}
    set new_names [dict create]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} {
            incr added
        } elseif {[dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        lappend new_cells $inst
        dict set new_names $name 1
    }
    puts $log "slew and hold repair: $added buffers added, [expr {[llength $new_cells] - $added}] cells sized or moved"
    if {[llength $new_cells]} {
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
        connect_supplies
        foreach inst $new_cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
        }
    }
    global_route -end_incremental
    if {[llength $new_cells]} {
        lassign [split $signal_layers -] bottom top
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
        set file [open $reports/drc.rpt]
        puts $log "  detailed route: [regexp -all {violation type} [read $file]] violations"
        close $file
        set routed 1
        extract_both hold
    }
}

input_hold_allowance 0
macro_hold_allowance 0
foreach inst $port_cells_held { $inst setDoNotTouch 0 }

# With nothing changed the router still writes its violation report, on the wiring as it came
if {!$routed} {
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
}
close $log

check_antennas -report_file $reports/antennas.txt
check_placement -verbose
save_stage

write_register_clock_report [register_clock_groups] $reports/clock_after.txt
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/timing.txt
