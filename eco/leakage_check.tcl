# Leakage recovery check, one mode and corner

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORK)/start.spef
set block [ord::get_db_block]
set check $::env(CHECK)
set delay [expr {$::env(DELAY) eq "setup" ? "max" : "min"}]
set bound_ps $::env(BOUND_PS)
set tolerance 0.05

proc say {text} {
    puts "leakage check $::check: $text"
    flush stdout
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Endpoints below the bound, with their slack
proc paths_below {limit} {
    return [find_timing_paths -path_delay $::delay -slack_max $limit -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
}
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]

# Record the start layout's endpoints below the bound
if {$::env(STEP) eq "start"} {
    set writer [open $::env(WORK)/start_$check.tsv w]
    set count 0
    foreach path [paths_below $bound_ps] {
        puts $writer "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
        incr count
    }
    close $writer
    say [format "start: worst %s %.1f ps, %d endpoints below %.1f ps" $::env(DELAY) $worst $count $bound_ps]
    exit 0
}

# Compare with the start: an endpoint may fall to the bound, or not at all where it started below
set start {}
set reader [open $::env(WORK)/start_$check.tsv]
while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] endpoint slack
    dict set start $endpoint $slack
}
close $reader
set swapped {}
set reader [open $::env(WORK)/swaps.tsv]
gets $reader
while {[gets $reader line] >= 0} {
    dict set swapped [lindex [split $line "\t"] 0] 1
}
close $reader

# Swapped cells on a path, else beside it, else in the endpoint's fan-in
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            dict set cells [db_name [get_full_name $cell]] $cell
        }
    }
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
        dict set cells [db_name [get_full_name $cell]] $cell
    }
    return $cells
}

proc fanin_cells {pin} {
    set found {}
    set net [$::block findNet [db_name [get_full_name [get_nets -quiet -of_objects $pin]]]]
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            dict set found [$inst getName] 1
            if {[regexp {^(SDF|DFF|ICG|DLL|DHL|fakeram)} [[$inst getMaster] getName]]} continue
            foreach in [$inst getITerms] {
                if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
                    lappend nets [$in getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set undo {}
set misses 0
set untraced 0
foreach path [paths_below $bound_ps] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set limit $bound_ps
    if {[dict exists $start $endpoint]} {
        set limit [dict get $start $endpoint]
    }
    set slack [get_property $path slack]
    if {$slack >= $limit - $tolerance} continue
    incr misses
    if {$misses <= 5} {
        say [format "%s at %.2f ps, bound %.2f ps" $endpoint $slack $limit]
    }
    set cells [path_cells $path]
    set names {}
    dict for {name cell} $cells {
        if {[dict exists $swapped $name]} {
            lappend names $name
        }
    }
    if {[llength $names] == 0} {
        dict for {name cell} $cells {
            foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
                foreach other [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                    set other_name [db_name [get_full_name $other]]
                    if {[dict exists $swapped $other_name]} {
                        lappend names $other_name
                    }
                }
            }
        }
    }
    if {[llength $names] == 0} {
        foreach name [fanin_cells [get_property $path endpoint]] {
            if {[dict exists $swapped $name]} {
                lappend names $name
            }
        }
    }
    if {[llength $names] == 0} {
        incr untraced
    }
    foreach name $names {
        dict set undo $name 1
    }
}

# Write the swaps to take back
set writer [open $::env(UNDO) w]
foreach name [dict keys $undo] {
    puts $writer $name
}
close $writer
say [format "worst %s %.1f ps, %d endpoints below their bound, %d swaps to take back, %d untraced" \
    $::env(DELAY) $worst $misses [dict size $undo] $untraced]
if {$untraced > 0} {
    error "leakage check $check: $untraced endpoints below their bound with no swap in their reach"
}
