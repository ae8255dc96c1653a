# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the swapped netlist once, without timing, so that chains can follow the cells
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Find the clock port behind a flop, through clock gates and buffers
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the flops by clock domain
set domains {clk {} ring_clk {}}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        utl::error FLW 211 "[$inst getName] is clocked from '$port', which no chain takes"
    }
    dict set flops [$inst getName] $inst
    dict lappend domains $port [$inst getName]
}

# Keep each synchronizer's first stage right ahead of its second, so that it feeds nothing else
set units {clk {} ring_clk {}}
set followers {}
foreach clock {clk ring_clk} {
    foreach name [dict get $domains $clock] {
        if {[regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} {
            set second "$prefix.second_stage$suffix"
            if {![dict exists $flops $second] || [lsearch -exact [dict get $domains $clock] $second] < 0} {
                utl::error FLW 212 "no second stage in the domain of $name"
            }
            dict set followers $name $second
        }
    }
    set seconds [dict values $followers]
    foreach name [dict get $domains $clock] {
        if {$name in $seconds} continue
        dict lappend units $clock $name
    }
}

# Order a set of units up the west half of their box and back down the east half
proc scan_serpentine {names flops followers} {
    set band [expr {4 * 270}]
    set points {}
    foreach name $names {
        lassign [scan_center [dict get $flops $name]] x y
        lappend points [list $name $x $y]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach point $points {
        lassign $point name x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $name $row $key]
        } else {
            lappend down [list $name $row [expr {-$key}]]
        }
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $up]] {
        lappend order [lindex $item 0]
    }
    foreach item [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $down]] {
        lappend order [lindex $item 0]
    }
    set chain {}
    foreach name $order {
        lappend chain $name
        if {[dict exists $followers $name]} {
            lappend chain [dict get $followers $name]
        }
    }
    return $chain
}

# Cut the core domain into slabs of equal flop count from west to east, one chain a slab
set core_chains 15
set core_units [dict get $units clk]
set sorted [lsort -integer -index 1 [lmap name $core_units {
    list $name [lindex [scan_center [dict get $flops $name]] 0]
}]]
set total [llength [dict get $domains clk]]
set chains {}
set slab {}
set count 0
set chain 0
foreach item $sorted {
    set name [lindex $item 0]
    lappend slab $name
    incr count [expr {[dict exists $followers $name] ? 2 : 1}]
    if {$chain < $core_chains - 1 && $count >= round(double($total) * ($chain + 1) / $core_chains)} {
        dict set chains $chain [scan_serpentine $slab $flops $followers]
        set slab {}
        incr chain
    }
}
dict set chains $chain [scan_serpentine $slab $flops $followers]
dict set chains 15 [scan_serpentine [dict get $units ring_clk] $flops $followers]

# Net on a pin, made when it has none
proc scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Take the scan outputs off their tie cells
foreach chain [dict keys $chains] {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    $bterm disconnect
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 1 && [llength $drivers] == 1} {
        set buffer [lindex $drivers 0]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            set tie [[lindex [$input getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
        }
    }
}

# Stitch each chain from scan_in to scan_out, inverting at every flop
set report [open $::env(SCAN_DIR)/chains.txt w]
puts $report [format "%-6s %-9s %7s %11s  %s" chain clock length inversions "first ... last"]
set listing {}
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $previous
    }
    set inversions 0
    foreach name $order {
        set inst [dict get $flops $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$name in [dict values $followers]} {
            # A second stage shifts from its own D net, so that the first stage keeps a single load
            $scan_input connect [[$inst findITerm D] getNet]
            foreach iterm [[[$inst findITerm D] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
                    incr inversions
                }
            }
        } else {
            $scan_input connect $previous
        }
        set previous [scan_net [$inst findITerm QN] "scan_chain_${chain}_[llength $listing]"]
        lappend listing $name
        incr inversions
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    set length [llength $order]
    puts $report [format "%-6d %-9s %7d %11d  %s ... %s" $chain $clock $length $inversions [lindex $order 0] [lindex $order end]]
    dict set lengths $chain $length
}
puts $report ""
foreach chain [lsort -integer [dict keys $chains]] {
    puts $report "chain $chain"
    set position 0
    foreach name [dict get $chains $chain] {
        puts $report [format "  %5d %s" $position $name]
        incr position
    }
}
close $report
puts "scan: [dict size $chains] chains, lengths [join [dict values $lengths] { }]"
