# Clock tree check at one corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "clock tree: design, constraints and parasitics read"

# Collect drivers that have no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}
puts "clock tree: [dict size $unannotated] drivers without parasitics in the design"

# Walk back from a sink through the tree, noting each driver that has no parasitics
set walked [dict create]
set bare 0
proc walk_back {pin} {
    global walked bare unannotated
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $walked [get_full_name $net]]} {
            return
        }
        dict set walked [get_full_name $net] 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return
        }
        if {[dict exists $unannotated [get_full_name $driver]]} {
            puts "clock tree: no parasitics on [get_full_name $net]"
            incr bare
        }
        set inst [get_cells -of_objects $driver]
        set pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$pin eq ""} {
            set pin [get_pins -quiet [get_full_name $inst]/A]
        }
        if {$pin eq ""} {
            return
        }
    }
}

# Write late and early arrival, and slew, at every sink of each tree
set report [open $::env(OUT) w]
foreach clock {clk ring_clk} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    # Add the SRAM clock pins that the timer does not list as registers
    if {$clock eq "clk"} {
        set listed [dict create]
        foreach pin $pins {
            dict set listed [get_full_name $pin] 1
        }
        foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
            set pin [get_pins [get_full_name $inst]/clk]
            if {![dict exists $listed [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    set count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts "FAIL clock tree: no $clock arrival at [get_full_name $pin]"
            exit 1
        }
        set slew [get_property $pin slew_max]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $report "$clock $late $early $slew $cell [get_full_name $pin]"
        walk_back $pin
        incr count
    }
    puts "clock tree: $clock has $count sinks"
}

close $report
puts "clock tree: [dict size $walked] clock nets walked, $bare without parasitics"
if {$bare > 0} {
    puts "FAIL clock tree: clock nets without parasitics"
    exit 1
}
puts "clock tree: arrivals written to $::env(OUT)"
