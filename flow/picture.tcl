# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Leave out the supply nets, which hide the cells
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNG)
