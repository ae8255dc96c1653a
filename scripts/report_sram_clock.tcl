# SRAM clock and hold report at one corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "sram clock: design, constraints and parasitics read at $::env(CORNER)"

set report [open $::env(OUT) w]
set macros [get_cells -filter {ref_name =~ fakeram_*} *]
if {[llength $macros] == 0} {
    puts "sram clock: no SRAM in the netlist"
    exit 1
}

# Write each SRAM's clock arrival and the mean arrival at its wrapper registers
proc mean_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set registers [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach macro $macros {
    set name [get_full_name $macro]
    set prefix [string range $name 0 [string last . $name]]
    set total 0.0
    set count 0
    foreach pin $registers {
        set pin_name [get_full_name $pin]
        if {[string first $prefix $pin_name] != 0 || [string match *_icg/* $pin_name]} continue
        set arrival [mean_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    set sram [mean_arrival [get_pins $name/clk]]
    if {$sram eq "" || $count == 0} {
        puts "sram clock: no arrival at $name or its registers"
        exit 1
    }
    puts $report [format "arrival %s %.1f %.1f %d" $name $sram [expr {$total / $count}] $count]
}

# Write the worst hold and setup slack at the SRAM inputs other than the clock
foreach macro $macros {
    set name [get_full_name $macro]
    foreach pin [get_pins -filter {direction == input} $name/*] {
        set pin_name [get_full_name $pin]
        if {[string match */clk $pin_name]} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        puts $report "slack $pin_name $hold $setup"
    }
}
close $report
puts "sram clock: report written"
