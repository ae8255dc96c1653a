# Clock tree survey at one corner: every buffer and clock gate of the clk and ring_clk trees with
# its level, kind, leakage, delay and output slew, then the sinks' insertion, skew and slew and the
# worst setup and hold slack. With SCENARIOS, each named set of swaps is applied in turn (each on
# top of the start masters) and measured the same way.

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

proc say {text} {
    puts "clock survey $::corner: $text"
    flush stdout
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Walk each tree from its port through buffers and clock gates. A buffer's level counts the
# buffers from the port or from the clock gate above it; its group is that gate (or the port).
set buffers {}
set gates {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    set queue [list [list [$bterm getNet] $port 0 $port]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net group level clock
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set sinks {flop 0 gate 0 buffer 0 sram 0 other 0}
                set out_net [[$inst findITerm Y] getNet]
                foreach load [$out_net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_master [[$load getInst] getMaster]
                    set load_name [$load_master getName]
                    if {[string match BUF* $load_name]} {
                        dict incr sinks buffer
                    } elseif {[string match ICG* $load_name]} {
                        dict incr sinks gate
                    } elseif {[$load_master isBlock]} {
                        dict incr sinks sram
                    } elseif {[$load_master isSequential]} {
                        dict incr sinks flop
                    } else {
                        dict incr sinks other
                    }
                }
                if {[dict get $sinks sram] > 0 || [string match *_sram_clock* [$inst getName]]} {
                    set kind sram
                } elseif {[dict get $sinks flop] > 0 && [dict get $sinks buffer] == 0 && [dict get $sinks gate] == 0} {
                    set kind leaf
                } elseif {[dict get $sinks flop] > 0} {
                    set kind mixed
                } elseif {$group eq $clock && $level == 0} {
                    set kind root
                } else {
                    set kind branch
                }
                dict set buffers [$inst getName] [list $clock $group [expr {$level + 1}] $kind $master $sinks]
                lappend queue [list $out_net $group [expr {$level + 1}] $clock]
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                dict set gates [$inst getName] [list $clock $group $level gate $master {}]
                lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] 0 $clock]
            }
        }
    }
}
say "[dict size $buffers] buffers and [dict size $gates] clock gates"

# Leakage of every instance with the default activity
proc leakage_of_all {} {
    with_output_to_variable power { report_power -instances [get_cells *] -digits 12 }
    set leakage {}
    foreach line [split $power "\n"] {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
            dict set leakage [lindex $line 4] [lindex $line 2]
        }
    }
    return $leakage
}

proc twin_of {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base]} { return "" }
    if {[$::db findMaster "${base}_ASAP7_75t_$vt"] eq "NULL"} { return "" }
    return "${base}_ASAP7_75t_$vt"
}

# Rising delay through a cell and the slew at its output
proc cell_timing {name in_pin out_pin} {
    set in [get_pins -quiet $name/$in_pin]
    set out [get_pins -quiet $name/$out_pin]
    set a [get_property $in arrival_max_rise]
    set b [get_property $out arrival_max_rise]
    if {![string is double -strict $a] || ![string is double -strict $b]} {
        return [list NA NA NA]
    }
    return [list [format %.2f [expr {$b - $a}]] [format %.2f [get_property $in slew_max]] \
        [format %.2f [get_property $out slew_max]]]
}

# Write each buffer and gate with its timing, and return the tree's leakage by kind
proc write_tree {file} {
    set leakage [leakage_of_all]
    set writer [open $file w]
    puts $writer "instance\tclock\tgroup\tlevel\tkind\tmaster\tflops\tgates\tbuffers\tsrams\tleakage_w\tdelay_ps\tin_slew_ps\tout_slew_ps"
    set totals {}
    foreach {dictionary in_pin out_pin} [list $::buffers A Y $::gates CLK GCLK] {
        dict for {name info} $dictionary {
            lassign $info clock group level kind master sinks
            set master [[[$::block findInst $name] getMaster] getName]
            set timer_name [string map {\\ ""} $name]
            set power [dict get $leakage $timer_name]
            lassign [cell_timing $timer_name $in_pin $out_pin] delay in_slew out_slew
            set counts [expr {$sinks eq "" ? "\t\t\t" : "[dict get $sinks flop]\t[dict get $sinks gate]\t[dict get $sinks buffer]\t[dict get $sinks sram]"}]
            puts $writer "$timer_name\t$clock\t$group\t$level\t$kind\t$master\t$counts\t$power\t$delay\t$in_slew\t$out_slew"
            dict set totals $kind [expr {[expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}] + $power}]
        }
    }
    close $writer
    set all 0
    dict for {name power} $leakage { set all [expr {$all + $power}] }
    return [list $totals $all]
}

# Arrival and slew at every sink of both trees, SRAM clock pins included
proc sinks_summary {file} {
    set writer [open $file w]
    set summary {}
    foreach clock {clk ring_clk} {
        set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
        if {$clock eq "clk"} {
            foreach inst [get_cells -filter {ref_name =~ fakeram_*} *] {
                lappend pins [get_pins [get_full_name $inst]/clk]
            }
        }
        set late_max -1e9; set late_min 1e9; set slew_max 0; set sram_min 1e9; set sram_max -1e9
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $writer "$clock\t[get_full_name $pin]\t$cell\t$late\t$slew"
            if {$late > $late_max} { set late_max $late }
            if {$late < $late_min} { set late_min $late }
            if {$slew > $slew_max} { set slew_max $slew }
            if {[string match fakeram* $cell]} {
                if {$late > $sram_max} { set sram_max $late }
                if {$late < $sram_min} { set sram_min $late }
            }
        }
        dict set summary $clock [format "insertion %.1f skew %.1f sink_slew %.1f%s" $late_max \
            [expr {$late_max - $late_min}] $slew_max \
            [expr {$clock eq "clk" ? [format " sram %.1f..%.1f" $sram_min $sram_max] : ""}]]
    }
    close $writer
    return $summary
}

proc measure {label} {
    lassign [write_tree $::out/tree_${label}_$::corner.tsv] totals all
    set summary [sinks_summary $::out/sinks_${label}_$::corner.tsv]
    set text [format "%s: leakage all %.4f mW" $label [expr {$all * 1e3}]]
    dict for {kind power} $totals {
        append text [format ", %s %.4f" $kind [expr {$power * 1e3}]]
    }
    say $text
    dict for {clock line} $summary {
        say "$label: $clock $line"
    }
    say [format "%s: worst setup %.1f ps, worst hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Fail the stage where insertion or skew at SS passes its bound
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "start"}]
measure $label
if {[info exists ::env(INSERTION_BOUND_PS)]} {
    set summary [sinks_summary $out/sinks_${label}_$corner.tsv]
    dict for {clock line} $summary {
        regexp {insertion ([-0-9.]+) skew ([-0-9.]+)} $line -> insertion skew
        if {$insertion > $::env(INSERTION_BOUND_PS) || $skew > $::env(SKEW_BOUND_PS)} {
            error "clock survey: $clock insertion $insertion ps or skew $skew ps past the bounds of $::env(INSERTION_BOUND_PS) and $::env(SKEW_BOUND_PS) ps"
        }
    }
    say "$label: insertion and skew within $::env(INSERTION_BOUND_PS) and $::env(SKEW_BOUND_PS) ps"
}
set start_master {}
dict for {name info} [dict merge $buffers $gates] {
    dict set start_master $name [[[$block findInst $name] getMaster] getName]
}

# Scenarios: NAME=kind,kind:VT;... each applied to the start masters
if {[info exists ::env(SCENARIOS)] && $::env(SCENARIOS) ne ""} {
    foreach scenario [split $::env(SCENARIOS) ";"] {
        lassign [split $scenario "="] label rule
        lassign [split $rule ":"] kinds vt
        set kinds [split $kinds ","]
        set swapped 0
        dict for {name info} [dict merge $buffers $gates] {
            set kind [lindex $info 3]
            set master [dict get $start_master $name]
            set target $master
            if {$kind in $kinds || "all" in $kinds} {
                set twin [twin_of $master $vt]
                if {$twin ne ""} { set target $twin }
            }
            if {[[[$block findInst $name] getMaster] getName] ne $target} {
                replace_cell $name $target
            }
            if {$target ne $master} { incr swapped }
        }
        say "$label: $swapped cells on $vt"
        measure $label
    }
}
