# Hand-off views of the final layout: one corner's timing model and parasitics a session, or the common views
source [file join [file dirname [info script]] config.tcl]

set views $::env(VIEWS)
set ::clock_tree_built 1

if {$::env(VIEW) eq "common"} {
    load_stage SS
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $views/srn.lef
    write_verilog $views/srn.v
    write_sdc $views/srn.sdc
    exit
}

# Timing model and SPEF of one corner. The SDC of this session sets no driving cell, which the model would
# otherwise count into every arc from a port.
set corner $::env(CORNER)
load_stage $corner
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/srn_$corner.spef
read_spef $views/srn_$corner.spef
report_worst_slack -max -digits 1 > $views/timing_$corner.txt
report_worst_slack -min -digits 1 >> $views/timing_$corner.txt
write_timing_model -library_name srn_$corner $views/srn_$corner.lib
