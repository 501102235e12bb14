# Global placement, timing driven, with ideal clocks
source [file join [file dirname [info script]] config.tcl]

load_stage SS
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_regions $reports/regions.txt

save_stage
