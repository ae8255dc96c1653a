# Power of each activity window at one corner

foreach library $::env(LIBS) {
    read_liberty $library
    puts "power: library [file tail $library]"
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "power: design, constraints and parasitics read"

# Report each run's power from its own activity
foreach run $::env(RUNS) {
    read_saif -scope $::env(SCOPE) $::env(ACTIVITY_DIR)/$run.saif
    puts "power annotation $run"
    report_activity_annotation
    puts "power run $run"
    report_power -digits 6
    puts "power end $run"
}
