# scan_en timing at one corner, in the test mode: every scan-enable pin's setup and hold
# from the port, and the slew, load and fanout of the nets of its tree

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set out $::env(OUT)

# Scan-enable pins of the netlist: flops and clock gates
set file [open $out/pins.txt w]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    puts $file "flop [get_full_name $cell]/SE"
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    puts $file "gate [get_full_name $cell]/SE"
}
close $file

# The tree: every net reached from the port through buffers and inverters, with its driver,
# its fanout and the worst slew at its loads
set file [open $out/tree.txt w]
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_name [expr {$driver eq "" ? "scan_en" : [get_full_name $driver]}]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set worst 0.0
    foreach pin $loads {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
            puts $file "load $name [get_full_name $pin] $master"
        } else {
            puts $file "load $name [get_full_name $pin] $master"
        }
    }
    puts $file [format "net %s %s %d %.1f" $name $driver_name [llength $loads] $worst]
}
close $file

# Every endpoint of scan_en, once, in setup and in hold
foreach {kind delay} {setup max hold min} {
    report_checks -from [get_ports scan_en] -path_delay $delay -format end -group_path_count 1000000 \
        -endpoint_path_count 1 > $out/${kind}_ends.txt
    report_checks -from [get_ports scan_en] -path_delay $delay -fields {slew cap fanout} -digits 1 > $out/${kind}_path.txt
}

# Electrical violations anywhere, to find those on the tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
puts "scan enable: reports written"
