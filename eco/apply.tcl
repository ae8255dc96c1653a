# Functional patch of the routed layout

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set out $::env(ECO_DIR)
file mkdir $out

# Read the patch into lists; nothing is built until every line has been read
set gates {}
set connections {}
set registers {}
set reconnections {}
proc eco_gate {name master} {
    lappend ::gates [list $name $master]
}
proc eco_connect {inst pin args} {
    lappend ::connections [list $inst $pin $args]
}
proc eco_register {name master clock data args} {
    lappend ::registers [list $name $master $clock $data $args]
}
proc eco_reconnect {name pin args} {
    lappend ::reconnections [list $name $pin $args]
}
source $::env(PATCH_TCL)
puts "eco: patch of [llength $gates] gates, [llength $registers] registers, [llength $reconnections] rewired pins"

# Nets whose pins change, whose wires are destroyed before routing
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Find or make the layout's net for a reference of the patch
proc layout_net {reference} {
    set block $::block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 301 "the patch reads $name/$pin, which the layout does not have"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::prefix}[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 302 "the patch reads port $name, which the layout does not have"
            }
            set net [$bterm getNet]
        }
        default {
            utl::error FLW 303 "unknown reference $reference"
        }
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 304 "[$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Take the fillers out, and start the incremental global route before any edit
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# Make the gates
set added {}
foreach gate $gates {
    lassign $gate name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 305 "no master $master_name"
    }
    dict set added $name [odb::dbInst_create $block $master $name]
}
foreach connection $connections {
    lassign $connection name pin reference
    connect [dict get $added $name] $pin [layout_net $reference]
}

# Make the registers as scan flops of the synthesized flop's drive and flavour
set new_flops {}
foreach register $registers {
    lassign $register name master_name clock data output
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        utl::error FLW 306 "$name is a $master_name, which has no scan twin"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 307 "register $name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set added $name $inst
    connect $inst D [layout_net $data]
    connect $inst QN [layout_net $output]
    lappend new_flops [list $inst $clock]
}

# Rewire the data pins of the changed registers, keeping the old nets to find dead gates
set emptied {}
foreach reconnection $reconnections {
    lassign $reconnection name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 308 "changed register $name is not in the layout"
    }
    dict set emptied [[[$inst findITerm $pin] getNet] getName] 1
    connect $inst $pin [layout_net $reference]
}

# Remove the gates that now drive nothing, and those behind them
set removed {}
set nets [dict keys $emptied]
while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            touch $input
            lappend nets [$input getName]
        }
    }
    lappend removed [$inst getName]
    set net_name [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched $net_name
}
puts "eco: [llength $removed] dead gates removed"

# Place each new cell at the mean of the pins it connects to. Nets with many pins (reset, clocks,
# scan enable) do not pull, since their loads lie everywhere.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
dict for {name inst} $added {
    dict set position $name {}
}
proc leaf_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# Pull each new flop toward the flops of its clock gate, as strongly as four pins
set anchors {}
foreach entry $new_flops {
    lassign $entry inst clock
    set sum_x 0.0
    set sum_y 0.0
    set sinks [leaf_sinks [layout_net $clock]]
    foreach sink $sinks {
        set point [center $sink]
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    if {[llength $sinks]} {
        dict set anchors [$inst getName] [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name inst} $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 12} continue
            foreach other $pins {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} continue
                if {[dict exists $added $other_name]} {
                    set point [dict get $position $other_name]
                    if {$point eq {}} continue
                } else {
                    set point [center $other_inst]
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {[dict exists $anchors $name]} {
            set point [dict get $anchors $name]
            set sum_x [expr {$sum_x + 4 * [lindex $point 0]}]
            set sum_y [expr {$sum_y + 4 * [lindex $point 1]}]
            incr count 4
        }
        if {$count} {
            dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next $name [dict get $position $name]
        }
    }
    set position $next
}
set unplaced 0
dict for {name inst} $added {
    set point [dict get $position $name]
    if {$point eq {}} {
        incr unplaced
        continue
    }
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} {
    utl::error FLW 309 "$unplaced new cells have no placed neighbour"
}

# Read a high-fanout boundary signal from the branch of its buffer tree nearest to the reader
proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {[string match ${::prefix}* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}
proc distance {point inst} {
    set other [center $inst]
    return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}
set rehomed 0
dict for {name inst} $added {
    set point [center $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[string match ${prefix}* [$net getName]]} continue
        set best $net
        set best_distance 1e18
        foreach candidate [tree_nets $net] {
            foreach other [$candidate getITerms] {
                if {[string match ${prefix}* [[$other getInst] getName]]} continue
                set span [distance $point [$other getInst]]
                if {$span < $best_distance} {
                    set best_distance $span
                    set best $candidate
                }
            }
        }
        if {$best ne $net} {
            connect $inst [[$iterm getMTerm] getName] $best
            incr rehomed
        }
    }
}
puts "eco: $rehomed inputs read from a nearer branch of their buffer tree"

# Legalize the new cells with every start cell locked
foreach name $removed {
    dict unset start_insts $name
}
dict for {name status} $start_insts {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $start_insts {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Clock each new flop from the leaf of its gate that serves the nearest flop under that gate,
# at most two new flops a leaf, so that no leaf's load grows by more than a few percent
set leaf_loads {}
foreach entry $new_flops {
    lassign $entry inst clock
    set root [layout_net $clock]
    set point [center $inst]
    set best NULL
    set best_distance 1e18
    foreach sink [leaf_sinks $root] {
        if {[dict exists $added [$sink getName]]} continue
        set leaf_name [[[$sink findITerm CLK] getNet] getName]
        if {[dict exists $leaf_loads $leaf_name] && [dict get $leaf_loads $leaf_name] >= 2} continue
        set span [distance $point $sink]
        if {$span < $best_distance} {
            set best_distance $span
            set best $sink
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 310 "no flop under [lindex $clock 1] for [$inst getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    connect $inst CLK $leaf
    dict incr leaf_loads [$leaf getName]
    puts [format "eco: %s clocked from %s, beside %s (%.1f um)" [$inst getName] [$leaf getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}

# Read the chains of the start layout
set chains {}
set chain -1
set reader [open $::env(START_CHAINS)]
while {[gets $reader line] >= 0} {
    if {[regexp {^chain ([0-9]+)$} $line -> chain]} {
        dict set chains $chain {}
    } elseif {$chain >= 0 && [regexp {^\s+[0-9]+ (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $reader
if {[dict size $chains] != 16} {
    utl::error FLW 311 "$::env(START_CHAINS) lists [dict size $chains] chains"
}

# Stitch each new flop after the nearest flop of a core chain that stays within 2 flops of the
# shortest, where that flop's output is the next flop's scan input (never inside a synchronizer pair)
set followers {}
foreach entry $new_flops {
    lassign $entry inst clock
    set point [center $inst]
    set best {}
    set best_distance 1e18
    set shortest 1e9
    foreach chain [lsort -integer [dict keys $chains]] {
        if {$chain != 15} {
            set shortest [expr {min($shortest, [llength [dict get $chains $chain]])}]
        }
    }
    foreach chain [lsort -integer [dict keys $chains]] {
        if {$chain == 15 || [llength [dict get $chains $chain]] + 1 > $shortest + 2} continue
        set names [dict get $chains $chain]
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set flop [$block findInst [lindex $names $index]]
            set follower [$block findInst [lindex $names [expr {$index + 1}]]]
            set span [distance $point $flop]
            if {$span >= $best_distance} continue
            set output [[$flop findITerm QN] getNet]
            if {$output eq "NULL" || [[$follower findITerm SI] getNet] ne $output} continue
            set best [list $chain $index $flop $follower]
            set best_distance $span
        }
    }
    if {$best eq {}} {
        utl::error FLW 312 "no chain link for [$inst getName]"
    }
    lassign $best chain index flop follower
    connect $inst SI [[$flop findITerm QN] getNet]
    connect $follower SI [[$inst findITerm QN] getNet]
    connect $inst SE [[$flop findITerm SE] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$inst getName]]
    lappend followers [$follower getName]
    puts [format "eco: %s stitched into chain %d after %s (%.1f um)" [$inst getName] $chain [$flop getName] \
        [expr {$best_distance / 1000.0}]]
}

# Write the chain list in the scan stage's format
set writer [open $::env(ECO_CHAINS) w]
puts $writer [format "%-6s %-9s %7s %11s  %s" chain clock length inversions "first ... last"]
set start_inversions {}
set reader [open $::env(START_CHAINS)]
while {[gets $reader line] >= 0} {
    if {[regexp {^([0-9]+)\s+\S+\s+([0-9]+)\s+([0-9]+)\s} $line -> chain length inversions]} {
        dict set start_inversions $chain [expr {$inversions - $length}]
    }
}
close $reader
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $chain]
    set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set inversions [expr {[llength $names] + [dict get $start_inversions $chain]}]
    puts $writer [format "%-6d %-9s %7d %11d  %s ... %s" $chain $clock [llength $names] $inversions \
        [lindex $names 0] [lindex $names end]]
    lappend lengths [llength $names]
}
puts $writer ""
foreach chain [lsort -integer [dict keys $chains]] {
    puts $writer "chain $chain"
    set index 0
    foreach name [dict get $chains $chain] {
        puts $writer [format "  %5d %s" $index $name]
        incr index
    }
}
close $writer
puts "eco: chain lengths $lengths"

# Join the new cells to the supplies and save the patched placement
global_connect
write_db $out/1_patch.odb

# List what the patch added and removed
set writer [open $out/cells.txt w]
dict for {name inst} $added {
    puts $writer "added $name [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $writer "removed $name"
}
foreach name $followers {
    puts $writer "rewired $name SI"
}
close $writer

# Take up the wires of every touched net and route them again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires taken up"
set writer [open $out/touched.txt w]
puts $writer [join [lsort [dict keys $touched]] "\n"]
close $writer
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair antennas on the new wires, then put the fillers back
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
}
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

set violations 0
if {[file exists $out/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $out/route_drc.rpt]]]]
}
puts "eco: $violations router violations"
if {$violations > 0} {
    utl::error FLW 313 "$violations router violations after the patch"
}
write_db $out/2_route.odb
