# Stage timing and clock tree report

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
file mkdir $::env(REPORT_DIR)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Setup and hold
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $::env(REPORT_DIR)/hold.rpt
puts "wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Clock arrival at every register and SRAM clock pin of clk, midway between early and late
set arrivals {}
set pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
    lappend pins [get_pins [get_full_name $inst]/clk]
}
foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set report [open $::env(REPORT_DIR)/clock.rpt w]
foreach arrival $arrivals {
    puts $report [format "%8.1f %s" {*}$arrival]
}
close $report
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
puts [format "clock insertion %.1f ps, skew %.1f ps over %d pins" $latest [expr {$latest - $earliest}] [llength $arrivals]]
