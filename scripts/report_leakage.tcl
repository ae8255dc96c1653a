# Standard-cell leakage by instance

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)
puts "leakage: design, constraints, parasitics and activity read"

# Write each instance's master and leakage
set cells [get_cells *]
with_output_to_variable power { report_power -instances $cells -digits 12 }
set leakage {}
foreach line [split $power "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
        dict set leakage [lindex $line 4] [lindex $line 2]
    }
}
set writer [open $::env(OUT) w]
foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $leakage $name]} {
        error "leakage: no power line for $name"
    }
    puts $writer "$name\t[get_property $cell ref_name]\t[dict get $leakage $name]"
}
close $writer
puts "leakage: [llength $cells] instances written"
