# Hand-off views of the final layout: the common views, one corner's timing model and parasitics, or one mode's SDC
source [file join [file dirname [info script]] config.tcl]

set views $::env(VIEWS)
set ::clock_tree_built 1

if {$::env(VIEW) eq "common"} {
    load_stage SS
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $views/srn.lef
    write_verilog $views/srn.v
    exit
}

# One mode's SDC as the timer resolves it, so that it reads without the procedures that the constraints source.
# Every corner's SPEF is read before the SDC, because the budgets' reference pin, the register nearest the mean
# clock arrival at every corner, is picked while the SDC is read.
if {$::env(VIEW) eq "sdc"} {
    set mode $::env(MODE)
    set sdc $::env([string toupper $mode]_SDC)
    set corners {SS TT FF}

    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach corner $corners {
        foreach lib $::env(${corner}_LIBS) { read_liberty -corner $corner $lib }
    }
    read_db $::env(INPUT)
    foreach corner $corners { read_spef -corner $corner $views/srn_$corner.spef }

    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set written $views/sdc/srn_$mode.sdc
    file mkdir [file dirname $written]
    write_sdc $written

    # Comment blocks of the mode's files, each with the line below it
    set sources [list $sdc]
    set file [open $sdc]
    foreach name [regexp -all -inline {[\w.]+\.sdc} [read $file]] {
        lappend sources [file join [file dirname $sdc] $name]
    }
    close $file
    set blocks {}
    foreach source $sources {
        set comment {}
        set file [open $source]
        while {[gets $file line] >= 0} {
            if {[string match #* $line]} {
                lappend comment $line
                continue
            }
            if {[llength $comment]} { lappend blocks $line [join $comment \n] }
            set comment {}
        }
        close $file
    }

    # Where each comment goes. The mode's title stands above the design, and the comment on the sourced
    # procedures above the budgets that they resolved.
    set kinds {
        {^$} {^current_design}
        {^create_clock} {^create_clock}
        {^set_case_analysis} {^set_case_analysis}
        {^set_driving_cell} {^set_(load|driving_cell)}
        {^set_timing_derate(?!.*get_lib_cells)} {^set_timing_derate(?!.*get_lib_cells)}
        {^set_timing_derate.*get_lib_cells} {^set_timing_derate.*get_lib_cells}
        {^source\s+/} {^set_input_delay}
    }
    set notes {}
    foreach {source_kind written_kind} $kinds {
        foreach {line comment} $blocks {
            if {[regexp $source_kind $line]} {
                lappend notes $written_kind $comment
                break
            }
        }
    }

    # Comments in, repeats out. With three corners the driving cell is written with the SS library's name,
    # which a session of one other corner lacks, so the name is dropped. Each corner's copy of the macro
    # libraries repeats the macros' derates.
    set file [open $written]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set file [open $written w]
    foreach line $lines {
        regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
        if {![string match #* $line] && [info exists seen($line)]} continue
        set seen($line) 1
        foreach {kind comment} $notes {
            if {[regexp $kind $line] && ![info exists placed($kind)]} {
                puts $file $comment
                set placed($kind) 1
            }
        }
        puts $file $line
    }
    close $file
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
