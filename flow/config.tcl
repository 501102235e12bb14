# Layout settings by stage

# Run
set build $::env(BUILD)
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "check"}]
set reports $build/$stage_name
file mkdir $reports

# Kit
proc read_kit {{corner SS}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib $::env(${corner}_LIBS) { read_liberty $lib }
}

proc load_stage {{corner SS}} {
    read_kit $corner
    read_db $::env(INPUT)
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Both corners for the tree and hold repair: SS for setup, FF for hold
proc load_corners {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib $::env(SS_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FF_LIBS) { read_liberty -corner fast $lib }
    read_db $::env(INPUT)
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# The kit's scan flops have QN only, as the plain ones do, so D, CLK and QN carry over. The master cannot be
# swapped in place since the pin counts differ, so each flop is made anew under its own name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
        if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Ports whose net reaches anything but one buffer: inputs that feed logic, outputs driven by logic or read inside.
# The clock port feeds the tree, and a tied output does not switch.
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
        set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {![llength $masters] || [lsearch -glob $masters TIE*] >= 0} continue
        if {[llength [$net getBTerms]] > 1 || [llength $masters] > 1 && [$bterm getIoType] eq "OUTPUT"
            || [lsearch -not -glob $masters BUF*] >= 0} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

proc save_stage {} {
    global build stage_name
    write_db $build/$stage_name/srn.odb
    write_def $build/$stage_name/srn.def
}

# Hierarchy that ties logic and macros to the port slices
set pool_macro_pattern {gen_port\[(\d+)\]\.u_port\.u_(base|attr)_bank(\d)}
set port_instance_pattern {^gen_port\[(\d+)\]}
set fill_instance_pattern {^u_fill}

# Regions: the west region up to the first pool macro, then one slice per port, each from its base column to
# the next slice
proc region_boxes {} {
    global pool_macro_pattern
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lefts {}
    foreach inst [$block getInsts] {
        if {![regexp $pool_macro_pattern [string map {\\ {}} [$inst getName]] -> port]} continue
        set x [[$inst getBBox] xMin]
        if {![dict exists $lefts $port] || $x < [dict get $lefts $port]} { dict set lefts $port $x }
    }
    set ports [lsort -integer [dict keys $lefts]]
    set boxes [list west [list [$core xMin] [$core yMin] [dict get $lefts [lindex $ports 0]] [$core yMax]]]
    foreach port $ports next [lrange $ports 1 end] {
        set right [expr {$next eq "" ? [$core xMax] : [dict get $lefts $next]}]
        lappend boxes port$port [list [dict get $lefts $port] [$core yMin] $right [$core yMax]]
    }
    return $boxes
}

# Cell area over free row area in each region; unplaced cells count by hierarchy
proc report_regions {file} {
    global port_instance_pattern fill_instance_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [region_boxes]
    set rows {}
    dict for {region box} $boxes {
        lassign $box x0 y0 x1 y1
        set free 0.0
        foreach row [$block getRows] {
            set r [$row getBBox]
            set w [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
            set h [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
            if {$w > 0 && $h > 0} { set free [expr {$free + double($w) * $h}] }
        }
        dict set rows $region free [expr {$free / $dbu / $dbu}]
        dict set rows $region cells 0.0
        dict set rows $region count 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$inst isPlaced]} {
            lassign [$inst getLocation] x y
            set x [expr {$x + [$master getWidth] / 2}]
            set region west
            dict for {name box} $boxes { if {$x >= [lindex $box 0] && $x < [lindex $box 2]} { set region $name } }
        } else {
            set name [string map {\\ {}} [$inst getName]]
            set region west
            if {[regexp $port_instance_pattern $name -> port]} { set region port$port }
            if {[regexp $fill_instance_pattern $name]} { set region port[expr {([llength [dict keys $boxes]] - 1) / 2}] }
        }
        dict set rows $region cells [expr {[dict get $rows $region cells] + $area}]
        dict set rows $region count [expr {[dict get $rows $region count] + 1}]
    }
    set total {count 0 cells 0.0 free 0.0}
    dict for {region figures} $rows {
        if {$region eq "west"} continue
        foreach key {count cells free} { dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}] }
    }
    dict set rows ports $total
    set out [open $file w]
    puts $out [format "%-8s %10s %12s %12s %8s" region instances cell_um2 free_um2 util_pct]
    dict for {region figures} $rows {
        dict with figures {
            puts $out [format "%-8s %10d %12.1f %12.1f %8.1f" $region $count $cells $free [expr {100.0 * $cells / $free}]]
        }
    }
    close $out
}

# Floorplan
set core_utilization 0.56
set core_aspect 5.0
set site asap7sc7p5t
set row_height 0.270
set core_margin 1.08
set port_channel_width 13.0
set fill_channel_width 19.0
set register_band_height 8.91
set macro_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros the design holds
set expected_pool_macros 28
set expected_checkpoint_macros 2

# Power grid (um): M1 and M2 rails, M5 straps over rows and macros, M8 and M9 straps that carry the feed.
# M6 carries no straps, since it is the only horizontal layer over the pool macros and the fill's write
# buses need it there.
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
# Over the pool and checkpoint macros the M5 straps come twice as dense, so that each 8.4 um wide macro meets
# three straps of each net instead of one.
set macro_m5_pitch 2.700
set macro_m5_offset 0.600
set m8_width 1.600
set m8_pitch 5.400
set m8_offset 2.100
set m9_width 1.600
set m9_pitch 5.400
set m9_offset 2.100
set top_spacing 1.000
# Via stacks from the M5 straps to M8 take 7 rows of cuts, so that their M6 and M7 pads stay under the deck's
# 0.64 um and the cut arrays of V5 to V7 end together.
set m5_m8_via_rows 7
set feed_pitch_x 26.0
set feed_pitch_y 26.0
set supply_volts 0.70

# The kit gives M8 and M9 no resistance. Take M7's 0.401 ohm a square, as sign-off does (kohm per um at the
# layer's minimum width of 0.04 um).
set top_layer_resistance {M8 1.003e-2 M9 1.003e-2}

# Power for the grid check before placement (W), as sign-off measured it on the workload. A macro draws its
# Liberty power plus the specification's 2.5 or 1.5 mW, which sign-off adds on top.
set macro_power {fakeregfile_128x64 0.00829 fakeregfile_64x64 0.00728}
set logic_power_estimate 0.0274

# Scan
set scan_chains 16

# Spare cells: the gates of one group (cell and count), its flop and ties, and the width of rows
# that a group is packed into (um). Each port's two groups sit at the register that ends its limit check, each
# fill lane's group at its result and write registers, and the west units get groups until each of their
# registers lies within the unit's reach (um, Manhattan) of one.
set spare_gates {INVx1 3 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 2 NOR3x1 2 AOI21x1 1 AOI22x1 1 OAI21x1 1 OAI22x1 1
    AO22x1 2 AO21x1 1 AO32x1 1 AND2x2 1 OR2x2 1 XOR2x1 1 XNOR2x1 1}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_group_width 3.5
set spare_port_anchor {^gen_port\[(\d+)\]\.u_port\.result_limit}
set spare_fill_pattern {^u_fill\.gen_lane\[%d\]\.(result|pool)_}
set spare_units {entry_state {^u_entry_state\.} free_list {^u_free_list\.} rename {^u_rename\.} config {^u_config\.}}
set spare_reach {entry_state 25 free_list 15 rename 48 config 34}
set spare_group_spread 2.0
set spare_port_reach 10

# Placement
set place_density 0.72
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFASRHQN*_ASAP7*}

# Repair at placement and after the tree aims 40 ps past zero: sign-off's extraction reads the longest west
# region paths about 30 ps slower than the router's.
set placement_setup_margin 40

# A buffer at every port that switches, as sign-off asks
set port_buffer BUFx2_ASAP7_75t_L

# Free sites beside each port's expand-down limit check (upper end bits and the 4 GiB test), for the late change
set late_change_pattern {^gen_port\[(\d+)\]\.u_port\.(check_above_4g|check_end\[(1[6-9]|2[0-9]|3[01])\])}
set late_change_padding 10
set late_change_window 6.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
# No macro leaf below BUFx4: smaller ones meet the mean arrival but leave the 50 fF of clock pins with a slow edge.
set macro_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_feed_levels 4
# Slew at SS that keeps the macros' clock pins under sign-off's 60 ps at TT
set macro_clock_slew 70
# Hold repair at global route aims at the clock ECO's margin. On the same layout the global-route estimate of
# hold slack at FF read 0.2 ps below extraction at the median and at most 4.8 ps above it at the 99th
# percentile, so the few ends that it leaves short are mended in the clock ECO, where padding them anew costs
# fewer cells than a margin that covers the tail at every end. The tree stage repairs no hold.
set groute_hold_margin 8

# Delay cells, for hold repair alone. An input with more loads than port_delay_most_loads gets a driver behind
# its delay cell.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_delay_driver BUFx4_ASAP7_75t_R
set port_delay_most_loads 4

# Clock balancing at global route and in the clock ECO: the window for the registers' clock arrivals at SS,
# late derate included (ps; in run full2 sign-off's skew figure read 37.0 ps where this measure read 40.3), the
# rounds of each stage, the delay buffers tried in turn in front of an early head, and how far from a late
# head a new feed's driver may lie (um)
set clock_window 24.0
set groute_clock_rounds 3
set clock_eco_rounds 3
set clock_delay_buffers {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set clock_feed_reach 40.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Routing capacity kept back for what detailed routing needs beside the guides. M6 is the only horizontal layer
# over the pool macros and carries the fill's write buses there, so it keeps more back.
set routing_adjustment 0.25
set m6_routing_adjustment 0.40
set route_setup_margin 40
set router_time_limit 1200
set router_passes 2
# Buffer that takes over a macro pin which the router could not reach cleanly from its bus
set macro_pin_buffer BUFx2_ASAP7_75t_R

# Fill after routing: plain fillers only, since decaps bring M1 shapes that can break spacing to routed wires
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
