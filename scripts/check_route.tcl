# Routed design against constraints, legality, supplies, wiring and slack; exits 1 on a miss that signoff/pending does not allow
source [file join [file dirname [info script]] .. flow config.tcl]

set mode $::env(MODE)
set sdc $::env([string toupper $mode]_SDC)
set misses 0
set notes {}

proc miss {check text} {
    global misses notes allowed
    if {[dict exists $allowed $check]} {
        lappend notes "allowed ($check) $text"
    } else {
        incr misses
        lappend notes "MISS $text"
    }
}
proc pass {text} { lappend ::notes "ok   $text" }

# Open items: a row keyed srn:routing lets router violations stand, srn:slack negative slack
set allowed {}
set pending $::env(PENDING)
if {[file exists $pending]} {
    set file [open $pending]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        lassign [split $key :] name check
        if {![string match $name srn] || $check ni {routing slack electrical}} continue
        dict set allowed $check [string trim [string range $line [string length $key] end]]
        puts "$pending allows $check: $key"
    }
    close $file
}
if {![dict size $allowed]} { puts "$pending allows nothing that this check judges" }

# Both corners, and the SDC with every warning kept
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(SS_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner fast $lib }
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

# Constraints: nothing that matches nothing, no unconstrained endpoint
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
foreach line $unmatched { miss constraints "$sdc: $line" }
if {![llength $unmatched]} { pass "$sdc: every name matches" }
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set file [open $reports/check_setup_$mode.txt w]
puts $file $setup_messages
close $file
set setup_misses [regexp -all -inline -line {^Warning:.*$} $setup_messages]
foreach line $setup_misses { miss constraints "check_setup: $line" }
if {![llength $setup_misses]} {
    pass "check_setup clean: no unconstrained endpoint, no port without a delay, no unclocked register, no loop"
}

# Layout checks, once for both modes
if {$mode eq "func"} {

    # Placement legal; macros inside the die, on the grid, apart
    if {[catch {check_placement -verbose} result]} {
        miss placement "check_placement: $result"
    } else {
        pass "check_placement clean"
    }
    set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    if {$grid <= 0} { set grid 1 }
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        lassign [$macro getLocation] x y
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { miss placement "macro $name is [$macro getPlacementStatus], not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            miss placement "macro $name reaches outside the die"
        }
        if {$x % $grid || $y % $grid} { miss placement "macro $name at ($x, $y) is off the manufacturing grid" }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
                miss placement "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    pass "[llength $macros] macros checked for die, grid and overlap"

    # Supplies: every supply pin on a net of its kind, and each net's grid in one piece
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {[incr open_supplies] <= 10} { miss grid "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
            }
        }
    }
    if {$open_supplies > 10} { miss grid "[expr {$open_supplies - 10}] more supply pins off their nets" }
    if {!$open_supplies} { pass "every supply pin on its net" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            miss grid "check_power_grid $net: $result"
        } else {
            pass "check_power_grid $net"
        }
    }

    # Wiring: every signal net with two or more pins has wires
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} {
        miss routing "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]"
    } else {
        pass "every signal net routed"
    }

    # Router violations, from the router's last report
    set report $::env(DRC_REPORT)
    if {![file exists $report]} {
        miss routing "no router report $report"
    } else {
        set file [open $report]
        set violations [regexp -all {violation type} [read $file]]
        close $file
        if {$violations} { miss routing "$violations router violations in $report" } else { pass "0 router violations" }
    }

    # A buffer at every port that switches
    set unbuffered [unbuffered_ports]
    if {[llength $unbuffered]} {
        miss electrical "[llength $unbuffered] ports without their own buffer: [lrange $unbuffered 0 9]"
    } else {
        pass "every switching port has its buffer"
    }
}

# Slack on extracted wires, each corner from its own annotation
set spef [file join $reports srn_$mode.spef]
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} result]} {
    incr misses
    lappend notes "MISS extraction failed, so no slack: $result"
} else {
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    foreach corner {slow fast} {
        foreach {check limit} {max setup min hold} {
            set slack [worst_slack -$check -corner $corner]
            if {$slack > 1e6} {
                incr misses
                lappend notes "MISS $mode $corner $limit: no timed path"
                continue
            }
            set text [format "%s %s %s WNS %.1f ps" $mode $corner $limit $slack]
            if {$slack < 0} { miss slack $text } else { pass $text }
        }
    }
}

# Slew and capacitance at both corners on the extracted wires, once for both modes, with the scan enable free:
# each mode holds it constant, but it switches between them and sign-off judges its tree as well
if {$mode eq "func" && [file exists $spef]} {
    unset_case_analysis [get_ports scan_en]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [sta::redirect_string_end]
    set file [open $reports/electrical_$mode.txt w]
    puts $file $electrical
    close $file
    set over [regexp -all -line {VIOLATED} $electrical]
    if {$over} {
        set worst [lindex [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $electrical] 0]
        miss electrical "$over pins over their slew or capacitance limit with scan_en free (report electrical_$mode.txt): $worst"
    } else {
        pass "no pin over its slew or capacitance limit, scan_en free"
    }
    set_case_analysis 0 [get_ports scan_en]
}

set out [open $reports/check_route_$mode.txt w]
puts $out [join $notes \n]
puts $out "[expr {$misses ? "FAIL" : "PASS"}]: $misses misses"
close $out
puts [join $notes \n]
puts "[expr {$misses ? "FAIL" : "PASS"}]: $misses misses"
exit [expr {$misses ? 1 : 0}]
