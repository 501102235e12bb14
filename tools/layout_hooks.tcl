# Layout tool hooks, sourced by flow/config.tcl

# Hold repair up to a margin. Left to itself, laypnr's repair_timing -hold also pads ends that meet the margin
# narrowly; -hold_missed_only keeps it to the ends that miss. On the global-route stage of one build it took
# 2,675 buffers for 747 ends below 8 ps with the default and 722 with the option.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
