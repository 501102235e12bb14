# Revision B1 by a metal-only ECO on revision B's routed database, with spare cells only: the fill checks of each
# lane see a code segment with L and D/B set, loaded into CS in IA-32e mode, as a system descriptor, so it fails
# the protection row. Per lane:
#   s_fault = s_n | (seg == CS & mode in {3, 4} & l & db), fed to every check-side load of s_n,
#   and its inverse s_ok to every check-side load of an inverter of s_n
# where x_n is the inverted output of input register x. pool_attr[36] keeps s_n.
source [file join [file dirname [info script]] config.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/eco.txt w]

source [file join [file dirname [info script]] spare_eco.tcl]
set start_cells [start_cells]

# Input registers of each lane, by name
array set lane_register {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_fill\.gen_lane\[(\d)\]\.input_(desc\[(?:44|53|54)\]|seg\[\d\]|mode\[\d\])\$} $name -> lane field]} {
        set lane_register($lane,[string map {[ "" ] ""} $field]) $inst
    } elseif {[regexp {^u_fill\.gen_lane\[(\d)\]\.pool_attr\[36\]\$} $name -> lane]} {
        set lane_register($lane,pool_s) $inst
    }
}

# Registers reached from a load pin through logic, as {register pin} pairs; ports count as {port name}
proc reached {iterm} {
    set found {}
    set seen [dict create]
    set stack [list $iterm]
    while {[llength $stack]} {
        set stack [lassign $stack here]
        set inst [$here getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend found [list [string map {\\ {}} [$inst getName]] [[$here getMTerm] getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend stack $load }
            }
        }
    }
    return $found
}

# Where a load leads: scan (SI pins only), pool (the entry's S bit only), checks, or both
proc load_side {iterm pool_s} {
    set scan_only 1
    set to_pool 0
    set elsewhere 0
    foreach end [reached $iterm] {
        lassign $end register pin
        if {$pin ne "SI"} { set scan_only 0 }
        if {$register eq $pool_s && $pin eq "D"} {
            set to_pool 1
        } elseif {$pin ne "SI"} {
            set elsewhere 1
        }
    }
    if {$scan_only} { return scan }
    if {$to_pool && $elsewhere} { return both }
    if {$to_pool} { return pool }
    return checks
}

global_route -start_incremental

set moved_loads 0
set new_nets {}
for {set lane 0} {$lane < 2} {incr lane} {
    foreach need {desc44 desc53 desc54 seg0 seg1 seg2 mode0 mode1 mode2 pool_s} {
        if {![info exists lane_register($lane,$need)]} { error "lane $lane: no register $need" }
    }
    foreach need {desc44 desc53 desc54 seg0 seg1 seg2 mode0 mode1 mode2} {
        set n($need) [net_of $lane_register($lane,$need) QN]
    }
    set pool_s [string map {\\ {}} [$lane_register($lane,pool_s) getName]]

    # Loads of s_n: the scan path and the entry's S bit stay, the checks move. Synthesis may share one inverter
    # between the S bit and the checks: its check-side loads then take the true form s_ok instead.
    set check_loads {}
    set check_loads_true {}
    foreach iterm [$n(desc44) getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        set side [load_side $iterm $pool_s]
        if {$side eq "scan"} continue
        if {$side eq "both"} {
            set inst [$iterm getInst]
            if {![string match INV* [[$inst getMaster] getName]]} {
                error "lane $lane: [$inst getName]/[[$iterm getMTerm] getName] reaches both the entry's S bit and the checks"
            }
            set s_true [net_of $inst Y]
            foreach load [$s_true getITerms] {
                if {![$load isInputSignal]} continue
                set load_side [load_side $load $pool_s]
                if {$load_side eq "both"} {
                    error "lane $lane: [[$load getInst] getName]/[[$load getMTerm] getName] reaches both the entry's S bit and the checks"
                }
                if {$load_side eq "checks"} { lappend check_loads_true $load }
            }
            lappend touched_nets $s_true
            continue
        }
        if {$side eq "checks"} { lappend check_loads $iterm }
    }
    if {![llength $check_loads] && ![llength $check_loads_true]} {
        error "lane $lane: no check-side load of the S register"
    }

    # Spares of the lane's fill group, then of the other lane's
    set groups [list spare_fill${lane}_0 spare_fill[expr {1 - $lane}]_0]
    set point [centre $lane_register($lane,desc44)]
    set prefix eco_b1_lane$lane
    set equal10 [wire_spare [take_spare $groups xnor2 $point] [list A $n(mode1) B $n(mode0)] ${prefix}_mode_equal10]
    set differ21 [wire_spare [take_spare $groups xor2 $point] [list A $n(mode2) B $n(mode1)] ${prefix}_mode_differ21]
    set not_ia32e [wire_spare [take_spare $groups nand2 $point] [list A $equal10 B $differ21] ${prefix}_not_ia32e]
    set seg_high [wire_spare [take_spare $groups nand2 $point] [list A $n(seg1) B $n(seg2)] ${prefix}_seg_high]
    set cs_l_db [wire_spare [take_spare $groups nor3 $point] [list A $n(seg0) B $n(desc53) C $n(desc54)] ${prefix}_seg0_l_db]
    set ia32e_low [wire_spare [take_spare $groups nor2 $point] [list A $seg_high B $not_ia32e] ${prefix}_ia32e_seg_low]
    set s_ok [wire_spare [take_spare $groups aoi21 $point] [list A1 $cs_l_db A2 $ia32e_low B $n(desc44)] ${prefix}_s_ok]
    lappend new_nets $s_ok
    if {[llength $check_loads]} {
        set s_fault [wire_spare [take_spare $groups inv $point] [list A $s_ok] ${prefix}_s_fault]
        lappend new_nets $s_fault
    }

    foreach iterm $check_loads {
        $iterm disconnect
        $iterm connect $s_fault
        incr moved_loads
    }
    foreach iterm $check_loads_true {
        $iterm disconnect
        $iterm connect $s_ok
        incr moved_loads
    }
    lappend touched_nets $n(desc44)
    puts $log "lane $lane: [llength $check_loads] check loads of [$n(desc44) getName] moved to s_fault,\
        [llength $check_loads_true] loads of its inverse to s_ok"
}
puts $log "spares used: [llength $used]"
foreach inst $used { puts $log "  [$inst getName] ([[$inst getMaster] getName])" }

reroute $touched_nets

# Timing through the new logic: setup at SS, hold at FF, by path
extract_both b1
report_new_paths $reports/check_paths.txt $new_nets
report_checks -through [get_nets [lmap net $new_nets { $net getName }]] -path_delay max -corner slow \
    -fields {slew cap} -digits 1 > $reports/paths_setup.txt
report_checks -through [get_nets [lmap net $new_nets { $net getName }]] -path_delay min -corner fast \
    -fields {slew cap} -digits 1 > $reports/paths_hold.txt

check_cells $start_cells
close $log

connect_supplies
save_stage

report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
