# Functional mode

# Core clock, 1.05 GHz
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] srn_ports.sdc]

# Rename channel and configuration packets
port_budget rn_* 380

# Translation ports
port_budget tp_* 430

# Fill
port_budget fl_* 475

# Retire and squash, from the distant reorder buffer
port_budget rt_* 520
port_budget sq_* 520

# Reset and scan
port_budget rst_n 520 input
port_budget scan_* 520
