# Scan shift mode

# Shift clock, 100 MHz on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is on for the whole mode, held at the scan flops' enables. The kit's clock gate passes only a falling edge
# on its SE-conditioned arc, so a constant on its SE pin would leave every gated register without a rising clock in
# a standard timer; its SE stays on the switching scan_en net.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] srn_ports.sdc]

# Every port, one budget
port_budget rn_* 520
port_budget tp_* 520
port_budget fl_* 520
port_budget rt_* 520
port_budget sq_* 520
port_budget rst_n 520 input
port_budget scan_* 520
