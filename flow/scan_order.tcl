# Scan chains reordered by clock branch, once the clock tree is built
#
# A shift path has no logic, so its hold slack is the flop's clock-to-output less the hold
# check, the uncertainty, the repair margin and whatever the two clock paths do not share.
# Flops on one leaf net share their whole clock path; flops on two leaves of one buffer share
# all of it but the last stage. The chains therefore follow the built tree: its nets are walked
# depth first from the clock port, the flops of each leaf net follow each other, and the
# branches of each net are taken nearest first from where the chain stands, so that the scan
# wire stays short. The walk passes each clock gate's subtree whole, so flops that share a gate
# follow each other too. The core domain's walk is cut into 15 chains whose lengths differ by
# one flop at most; the ring domain's walk is chain 15. A synchronizer's first stage is followed
# by its second, which shifts from its own D net as the stitching left it.
#
# Reads: the stitched chains of the scan stage ($::env(SCAN_DIR)/chains.txt), for the nets
# that lead from each scan input port and the cells that drive each scan output port.
# Writes: $::env(SCAN_ORDER_DIR)/chains.txt in the scan stage's format.

namespace eval scan_order {
    variable block [ord::get_db_block]
    variable position {}
    variable centroid {}
    variable flop_names {}
    variable followers {}
    variable seconds {}
}

# Centre of an instance, in database units
proc scan_order::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Output net of a clock cell: a buffer's Y or a clock gate's GCLK
proc scan_order::clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $master]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

# Children of a clock net: the scan flops on it (second stages left out) and the clock cells
# that it drives, each with the centre of the flops below it. Other loads (the SRAM clock pins
# are held off the tree at this point) are counted.
proc scan_order::children {net} {
    variable seconds
    set flops {}
    set cells {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            if {![dict exists $seconds [$inst getName]]} {
                lappend flops $inst
            }
        } elseif {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
            lappend cells $inst
        } else {
            incr other
        }
    }
    list $flops $cells $other
}

# Centre of the flops below a clock net, with their count, computed once for each net
proc scan_order::net_centroid {net} {
    variable centroid
    set name [$net getName]
    if {[dict exists $centroid $name]} {
        return [dict get $centroid $name]
    }
    lassign [children $net] flops cells
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst $flops {
        lassign [center $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    foreach inst $cells {
        set output [clock_output $inst]
        if {$output eq "NULL"} continue
        lassign [net_centroid $output] x y n
        if {$n == 0} continue
        set sx [expr {$sx + $x * $n}]
        set sy [expr {$sy + $y * $n}]
        incr count $n
    }
    if {$count == 0} {
        set result [list 0 0 0]
    } else {
        set result [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
    }
    dict set centroid $name $result
    return $result
}

# Flops of one leaf, nearest neighbour first from the cursor, then shortened
proc scan_order::order_leaf {flops cursor_name} {
    upvar $cursor_name cursor
    set left {}
    foreach inst $flops {
        lappend left [list $inst [center $inst]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set d [distance $cursor [lindex $item 1]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $left $best] inst point
        lappend order [list $inst $point]
        set cursor $point
        set left [lreplace $left $best $best]
    }

    # Shorten the path by reversing stretches of it (2-opt) while that gains, with its first flop
    # kept, since that one is nearest to where the chain stands, and its end free
    set count [llength $order]
    set better 1
    while {$better} {
        set better 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set before [lindex $order [expr {$i - 1}] 1]
            set first [lindex $order $i 1]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set last [lindex $order $j 1]
                set gain [expr {[distance $before $first] - [distance $before $last]}]
                if {$j < $count - 1} {
                    set after [lindex $order [expr {$j + 1}] 1]
                    set gain [expr {$gain + [distance $last $after] - [distance $first $after]}]
                }
                if {$gain > 0} {
                    set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
                        [lrange $order [expr {$j + 1}] end]]
                    set first [lindex $order $i 1]
                    set better 1
                }
            }
        }
    }
    set cursor [lindex $order end 1]
    return [lmap item $order { lindex $item 0 }]
}

# Depth-first walk of a clock net: its own flops as one group and each clock cell's subtree as
# another, taken nearest first from the cursor
proc scan_order::walk {net cursor_name} {
    upvar $cursor_name cursor
    lassign [children $net] flops cells
    set groups {}
    if {[llength $flops]} {
        set sx 0.0
        set sy 0.0
        foreach inst $flops {
            lassign [center $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend groups [list leaf $flops [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]]
    }
    foreach inst $cells {
        set output [clock_output $inst]
        if {$output eq "NULL"} continue
        lassign [net_centroid $output] x y n
        if {$n == 0} continue
        lappend groups [list tree $output [list $x $y]]
    }
    set order {}
    while {[llength $groups]} {
        set best 0
        set best_distance -1
        set index 0
        foreach group $groups {
            set d [distance $cursor [lindex $group 2]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $groups $best] kind content
        set groups [lreplace $groups $best $best]
        if {$kind eq "leaf"} {
            lappend order {*}[order_leaf $content cursor]
        } else {
            lappend order {*}[walk $content cursor]
        }
    }
    return $order
}

# Stitched chains of the scan stage: order of each chain
proc scan_order::read_chains {path} {
    set chains {}
    set chain -1
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+)$} $line -> chain]} continue
        if {$chain >= 0 && [regexp {^\s+\d+ (\S+)$} $line -> name]} {
            dict lappend chains $chain $name
        }
    }
    close $file
    return $chains
}

proc scan_order::run {} {
    variable block
    variable followers
    variable seconds
    set old [read_chains $::env(SCAN_DIR)/chains.txt]
    if {[dict size $old] != 16} {
        utl::error FLW 241 "the scan stage lists [dict size $old] chains, not 16"
    }

    # Synchronizer pairs
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} {
            set second [$block findInst "$prefix.second_stage$suffix"]
            if {$second eq "NULL"} {
                utl::error FLW 242 "no second stage beside $name"
            }
            dict set followers $name $second
            dict set seconds [$second getName] 1
        }
    }

    # Each chain's head net (what now feeds its first flop's scan input, from the port) and the
    # cell or port that its last flop drives
    set heads {}
    set tails {}
    dict for {chain names} $old {
        set first [$block findInst [lindex $names 0]]
        dict set heads $chain [[$first findITerm SI] getNet]
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 243 "scan_out\[$chain\] has no port buffer"
        }
        dict set tails $chain [[$driver getInst] findITerm A]
    }

    # Walk each clock domain's tree from its port, starting at the scan ports' side of the die
    set walks {}
    set total 0
    foreach clock {clk ring_clk} {
        set cursor [list 0 0]
        set order [walk [[$block findBTerm $clock] getNet] cursor]
        set units {}
        foreach inst $order {
            lappend units $inst
        }
        dict set walks $clock $units
    }

    # Every scan flop must be on a walk
    set listed 0
    dict for {chain names} $old {
        incr listed [llength $names]
    }
    set walked 0
    foreach clock {clk ring_clk} {
        foreach inst [dict get $walks $clock] {
            incr walked [expr {[dict exists $followers [$inst getName]] ? 2 : 1}]
        }
    }
    if {$walked != $listed} {
        utl::error FLW 244 "the clock trees reach $walked scan flops, the chains hold $listed"
    }

    # Cut the core walk into 15 chains of equal length, a synchronizer pair never split
    set core [dict get $walks clk]
    set core_total 0
    foreach inst $core {
        incr core_total [expr {[dict exists $followers [$inst getName]] ? 2 : 1}]
    }
    set base [expr {$core_total / 15}]
    set extra [expr {$core_total % 15}]
    set chains {}
    set current {}
    set length 0
    set chain 0
    foreach inst $core {
        set size [expr {[dict exists $followers [$inst getName]] ? 2 : 1}]
        set goal [expr {$base + ($chain < $extra ? 1 : 0)}]
        if {$chain < 14 && $length + $size > $goal} {
            if {$length < $base} {
                utl::error FLW 245 "chain $chain would end at $length flops, under $base"
            }
            dict set chains $chain $current
            set current {}
            set length 0
            incr chain
        }
        lappend current $inst
        incr length $size
    }
    dict set chains $chain $current
    dict set chains 15 [dict get $walks ring_clk]

    # Take every scan input off its net, except second stages, which shift from their D net
    set emptied {}
    foreach clock {clk ring_clk} {
        foreach inst [dict get $walks $clock] {
            set net [[$inst findITerm SI] getNet]
            if {$net ne "NULL"} {
                dict set emptied [$net getName] 1
            }
            [$inst findITerm SI] disconnect
        }
    }

    # Stitch each chain from its head net to its port buffer, inverting at every flop
    set report [open $::env(SCAN_ORDER_DIR)/chains.txt w]
    puts $report [format "%-6s %-9s %7s %11s  %s" chain clock length inversions "first ... last"]
    set listing {}
    set lengths {}
    foreach chain [lsort -integer [dict keys $chains]] {
        set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
        set previous [dict get $heads $chain]
        set names {}
        set inversions 0
        foreach inst [dict get $chains $chain] {
            [$inst findITerm SI] connect $previous
            lappend names [$inst getName]
            incr inversions
            set last $inst
            if {[dict exists $followers [$inst getName]]} {
                set second [dict get $followers [$inst getName]]
                lappend names [$second getName]
                foreach iterm [[[$second findITerm D] getNet] getITerms] {
                    if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
                        incr inversions
                    }
                }
                incr inversions
                set last $second
            }
            set qn [$last findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $listing]"]
                $qn connect $previous
            }
            lappend listing [$last getName]
        }
        set tail [dict get $tails $chain]
        $tail disconnect
        $tail connect $previous
        puts $report [format "%-6d %-9s %7d %11d  %s ... %s" $chain $clock [llength $names] $inversions \
            [lindex $names 0] [lindex $names end]]
        dict set lengths $chain [llength $names]
        dict set ordered $chain $names
    }
    puts $report ""
    foreach chain [lsort -integer [dict keys $ordered]] {
        puts $report "chain $chain"
        set index 0
        foreach name [dict get $ordered $chain] {
            puts $report [format "  %5d %s" $index $name]
            incr index
        }
    }
    close $report

    # Buffers that fed only the old scan inputs now drive nothing: take them out, and those behind them
    set removed 0
    set nets [dict keys $emptied]
    while {[llength $nets]} {
        set name [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            lappend nets [$input getName]
        }
        incr removed
    }

    puts "scan: reordered by clock branch, [dict size $chains] chains, lengths [join [dict values $lengths] { }], $removed unloaded buffers removed"
}

scan_order::run
