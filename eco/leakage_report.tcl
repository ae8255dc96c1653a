# Leakage and setup slack by instance

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "extract"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    read_spef $::env(SPEF)
}
set out $::env(OUT)
file mkdir $out

# Leakage of each instance with the default activity (state-dependent leakage at the default
# input probabilities), and the worst setup slack at its outputs
set cells [get_cells *]
with_output_to_variable power { report_power -instances $cells -digits 12 }
set leakage {}
foreach line [split $power "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
        dict set leakage [lindex $line 4] [lindex $line 2]
    }
}
set writer [open $out/instances.tsv w]
puts $writer "instance\tmaster\tleakage_w\tsetup_slack_ps"
set missing 0
foreach cell $cells {
    set name [get_full_name $cell]
    set worst ""
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {![dict exists $leakage $name]} {
        incr missing
        continue
    }
    puts $writer "$name\t[get_property $cell ref_name]\t[dict get $leakage $name]\t$worst"
}
close $writer
if {$missing > 0} {
    error "leakage report: $missing instances without a power line"
}

# Setup slack of every timed endpoint: register data and enable pins, macro inputs, output ports
set writer [open $out/endpoints.tsv w]
puts $writer "endpoint\tsetup_slack_ps"
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram_*" *] -filter "direction == input"]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
        puts $writer "[get_full_name $pin]\t$slack"
    }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
        puts $writer "[get_full_name $port]\t$slack"
    }
}
close $writer
puts "leakage report: [llength $cells] instances, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
