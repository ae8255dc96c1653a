# Leakage recovery by threshold swap

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set work $::env(WORK)
set block [ord::get_db_block]
set db [ord::get_db]
set step $::env(STEP)

# Steps: start (extraction and candidates), swap (the passes) and undo (start masters again)
proc say {text} {
    puts "leakage: $text"
    flush stdout
}

# Threshold of a master and its twin in another threshold
proc flavour {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return {}
}

# A twin shares the footprint and pins, or it is no twin
proc twin_master {master vt} {
    set parts [flavour [$master getName]]
    if {$parts eq ""} { return "NULL" }
    set twin [$::db findMaster "[lindex $parts 0]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} { return "NULL" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "NULL" }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set twin_pins {}
    foreach mterm [$twin getMTerms] { lappend twin_pins [$mterm getName] }
    if {[lsort $pins] ne [lsort $twin_pins]} { return "NULL" }
    if {[get_lib_cells -quiet [$twin getName]] eq ""} { return "NULL" }
    return $twin
}

# The database escapes the brackets of bus bits in names, the timer does not
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc swap_to {name master_name} {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] eq $master_name} { return }
    replace_cell $name $master_name
}

if {$step eq "start"} {
    # The wires do not change, so one extraction serves every session of the stage
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $work/start.spef
    say "start parasitics written"

    # Cells that stay as they are: the clock network, the scan_en tree, hold buffers, and the
    # cones of the ports and of the SRAMs
    proc is_boundary {master} {
        return [regexp {^(SDF|DFF|ICG|DLL|DHL|fakeram)} $master]
    }
    set kept {}
    proc walk_forward {nets reason} {
        upvar kept kept
        set seen {}
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![dict exists $kept [$inst getName]]} {
                    dict set kept [$inst getName] $reason
                }
                if {[is_boundary [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    proc walk_backward {nets reason} {
        upvar kept kept
        set seen {}
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set inst [$iterm getInst]
                if {![dict exists $kept [$inst getName]]} {
                    dict set kept [$inst getName] $reason
                }
                if {[is_boundary [[$inst getMaster] getName]]} continue
                foreach in [$inst getITerms] {
                    if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL"
                        && [[$in getNet] getSigType] in {SIGNAL RESET}} {
                        lappend nets [$in getNet]
                    }
                }
            }
        }
    }
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk ring_clk scan_en}} {
            lappend inputs $net
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs $net
        }
    }
    walk_forward $inputs port
    walk_backward $outputs port
    set sram_out {}
    set sram_in {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend sram_out $net
            } elseif {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "clk"} {
                lappend sram_in $net
            }
        }
    }
    walk_forward $sram_out sram
    walk_backward $sram_in sram

    # Leakage of each instance at the corner, for the order of the swaps
    with_output_to_variable power { report_power -instances [get_cells *] -digits 12 }
    set leakage {}
    foreach line [split $power "\n"] {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
            dict set leakage [lindex $line 4] [lindex $line 2]
        }
    }

    set writer [open $work/candidates.tsv w]
    puts $writer "instance\tmaster\tleakage_w\tstatus"
    set counts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set parts [flavour [$master getName]]
        if {$parts eq "" || [lindex $parts 1] eq "R"} continue
        set timer_name [string map {\\ ""} $name]
        if {![dict exists $leakage $timer_name]} {
            error "leakage: $name ([$master getName]) has no leakage line, so it could be neither swapped nor kept"
        }
        set status candidate
        set clock_net 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$net getSigType] eq "CLOCK"} {
                set clock_net 1
            }
        }
        if {[string match ICG* [$master getName]] || [regexp {^(clkbuf|clkload|cts)} $name] || $clock_net} {
            set status clock
        } elseif {[string match scan_enable_* $name]} {
            set status scan_en
        } elseif {[string match hold* $name]} {
            set status hold
        } elseif {[string match TIE* [$master getName]]} {
            set status tie
        } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            set status fill
        } elseif {[dict exists $kept $name]} {
            set status [dict get $kept $name]
        } elseif {[twin_master $master R] eq "NULL"} {
            set status no_twin
        }
        dict incr counts "[lindex $parts 1] $status"
        puts $writer "$name\t[$master getName]\t[dict get $leakage $timer_name]\t$status"
    }
    close $writer
    dict for {key count} $counts {
        say "cells $key: $count"
    }
    exit 0
}

read_spef $work/start.spef

if {$step eq "undo"} {
    # Give each named instance its start master again
    set start {}
    set reader [open $work/swaps.tsv]
    gets $reader
    while {[gets $reader line] >= 0} {
        lassign [split $line "\t"] name from to
        dict set start $name $from
    }
    close $reader
    set undone 0
    set reader [open $::env(UNDO)]
    while {[gets $reader name] >= 0} {
        if {$name eq "" || ![dict exists $start $name]} continue
        swap_to $name [dict get $start $name]
        dict unset start $name
        incr undone
    }
    close $reader
    set writer [open $work/swaps.tsv w]
    puts $writer "instance\tfrom\tto"
    dict for {name from} $start {
        puts $writer "$name\t$from\t[[[$block findInst $name] getMaster] getName]"
    }
    close $writer
    say "undo: $undone instances given their start master, [dict size $start] swaps kept"
    report_power
write_db $::env(OUT_ODB)
    exit 0
}

# STEP=swap
# Slacks are in the constraints' unit, ps
set floor $::env(FLOOR_PS)
set guard $::env(GUARD_PS)
set batch_size $::env(BATCH)
set tolerance 0.05

# Endpoints below the floor at the start keep their start slack as their bound
proc paths_below {limit} {
    return [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
set bound {}
foreach path [paths_below $floor] {
    dict set bound [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
say [format "start: worst setup %.1f ps, %d endpoints below the floor of %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [dict size $bound] $floor]

proc violations {} {
    set found {}
    foreach path [paths_below $::floor] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set limit $::floor
        if {[dict exists $::bound $endpoint]} {
            set limit [dict get $::bound $endpoint]
        }
        if {[get_property $path slack] < $limit - $::tolerance} {
            lappend found $path
        }
    }
    return $found
}

# Swaps of a batch on a path, or with BESIDE, beside it: cells that share a net with one of the
# path's cells (loads of its nets, drivers of its side inputs, flops on the clock leaves of its
# registers)
proc batch_cells_on {path batch {beside 0}} {
    set found {}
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
    dict for {name cell} $cells {
        if {[dict exists $batch $name]} {
            dict set found $name 1
        }
        if {!$beside} continue
        foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]] {
            foreach other [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                set other_name [db_name [get_full_name $other]]
                if {[dict exists $batch $other_name]} {
                    dict set found $other_name 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Cells in the combinational fan-in of an endpoint pin, back to and with the registers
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

# Candidates and their leakage
set candidates {}
set reader [open $work/candidates.tsv]
gets $reader
while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] name master leakage status
    if {$status eq "candidate"} {
        dict set candidates $name $leakage
    }
}
close $reader
set start_master {}
dict for {name leakage} $candidates {
    dict set start_master $name [[[$block findInst $name] getMaster] getName]
}
say "[dict size $candidates] candidates"

proc worst_slack_of {name} {
    set worst 1e6
    foreach pin [get_pins -quiet $name/*] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set total_kept 0
foreach {from to} {SL L L R} {
    set tried {}
    set attempts {}
    set pass_kept 0
    while 1 {
        # Candidates of this threshold with slack above the floor and the guard, largest leakage first
        set ready {}
        dict for {name leakage} $candidates {
            if {[dict exists $tried $name]} continue
            set inst [$block findInst $name]
            set parts [flavour [[$inst getMaster] getName]]
            if {[lindex $parts 1] ne $from} continue
            if {[worst_slack_of $name] < $floor + $guard} {
                dict set tried $name 1
                continue
            }
            lappend ready [list $leakage $name]
        }
        if {[llength $ready] == 0} break
        set ready [lsort -real -decreasing -index 0 $ready]
        set batch {}
        foreach item [lrange $ready 0 [expr {$batch_size - 1}]] {
            set name [lindex $item 1]
            set inst [$block findInst $name]
            set twin [twin_master [$inst getMaster] $to]
            if {$twin eq "NULL"} {
                dict set tried $name 1
                continue
            }
            dict set batch $name [[$inst getMaster] getName]
            replace_cell $name [$twin getName]
        }
        set undone 0
        set rounds 0
        while 1 {
            set found [violations]
            if {[llength $found] == 0} break
            incr rounds
            # Take back, on each path below its bound, the batch's swap that saves least
            set undo {}
            foreach path $found {
                set cheapest ""
                set names [batch_cells_on $path $batch]
                if {[llength $names] == 0} {
                    set names [batch_cells_on $path $batch 1]
                }
                foreach name $names {
                    if {[dict exists $undo $name]} {
                        set cheapest ""
                        break
                    }
                    if {$cheapest eq "" || [dict get $::candidates $name] < [dict get $::candidates $cheapest]} {
                        set cheapest $name
                    }
                }
                if {$cheapest ne ""} {
                    dict set undo $cheapest 1
                }
            }
            if {[dict size $undo] == 0} {
                # No swap of the batch lies on or beside the paths: a swap further back in the
                # endpoints' fan-in moved them, through a slew at a side input. Take back the
                # batch's swaps in those fan-in cones.
                foreach path $found {
                    foreach name [fanin_cells [get_property $path endpoint]] {
                        if {[dict exists $batch $name]} {
                            dict set undo $name 1
                        }
                    }
                }
            }
            if {[dict size $undo] == 0} {
                # Nothing of the batch in the cones either: take the whole batch back
                foreach name [dict keys $batch] {
                    dict set undo $name 1
                }
            }
            foreach name [dict keys $undo] {
                swap_to $name [dict get $batch $name]
                dict unset batch $name
                incr undone
                dict incr attempts $name
                if {[dict get $attempts $name] >= $::env(ATTEMPTS)} {
                    dict set tried $name 1
                }
            }
        }
        set kept [dict size $batch]
        incr pass_kept $kept
        say [format "%s to %s: batch of %d, %d kept, %d undone in %d rounds, worst setup %.1f ps" $from $to \
            [expr {$kept + $undone}] $kept $undone $rounds [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {$kept < 0.01 * ($kept + $undone)} break
    }
    say "$from to $to: $pass_kept swaps kept"
    incr total_kept $pass_kept
}

# Every instance whose master differs from the start
set writer [open $work/swaps.tsv w]
puts $writer "instance\tfrom\tto"
set swapped 0
dict for {name master} $start_master {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts $writer "$name\t$master\t$now"
        incr swapped
    }
}
close $writer
say [format "swap: %d instances swapped, worst setup %.1f ps, %d endpoints below their bound" $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [llength [violations]]]
report_power
write_db $::env(OUT_ODB)
