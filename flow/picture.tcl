# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Leave out the supply nets, which hide the cells
save_image -width 1400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNG)
