# Floorplan: outline, macros by data flow, pins by edge, taps
source [file join [file dirname [info script]] config.tcl]

read_kit SS
read_verilog $::env(NETLIST)
link_design srn
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round(ceil($value / $step - 1e-6)) * $step}] }

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set pool_macros {}
set checkpoint_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp $pool_macro_pattern [string map {\\ {}} [$inst getName]]]} {
            lappend pool_macros $inst
        } else {
            lappend checkpoint_macros $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Pool macros by port, word and bank
set macro_width [um [[[lindex $pool_macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $pool_macros 0] getMaster] getHeight]]
set slices {}
foreach inst $pool_macros {
    if {![regexp $pool_macro_pattern [string map {\\ {}} [$inst getName]] -> port word bank]} {
        error "pool macro [$inst getName] does not match the port, word and bank pattern"
    }
    dict lappend slices $port [list $word $bank [$inst getName] $inst]
}
set ports [lsort -integer [dict keys $slices]]
set macros_per_column [expr {[llength $pool_macros] / (2 * [llength $ports])}]

# Outline from 56% utilization at about 5:1, no lower than the macro columns and register band
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set least_height [expr {$macros_per_column * $macro_height + $register_band_height}]
if {$core_height < $least_height} { set core_height $least_height }
set core_height [snap $core_height $row_height]

# The macros' pins sit on M4 tracks only if a macro's lower edge lies on the track grid, so the core grows by
# rows until a column flush with the north edge does.
set m4_pitch 0.048
proc off_track {y} { expr {abs($y / $::m4_pitch - round($y / $::m4_pitch)) > 1e-6} }
while {[off_track [expr {$core_margin + $core_height - $macro_height}]]} {
    set core_height [expr {$core_height + $row_height}]
}
set core_width [snap [expr {$core_area / $core_height}] 0.216]

# The router reaches the macros' edge pins cleanly only where the pin column lies halfway between two M5 tracks
# (x = 0.012 + k 0.048); on or next to a track it drops the via inside the macro, beside its supply rails.
# Each column moves east to the next such place, and a column that would abut another keeps a gap that clears
# the spacing rules between the two macros' obstructions.
set m5_track 0.048
set m5_offset 0.012
set macro_gap 0.040
proc pin_column_x {x orientation} {
    set pin [expr {$orientation eq "MY" ? $::macro_width - 0.012 : 0.012}]
    set phase [expr {($x + $pin - $::m5_offset) / $::m5_track}]
    set shift [expr {(ceil($phase - 0.5 - 1e-6) + 0.5 - $phase) * $::m5_track}]
    return [expr {round(($x + $shift) * 1000) / 1000.0}]
}

# Region widths: the slices take what the columns and channels need, the west region the rest
set fill_port [lindex $ports [expr {[llength $ports] / 2}]]
set port_region_width 0.0
foreach port $ports {
    set channel [expr {$port == $fill_port ? $fill_channel_width : $port_channel_width}]
    set port_region_width [expr {$port_region_width + 2 * $macro_width + $channel}]
}
set port_region_width [snap [expr {$port_region_width + 2 * [llength $ports] * $m5_track}] 0.054]
set west_width [snap [expr {$core_width - $port_region_width}] 0.216]
set core_width [expr {$west_width + $port_region_width}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set port_left [expr {$core_left + $west_width}]

# Port slices, west to east in port order: base column mirrored to face east, attribute column facing west,
# bank 0 above bank 1, flush with the north edge
set slice_left $port_left
set slice_span {}
foreach port $ports {
    set channel [expr {$port == $fill_port ? $fill_channel_width : $port_channel_width}]
    set base_x [pin_column_x [expr {$slice_left + $macro_gap}] MY]
    set attr_x [pin_column_x [expr {$base_x + $macro_width + $channel}] R0]
    set columns [dict create base $base_x attr $attr_x]
    foreach entry [lsort -index 2 [dict get $slices $port]] {
        lassign $entry word bank name inst
        set column [expr {$word eq "base" ? "base" : "attr"}]
        dict lappend column_macros $column [list $bank $name $inst]
    }
    foreach column {base attr} {
        set rank 0
        foreach entry [lsort -index 0 -integer [dict get $column_macros $column]] {
            lassign $entry bank name inst
            incr rank
            set y [expr {$core_top - $rank * $macro_height}]
            if {[off_track $y]} { error "[$inst getName] would lie off the M4 track grid at y $y" }
            set orientation [expr {$column eq "base" ? "MY" : "R0"}]
            place_macro -macro_name $name -location [list [dict get $columns $column] $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
        }
    }
    set column_macros {}
    dict set slice_span $port [list $slice_left [expr {$attr_x + $macro_width}]]
    set slice_left [expr {$attr_x + $macro_width}]
}

# Checkpoint macros at the east end of the west region, stacked from the north edge, pins facing the map. Their
# height is no multiple of the M4 pitch, so the lower one cannot abut the upper one and keeps clear of its
# obstruction instead.
set macro_stack_gap 0.2
set y $core_top
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $checkpoint_macros] {
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {floor(($y - $height - ($y < $core_top ? $macro_stack_gap : 0)) / $m4_pitch + 1e-6) * $m4_pitch}]
    set x [pin_column_x [expr {$port_left - [um [[$inst getMaster] getWidth]] - $m5_track}] R0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Pins by edge
proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_like rn_*] -region top:[expr {$core_left + 2}]-[expr {$port_left - $macro_width - 2}]
set_io_pin_constraint -pin_names [concat [ports_like clk] [ports_like rst_n]] -region top:[expr {$port_left - 2}]-[expr {$port_left + 2}]
set_io_pin_constraint -pin_names [concat [ports_like rt_*] [ports_like sq_*] [ports_like scan_*]] -region left:*

# Translation port pins go under the slice whose logic they reach.
set shared_port_pins {}
foreach name [ports_like tp_*] {
    set bterm [$block findBTerm $name]
    set owners {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp $port_instance_pattern [string map {\\ {}} [[$iterm getInst] getName]] -> port]} { dict set owners $port 1 }
    }
    if {[dict size $owners] == 1} {
        dict lappend port_pins [dict keys $owners] $name
    } else {
        lappend shared_port_pins $name
    }
}
dict for {port names} $port_pins {
    lassign [dict get $slice_span $port] left right
    set_io_pin_constraint -pin_names $names -region bottom:[expr {$left + 0.5}]-[expr {$right - 0.5}]
}
lassign [dict get $slice_span $fill_port] fill_left fill_right
set_io_pin_constraint -pin_names [concat [ports_like fl_*] $shared_port_pins] -region bottom:[expr {$fill_left - 8}]-[expr {$fill_right + 8}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks \
    -exclude right:*

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_regions $reports/floorplan_regions.txt

# Outline figures
set report [open $reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "synthesized cells %.1f um2, macros %.1f um2 (%d pool, %d checkpoint)" \
    $cell_area $macro_area [llength $pool_macros] [llength $checkpoint_macros]]
puts $report [format "west region %.3f um wide, port region %.3f um wide, fill slice port %d" $west_width $port_region_width $fill_port]
close $report

save_stage
