# Clock arrivals at one corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ezhou_ldpc
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "insertion: $::env(CORNER) design, constraints and parasitics read"

# Collect the drivers that have no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}

# Walk back from a sink to the clock port, counting drivers without parasitics
set walked [dict create]
set bare 0
proc walk_back {pin} {
    global walked bare unannotated
    while {1} {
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
            puts "insertion: no parasitics on [get_full_name $net]"
            incr bare
        }
        set pin ""
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            return
        }
    }
}
puts "insertion: $::env(CORNER) [dict size $unannotated] drivers without parasitics in the design"

# List the register and SRAM clock pins of each clock
set sinks [dict create]
foreach clock {clk ring_clk} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    set listed [dict create]
    foreach pin $pins {
        dict set listed [get_full_name $pin] 1
    }
    if {$clock eq "clk"} {
        foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
            set pin [get_pins [get_full_name $inst]/clk]
            if {![dict exists $listed [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    dict set sinks $clock $pins
}

# Write early and late arrival with the constraints' derates, then without them
set report [open $::env(OUT) w]
foreach derate {ocv nominal} {
    if {$derate eq "nominal"} {
        unset_timing_derate
    }
    dict for {clock pins} $sinks {
        set count 0
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $report "$derate $clock $early $late $cell [get_full_name $pin]"
            if {$derate eq "ocv"} {
                walk_back $pin
            }
            incr count
        }
        puts "insertion: $::env(CORNER) $derate $clock $count sinks"
    }
}
puts $report "walked [dict size $walked] bare $bare"
close $report
puts "insertion: $::env(CORNER) [dict size $walked] clock nets walked, $bare without parasitics"
puts "insertion: $::env(CORNER) arrivals written"
