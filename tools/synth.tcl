# Synthesis of one top at the slow corner, for gatesyn
# Settings come from the environment, as tools.mk exports them.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS 8]

# Libraries, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting TECH_LEF]
read_lef {*}[setting SYNTH_LEFS]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs rst_n

# Design
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] { lappend parameters -parameter $assignment }
read_rtl -top [setting SYNTH_TOP] -include [setting SYNTH_INCLUDE rtl] {*}$parameters {*}[setting SYNTH_RTL]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/[setting SYNTH_TOP].v
