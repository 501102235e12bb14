# Layout picture of a stage's DEF, cells and macros without the grid
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(INPUT)
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUTPUT)
