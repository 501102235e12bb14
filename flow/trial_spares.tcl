# Trial of the spare cells: revision B's change made again on the base, as a metal-only change that takes every
# cell from the port's two spare groups. Per port:
#   read_db = bank ? db_bank1 : db_bank0 (AO22 and INV), registered by the spare flop, which loads it where the
#   port's check registers are enabled (AO22 and two INV)
#   end_low = &check_end_n[31:16] (four NAND3, two NAND2, two NOR3, AND2)
#   result_limit.D = base term | (~(checked_n | type2_n | end_low) & type3_n & db_n) (NOR3, AO32 with B2 high)
source [file join [file dirname [info script]] config.tcl]

load_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/trial.txt w]

source [file join [file dirname [info script]] spare_eco.tcl]
set start_cells [start_cells]

# Registers and macros of each port, by name
array set port_cell {}
set ports {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_port\[(\d+)\]\.u_port\.(.*)$} $name -> port local]} continue
    if {[regexp {^(check_above_4g|check_checked|read_bank|result_limit)\$} $local -> register]} {
        set port_cell($port,$register) $inst
        lappend ports $port
    } elseif {[regexp {^check_(end|type)\[(\d+)\]\$} $local -> field bit]} {
        set port_cell($port,check_${field}$bit) $inst
    } elseif {[regexp {^u_attr_bank(\d)\.gen_macro\[(\d+)\]} $local -> bank row] && [[$inst getMaster] isBlock]} {
        lappend port_cell($port,attr_bank$bank) $inst
    }
}
set ports [lsort -integer -unique $ports]

# Enable of the clock gate in front of a register: up the clock net through buffers to the gate
proc gate_enable {register} {
    set net [net_of $register CLK]
    for {set step 0} {$step < 20} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [net_of $driver ENA] }
        set net [net_of $driver A]
    }
    error "[$register getName]: no clock gate found"
}

global_route -start_incremental

set new_nets {}
foreach port $ports {
    set prefix trial_port$port
    set groups [list spare_port${port}_0 spare_port${port}_1]
    set limit $port_cell($port,result_limit)
    set point [centre $limit]

    # D/B of the selected bank, registered
    set bank_n [net_of $port_cell($port,read_bank) QN]
    set bank [wire_spare [take_spare $groups inv $point] [list A $bank_n] ${prefix}_bank]
    set db0 [net_of [lindex $port_cell($port,attr_bank0) 0] rdata_out\[42\]]
    set db1 [net_of [lindex $port_cell($port,attr_bank1) 0] rdata_out\[42\]]
    set read_db [wire_spare [take_spare $groups ao22 $point] [list A1 $bank A2 $db1 B1 $bank_n B2 $db0] ${prefix}_read_db]
    set flop ""
    foreach group $groups {
        set free [free_flops $group]
        if {[llength $free]} {
            set flop [lindex $free 0]
            break
        }
    }
    if {$flop eq ""} { error "port $port: no free spare flop" }

    # The flop is on a leaf of its own and ungated, so it loads only where the check registers' gate is enabled
    set enable [gate_enable $port_cell($port,check_above_4g)]
    set db_n [net_of $flop QN]
    set db [wire_spare [take_spare $groups inv $point] [list A $db_n] ${prefix}_db]
    set enable_n [wire_spare [take_spare $groups inv $point] [list A $enable] ${prefix}_enable_n]
    set next [wire_spare [take_spare $groups ao22 $point] [list A1 $enable A2 $read_db B1 $enable_n B2 $db] ${prefix}_db_next]
    retie $flop D $next
    lappend used $flop
    lappend touched_nets $db_n

    # No bit of check_end[31:16] set
    set ends {}
    for {set bit 16} {$bit < 32} {incr bit} { lappend ends [net_of $port_cell($port,check_end$bit) QN] }
    set partial {}
    foreach {kind inputs} {nand3 {0 1 2} nand3 {3 4 5} nand3 {6 7 8} nand3 {9 10 11} nand2 {12 13} nand2 {14 15}} {
        set pins {}
        foreach pin {A B C} index $inputs {
            if {$index ne ""} { lappend pins $pin [lindex $ends $index] }
        }
        lappend partial [wire_spare [take_spare $groups $kind $point] $pins ${prefix}_end_[llength $partial]]
    }
    set low_a [wire_spare [take_spare $groups nor3 $point] [list A [lindex $partial 0] B [lindex $partial 1] \
        C [lindex $partial 2]] ${prefix}_end_low_a]
    set low_b [wire_spare [take_spare $groups nor3 $point] [list A [lindex $partial 3] B [lindex $partial 4] \
        C [lindex $partial 5]] ${prefix}_end_low_b]
    set end_low [wire_spare [take_spare $groups and2 $point] [list A $low_a B $low_b] ${prefix}_end_low]

    # Checked, expand-down and an end above 0xFFFF, then D/B clear, ORed into result_limit
    set above [wire_spare [take_spare $groups nor3 $point] [list A [net_of $port_cell($port,check_checked) QN] \
        B [net_of $port_cell($port,check_type2) QN] C $end_low] ${prefix}_above_64k]
    set base_term [net_of $limit D]
    set or_gate [take_spare $groups ao32 $point]
    set high [$block findNet [regsub {_ao32_\d+$} [$or_gate getName] {}]_high]
    set limit_d [wire_spare $or_gate [list A1 $above A2 [net_of $port_cell($port,check_type3) QN] A3 $db_n \
        B1 $base_term B2 $high] ${prefix}_result_limit_d]
    [$limit findITerm D] disconnect
    [$limit findITerm D] connect $limit_d
    lappend touched_nets $base_term
    lappend new_nets $limit_d $read_db
}
puts $log "spares used: [llength $used]"
foreach inst $used { puts $log "  [$inst getName] ([[$inst getMaster] getName])" }

reroute $touched_nets
extract_both trial
report_new_paths $reports/check_paths.txt $new_nets
check_cells $start_cells
close $log

connect_supplies
save_stage
