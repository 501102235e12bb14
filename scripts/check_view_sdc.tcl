# One hand-off SDC in a fresh timing session on the views' netlist, which must read it without a finding
set sdc $::env(SDC)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set findings 0

proc finding {text} {
    incr ::findings
    puts "FAIL $text"
}

# Nothing sourced or defined, and no call to the procedures of the constraints
set file [open $sdc]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(source|proc|package|namespace)\M} $line]
        || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|port_budget} $line]} {
        finding "$sdc line $number: $line"
    }
}
close $file

# Kit and netlist
foreach lib $::env(${corner}_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design srn

# SDC and its messages
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { finding "read_sdc stopped: $result" }
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { finding "read_sdc: $line" }
}
if {![llength [all_clocks]]} { finding "no clock" }

# Setup findings
sta::redirect_string_begin
set failed [catch {check_setup -verbose} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { finding "check_setup stopped: $result" }
foreach line [split $messages \n] {
    if {[string trim $line] ne "" && ![string is space [string index $line 0]]} { finding "check_setup: $line" }
}

if {$findings} {
    puts "$findings findings in $sdc at $corner"
    exit 1
}
puts "PASS $sdc reads cleanly at $corner"
exit 0
