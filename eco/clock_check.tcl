# Clock leaf swap check, one mode and corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set check $::env(CHECK)
set kind $::env(DELAY)
set bound_ps $::env(BOUND_PS)
set tolerance 0.05

proc say {text} {
    puts "clock check $::check: $text"
    flush stdout
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The buffer that drives the clock pin of a register or SRAM, or none for a port
proc leaf_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set inst [$::block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        return [[$driver getInst] getName]
    }
    return ""
}

# Swapped leaves on the same branch net as the leaf or gate that clocks a pin: they unload the
# branch, so the pin's clock comes earlier even where its own leaf was taken back
proc siblings_of {pin} {
    set found {}
    set leaf [leaf_of $pin]
    if {$leaf eq ""} { return $found }
    foreach iterm [[$::block findInst $leaf] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set name [[$load getInst] getName]
            if {[dict exists $::swapped $name]} {
                lappend found $name
            }
        }
    }
    return $found
}

# Clock pins of every register and SRAM, with their slew
proc sink_slews {} {
    set slews {}
    foreach clock {clk ring_clk} {
        set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
        if {$clock eq "clk"} {
            foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
                lappend pins [get_pins [get_full_name $inst]/clk]
            }
        }
        foreach pin $pins {
            dict set slews [get_full_name $pin] [list $pin [get_property $pin slew_max]]
        }
    }
    return $slews
}

# Items below their bound: endpoints with their slack, or sinks with their slew
proc items {} {
    set found {}
    if {$::kind eq "slew"} {
        dict for {name entry} [sink_slews] {
            lassign $entry pin slew
            if {$slew > $::bound_ps} {
                dict set found $name [list $slew $pin]
            }
        }
        return $found
    }
    set delay [expr {$::kind eq "setup" ? "max" : "min"}]
    foreach path [find_timing_paths -path_delay $delay -slack_max $::bound_ps -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path]
    }
    return $found
}

# Record the start layout's items past the bound
if {$::env(STEP) eq "start"} {
    set writer [open $::env(WORK)/start_$check.tsv w]
    set found [items]
    dict for {name entry} $found {
        puts $writer "$name\t[lindex $entry 0]"
    }
    close $writer
    say [format "start: %d items past %.1f ps" [dict size $found] $bound_ps]
    exit 0
}

# Compare with the start, and take back a leaf for each item past its bound
set start {}
set reader [open $::env(WORK)/start_$check.tsv]
while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] name value
    dict set start $name $value
}
close $reader
set swapped {}
set reader [open $::env(WORK)/swaps.tsv]
gets $reader
while {[gets $reader line] >= 0} {
    dict set swapped [lindex [split $line "\t"] 0] 1
}
close $reader

set undo {}
set misses 0
set untraced 0
dict for {name entry} [items] {
    lassign $entry value object
    if {$kind eq "slew"} {
        set limit [expr {[dict exists $start $name] ? [dict get $start $name] : $bound_ps}]
        if {$value <= $limit + $tolerance} continue
        set order [list [leaf_of $object]]
    } else {
        set limit [expr {[dict exists $start $name] ? [dict get $start $name] : $bound_ps}]
        if {$value >= $limit - $tolerance} continue
        set launch [get_property $object startpoint]
        set capture [get_property $object endpoint]
        set ends [expr {$kind eq "setup" ? [list $launch $capture] : [list $capture $launch]}]
        set order [list [leaf_of [lindex $ends 0]] [leaf_of [lindex $ends 1]]]
    }
    incr misses
    if {$misses <= 5} {
        say [format "%s at %.2f ps, bound %.2f ps" $name $value $limit]
    }
    set taken ""
    foreach leaf $order {
        if {$leaf ne "" && [dict exists $swapped $leaf]} {
            set taken $leaf
            break
        }
    }
    set siblings {}
    if {$taken eq "" && $kind ne "slew"} {
        set siblings [concat [siblings_of $launch] [siblings_of $capture]]
    }
    if {$taken eq "" && [llength $siblings] == 0} {
        incr untraced
        say "$name has no swapped leaf at either end"
    } elseif {$taken ne ""} {
        dict set undo $taken 1
    } else {
        foreach name $siblings {
            dict set undo $name 1
        }
    }
}

set writer [open $::env(UNDO) w]
foreach name [dict keys $undo] {
    puts $writer $name
}
close $writer
say [format "%d items past their bound, %d leaves to take back, %d untraced" $misses [dict size $undo] $untraced]
if {$untraced > 0} {
    error "clock check $check: $untraced items past their bound with no swapped leaf"
}
