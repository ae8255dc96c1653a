# Ezhou-LDPC placement padding

# Pad the AO332 cells of the minimum trees. Each has nine signal pins in eleven sites, and
# packed side by side they leave too few horizontal tracks for the nets that cross them.
set pin_dense {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match AO332* [$master getName]]} {
            lappend pin_dense [$master getName]
        }
    }
}
set_placement_padding -masters $pin_dense -left 1 -right 2
puts "padding: [llength $pin_dense] AO332 masters padded by one site on the left and two on the right"
