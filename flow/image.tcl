# Layout picture of a stage's DEF: macros, pins and the density of the placed cells
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]

# Rows are 0.27 um, under a pixel at this width, so the cells show as their density on a 2 um grid.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $width}]
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(OUTPUT)
