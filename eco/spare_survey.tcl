# Clock insertion and domain crossings

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set label $::env(LABEL)

proc say {text} {
    puts "spare survey $::label: $text"
    flush stdout
}

# Insertion of each tree at its registers and SRAM clock pins
foreach clock {clk ring_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {$clock eq "clk"} {
        foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
            lappend pins [get_pins [get_full_name $inst]/clk]
        }
    }
    set late {}
    set early {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            utl::error FLW 330 "no clock arrival at [get_full_name $pin]"
        }
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    say [format "insertion %s %d pins late %.1f to %.1f ps, early %.1f to %.1f ps, spread %.1f ps" $clock [llength $pins] \
        [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] [expr {[lindex $late end] - [lindex $early 0]}]]
}

# Every crossing endpoint in both directions, with its worst path
set writer [open $::env(OUT) w]
puts $writer "kind\tfrom\tto\tendpoint\tstartpoint\tslack_ps"
foreach kind {min max} {
    foreach {from to} {ring_clk clk clk ring_clk} {
        set paths [find_timing_paths -path_delay $kind -from [all_registers -clock $from] -to [all_registers -clock $to] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set slacks {}
        foreach path $paths {
            set slack [get_property $path slack]
            lappend slacks $slack
            puts $writer [format "%s\t%s\t%s\t%s\t%s\t%.2f" $kind $from $to [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] $slack]
        }
        if {[llength $slacks] == 0} {
            if {[info exists ::env(TIMED_CROSSINGS)]} {
                utl::error FLW 331 "no $kind paths from $from to $to"
            }
            say "$kind $from to $to: untimed"
            continue
        }
        set slacks [lsort -real $slacks]
        say [format "%s %s to %s: %d endpoints, worst %.1f ps, best %.1f ps" $kind $from $to [llength $slacks] \
            [lindex $slacks 0] [lindex $slacks end]]
    }
}
close $writer

# Worst setup and hold over every endpoint, against the bounds given
foreach {kind bound} [list max [expr {[info exists ::env(SETUP_BOUND_PS)] ? $::env(SETUP_BOUND_PS) : ""}] \
        min [expr {[info exists ::env(HOLD_BOUND_PS)] ? $::env(HOLD_BOUND_PS) : ""}]] {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    say [format "worst %s slack %.1f ps at %s" [dict get {max setup min hold} $kind] $slack [get_full_name [get_property $worst endpoint]]]
    if {$bound ne "" && $slack < $bound} {
        utl::error FLW 332 "worst [dict get {max setup min hold} $kind] slack $slack ps is below $bound ps"
    }
}

# Slew and load limits of the libraries on every pin
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
say "pins over their slew limit $slews, over their load limit $loads"
if {[info exists ::env(ELECTRICAL)] && $slews + $loads > 0} {
    report_check_types -max_slew -max_capacitance -violators
    utl::error FLW 333 "$slews pins over their slew limit and $loads over their load limit"
}
