# Worst setup endpoints of a stage at SS, one path each, as JSON for report_endpoints.py
# Environment: LIBS, ODB, SDC, PLATFORM_DIR, PARASITICS (placement or extraction), PROPAGATED (0 or 1),
# COUNT, OUT

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
# Clocks are ideal before the tree is built and propagated after it
if {$::env(PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack \
    -format json > $::env(OUT)
puts "wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "violating endpoints [sta::endpoint_violation_count max]"
