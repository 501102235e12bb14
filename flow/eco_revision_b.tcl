# Revision B by ECO on the base's routed database: the expand-down upper bound of each port's limit check
# takes 64 KiB when D/B is clear
#
# For each port the D/B bit of the attribute macros (rdata_out[42], left unread in the base) is muxed by the
# bank register, registered as check_db beside check_above_4g on the same clock leaf and in the same scan
# chain, and ORed into the D input of result_limit:
#   result_limit.D = base term | (check_checked & expand_down & ~check_db & |check_end[31:16])
# The scan flops hold QN only, so the register outputs used below are the inverted values. Only the new cells
# are placed, with every other cell held, and only the nets that they touch are routed again.
source [file join [file dirname [info script]] config.tcl]

# Hold on the changed paths is held to this slack at FF (ps). A repair of the whole design would also take
# base paths that the base's own sign-off passed, so only the changed endpoints get delay buffers.
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_slew_margin 20

load_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $reports/eco.txt w]

proc extract_both {name} {
    global reports
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $reports/$name.spef
    read_spef -corner slow $reports/$name.spef
    read_spef -corner fast $reports/$name.spef
}

# Setup slack at SS into each port's result_limit and check_db, hold slack at FF into the new flops' pins
proc report_check_paths {file title} {
    global ports_changed
    set out [open $file a]
    puts $out $title
    puts $out [format "%-5s %14s %14s %12s %12s" port result_limit check_db hold_D hold_SI]
    foreach port $ports_changed {
        set prefix "gen_port\\\[$port\\\].u_port"
        set row [list $port]
        foreach {name pin kind} [list result_limit D max check_db D max check_db D min check_db SI min] {
            set pins [get_pins -quiet "${prefix}.${name}*/$pin"]
            if {![llength $pins]} {
                lappend row "-"
                continue
            }
            set corner [expr {$kind eq "max" ? "slow" : "fast"}]
            set path [find_timing_paths -to $pins -path_delay $kind -corner [sta::find_corner $corner]]
            lappend row [format "%.1f" [expr {[get_property $path slack] * 1.0}]]
        }
        puts $out [format "%-5s %14s %14s %12s %12s" {*}$row]
    }
    close $out
}

# Instances of the base, for the counts of the report
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_fill [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] ^FILLER]]

# Registers and macros of each port, by name
array set port_cell {}
set ports_changed {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_port\[(\d+)\]\.u_port\.(.*)$} $name -> port local]} continue
    if {[regexp {^(check_above_4g|check_checked|read_bank|result_limit)\$} $local -> register]} {
        set port_cell($port,$register) $inst
        lappend ports_changed $port
    } elseif {[regexp {^check_(end|type)\[(\d+)\]\$} $local -> field bit]} {
        set port_cell($port,check_${field}$bit) $inst
    } elseif {[regexp {^u_attr_bank(\d)\.gen_macro\[(\d+)\]} $local -> bank row] && [[$inst getMaster] isBlock]} {
        lappend port_cell($port,attr_bank$bank) $inst
    }
}
set ports_changed [lsort -integer -unique $ports_changed]

extract_both base
set file [open $reports/check_paths.txt w]
close $file
report_check_paths $reports/check_paths.txt "base, extracted (ps)"

remove_fillers
global_route -start_incremental

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
    return $net
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# One new cell near a reference cell; pins is a list of pin and net pairs
proc new_cell {name master_name near pins} {
    global block db new_insts
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    return $inst
}

set new_insts {}
set touched_nets {}
set eco_flops {}
set eco_endpoints {}
foreach port $ports_changed {
    set cells [dict create]
    foreach need {check_above_4g check_checked read_bank result_limit check_type2 check_type3 attr_bank0 attr_bank1} {
        if {![info exists port_cell($port,$need)]} { error "port $port: no $need" }
        dict set cells $need $port_cell($port,$need)
    }
    for {set bit 16} {$bit < 32} {incr bit} {
        if {![info exists port_cell($port,check_end$bit)]} { error "port $port: no check_end\[$bit\]" }
        dict set cells check_end$bit $port_cell($port,check_end$bit)
    }
    foreach bank {attr_bank0 attr_bank1} {
        if {[llength [dict get $cells $bank]] != 1} { error "port $port: $bank is not one macro" }
    }
    set prefix "gen_port\\\[$port\\\].u_port"
    set anchor [dict get $cells check_above_4g]

    # D/B of the selected bank
    set bank_n [net_of [dict get $cells read_bank] QN]
    set bank [new_net ${prefix}.eco_read_bank]
    new_cell ${prefix}.eco_bank_inv INVx1_ASAP7_75t_R $anchor [list A $bank_n Y $bank]
    set db_bank0 [net_of [dict get $cells attr_bank0] rdata_out\[42\]]
    set db_bank1 [net_of [dict get $cells attr_bank1] rdata_out\[42\]]
    set read_db [new_net ${prefix}.read_db]
    new_cell ${prefix}.eco_db_mux AO22x1_ASAP7_75t_R $anchor [list A1 $bank A2 $db_bank1 B1 $bank_n B2 $db_bank0 Y $read_db]

    # check_db, on the leaf and scan enable of check_above_4g and next to it in its chain
    set db_n [new_net ${prefix}.check_db_n]
    set flop [new_cell "${prefix}.check_db\$_DFF_P_" SDFHx1_ASAP7_75t_R $anchor \
        [list CLK [net_of $anchor CLK] SE [net_of $anchor SE] D $read_db QN $db_n]]
    lappend eco_flops $flop
    set chain_net [net_of $anchor QN]
    set successor ""
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
    }
    if {$successor eq ""} {
        # The chain may pass through hold buffers on its way to the next scan input
        set stack [list $chain_net]
        while {[llength $stack] && $successor eq ""} {
            set stack [lassign $stack net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set successor $iterm
                    break
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { lappend stack [net_of $inst Y] }
            }
        }
    }
    if {$successor eq ""} { error "port $port: no scan input after check_above_4g" }
    set si_net [$successor getNet]
    lappend eco_endpoints $successor
    $successor disconnect
    [$flop findITerm SI] connect $si_net
    $successor connect $db_n
    lappend touched_nets $si_net

    # |check_end[31:16], from the registers' inverted outputs
    set groups {}
    foreach group {0 1 2 3} {
        set pins {}
        foreach input {A B C D} offset {0 1 2 3} {
            set bit [expr {16 + 4 * $group + $offset}]
            lappend pins $input [net_of [dict get $cells check_end$bit] QN]
        }
        set group_net [new_net ${prefix}.eco_end_low$group]
        new_cell ${prefix}.eco_end_and$group AND4x1_ASAP7_75t_R $anchor [concat $pins [list Y $group_net]]
        lappend groups $group_net
    }
    set end_low [new_net ${prefix}.eco_end_low]
    new_cell ${prefix}.eco_end_and AND4x1_ASAP7_75t_R $anchor \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $end_low]

    # checked, type bit 2 and an end above 0xFFFF; then type bit 3 and D/B clear, ORed into result_limit
    set above [new_net ${prefix}.eco_above_64k]
    new_cell ${prefix}.eco_above_nor NOR3x1_ASAP7_75t_R $anchor [list A [net_of [dict get $cells check_checked] QN] \
        B [net_of [dict get $cells check_type2] QN] C $end_low Y $above]
    set limit [dict get $cells result_limit]
    set base_term [net_of $limit D]
    set limit_d [new_net ${prefix}.eco_result_limit_d]
    new_cell ${prefix}.eco_limit_or AO31x2_ASAP7_75t_SL $limit [list A1 $above A2 [net_of [dict get $cells check_type3] QN] \
        A3 $db_n B $base_term Y $limit_d]
    [$limit findITerm D] disconnect
    [$limit findITerm D] connect $limit_d
    lappend eco_endpoints [$limit findITerm D] [$flop findITerm D] [$flop findITerm SI]
    lappend touched_nets $base_term
}
puts $log "logic: [llength $new_insts] cells added in [llength $ports_changed] ports"

# Legalize the new cells with every other cell held
proc place_new {cells} {
    global block
    set names [dict create]
    foreach inst $cells { dict set names [$inst getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    connect_supplies
}

proc reroute {nets} {
    global block reports signal_layers router_time_limit
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/drc.rpt -droute_time_limit $router_time_limit
}

proc nets_of {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
    }
    return $nets
}

place_new $new_insts
reroute [concat $touched_nets [nets_of $new_insts]]
extract_both logic
report_check_paths $reports/check_paths.txt "revision B logic, extracted (ps)"

# Slew with the scan enable free, then hold at the changed endpoints, on the extracted layout; what the repairs
# add, size or move is legalized and routed the same way
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
set hold_buffers 0
foreach iterm $eco_endpoints {
    for {set step 0} {$step < 4} {incr step} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set path [find_timing_paths -to $pin -path_delay min -corner [sta::find_corner fast]]
        set slack [get_property $path slack]
        if {$slack >= $eco_hold_margin} break
        puts $log [format "hold %.1f ps at %s, delay buffer added" $slack [get_full_name $pin]]
        insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer -buffer_name eco_hold$hold_buffers \
            -net_name eco_hold_net$hold_buffers
        incr hold_buffers
    }
}
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name]
        && [dict get $before_repair $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend repaired $inst
}
puts $log "repair: [llength $repaired] cells added, sized or moved, $hold_buffers of them hold buffers"
if {[llength $repaired]} {
    place_new $repaired
    reroute [nets_of $repaired]
    extract_both repair
} else {
    global_route -end_incremental
}
report_check_paths $reports/check_paths.txt "revision B after repair, extracted (ps)"

set file [open $reports/drc.rpt]
puts $log "detailed route: [regexp -all {violation type} [read $file]] violations"
close $file

filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Counts against the base, standard cells and fill apart
set counts [dict create added 0 moved 0 resized 0 removed 0 fill_added 0 fill_removed 0]
set final_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set final_cells $name 1
    set fill [string match FILLER* [lindex $now 0]]
    if {![dict exists $base_cells $name]} {
        dict incr counts [expr {$fill ? "fill_added" : "added"}]
        continue
    }
    set was [dict get $base_cells $name]
    if {$fill} {
        if {$was ne $now} { dict incr counts fill_added; dict incr counts fill_removed }
        continue
    }
    if {[lindex $was 0] ne [lindex $now 0]} { dict incr counts resized }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} { dict incr counts moved }
}
dict for {name was} $base_cells {
    if {![dict exists $final_cells $name]} {
        dict incr counts [expr {[string match FILLER* [lindex $was 0]] ? "fill_removed" : "removed"}]
    }
}
dict with counts {
    puts $log "instances added $added, moved $moved, resized $resized, removed $removed"
    puts $log "added plus moved [expr {$added + $moved}] (at most 200)"
    puts $log "fill cells added $fill_added, removed $fill_removed (of $base_fill)"
}
close $log

save_stage

# Scan chains as they now stand, traced from each scan_in port, in the stitch stage's format
set out [open $reports/scan_chains.txt w]
puts $out [format "%-5s %9s %10s %10s" chain flops first_y_um last_y_um]
set units [$block getDbUnitsPerMicron]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
    set net [[$block findBTerm $bterm] getNet]
    set ys {}
    while {1} {
        set stack [list $net]
        set next ""
        while {[llength $stack] && $next eq ""} {
            set stack [lassign $stack here]
            foreach iterm [$here getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { lappend stack [net_of $inst Y] }
            }
        }
        if {$next eq ""} break
        lappend ys [expr {[lindex [$next getLocation] 1] / double($units)}]
        set net [net_of $next QN]
    }
    puts $out [format "%-5s %9d %10.2f %10.2f" $chain [llength $ys] [lindex $ys 0] [lindex $ys end]]
}
close $out

report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/timing.txt
