# Scan flops in place of every plain flop
source [file join [file dirname [info script]] config.tcl]

load_stage SS

set block [ord::get_db_block]
set swapped [swap_scan_flops]

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
set report [open $reports/scan_swap.txt w]
puts $report "scan flops $swapped, plain flops left $left"
close $report
if {$left} { error "$left flops have no scan twin" }

connect_supplies
save_stage
