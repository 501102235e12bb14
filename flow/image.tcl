# Layout picture of a stage's DEF: cells, macros, pins and signal routing, without the supply grid
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $width}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUTPUT)
