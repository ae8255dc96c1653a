# Clock tree completion

# The hook is sourced inside a procedure, so the shared settings are global
global block dbu sram_buffer stage_delay pin_delay
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree with port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(EZHOU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reorder the scan chains along the built tree, before hold is repaired on them
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 222 "no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Collect the registers of each SRAM wrapper
set wrappers {}
dict for {name net} $::sram_clock_nets {
    dict set wrappers [string range $name 0 [string last . $name]] {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    if {[dict exists $wrappers $prefix]} {
        dict lappend wrappers $prefix $inst
    }
}

# Walk up from a clock net to the output of the clock gate above it
proc gate_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# List the buffer and gate inputs below a gate output, skipping the SRAM branches. Inputs on
# the gate output itself are left out, because the gate is weak and slows its whole tree.
proc tree_taps {root} {
    set taps {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *_sram_clock* [$inst getName]]} continue
            if {![string match BUF* $master] && ![string match ICG* $master]} continue
            if {$net ne $root} {
                lappend taps $iterm
            }
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $taps
}

# Slow-corner delay of a branch of buffers from a tap to an SRAM. The first buffer stands
# beside the tap and the last beside the SRAM clock pin, because 25 fF at the end of a long
# wire is slow; the others are spread evenly between them.
set stage_delay 22.0
set pin_delay 6.0
proc branch_delay {length stages offset} {
    set segment [expr {$length / double($stages - 1)}]
    set wire [expr {0.00166 * $segment * $segment + 0.06 * $segment}]
    return [expr {$offset + $stages * $::stage_delay + $::pin_delay + ($stages - 1) * $wire}]
}

# Pick the tap and stage count whose estimated arrival at the SRAM is nearest the target
proc choose_tap {taps pin_x pin_y target offset} {
    set best {}
    foreach tap $taps {
        lassign [$tap getAvgXY] found x y
        set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set arrival [slow_arrival [[$tap getInst] getName]/[[$tap getMTerm] getName]]
        foreach stages {2 3} {
            set estimate [expr {$arrival + [branch_delay $length $stages $offset]}]
            set cost [expr {abs($estimate - $target) + 0.05 * $length + 3.0 * $stages}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $tap $stages $estimate $length]
            }
        }
    }
    return $best
}

# Build a branch from the tap to the SRAM clock pin: the first buffer beside the tap, the
# last beside the pin, the rest along the horizontal run under the bank and then up its channel.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
proc build_branch {name tap stages} {
    set block $::block
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr {2 * $::dbu}]
    set end_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - $gap : [$box xMax] + $gap / 4}]
    lassign [$tap getAvgXY] found tap_x tap_y
    set run [expr {abs($end_x - $tap_x)}]
    set rise [expr {abs($pin_y - $tap_y)}]
    set base "[string map {. _ \\ {} [ _ ] _} $name]_sram_clock"
    set net [$tap getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {($run + $rise) * $stage / double($stages - 1)}]
        if {$along <= $run} {
            set x [expr {$tap_x + ($end_x > $tap_x ? 1 : -1) * $along}]
            set y $tap_y
        } else {
            set x $end_x
            set y [expr {$tap_y + ($pin_y > $tap_y ? 1 : -1) * ($along - $run)}]
        }
        set buffer [odb::dbInst_create $block $::sram_buffer "${base}_$stage"]
        set output [odb::dbNet_create $block "${base}_net_$stage"]
        $output setSigType CLOCK
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
    }
    $pin connect $net
}

proc remove_branch {name} {
    set block $::block
    set base "[string map {. _ \\ {} [ _ ] _} $name]_sram_clock"
    [[$block findInst $name] findITerm clk] disconnect
    for {set stage 0} {[set buffer [$block findInst "${base}_$stage"]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet "${base}_net_$stage"]
    }
}

# Hang each SRAM one stage (40 ps at SS) ahead of the mean arrival at its wrapper registers,
# on the tree below the clock gate of those registers. The branch is chosen by the measured
# arrival at each tap and rebuilt once against the arrival measured at the SRAM.
set lead 40.0
set plans {}
dict for {name net_name} $::sram_clock_nets {
    set prefix [string range $name 0 [string last . $name]]
    set registers [dict get $wrappers $prefix]
    if {![llength $registers]} {
        utl::error FLW 221 "no wrapper registers beside $name"
    }
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [slow_arrival [$register getName]/CLK]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set taps [tree_taps [gate_net [[[lindex $registers 0] findITerm CLK] getNet]]]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    dict set plans $name [list $mean $taps $pin_x $pin_y 0.0]
}
foreach round {1 2} {
    dict for {name plan} $plans {
        lassign $plan mean taps pin_x pin_y offset
        if {$round == 2 && abs([slow_arrival $name/clk] - ($mean - $lead)) <= 8.0} continue
        if {$round == 2} {
            remove_branch $name
        }
        lassign [choose_tap $taps $pin_x $pin_y [expr {$mean - $lead}] $offset] cost tap stages estimate length
        build_branch $name $tap $stages
        dict set plans $name [list $mean $taps $pin_x $pin_y $offset $tap $stages $estimate $length]
    }
    global_connect
    estimate_parasitics -placement
    dict for {name plan} $plans {
        lassign $plan mean taps pin_x pin_y offset tap stages estimate length
        set arrival [slow_arrival $name/clk]
        puts [format "clock: round %d %s on %s, %d stages over %.0f um, registers %.1f ps, SRAM %.1f ps (estimate %.1f)" \
            $round $name [[$tap getNet] getName] $stages $length $mean $arrival $estimate]
        dict set plans $name [lreplace $plan 4 4 [expr {$offset + $arrival - $estimate}]]
    }
}

# Repair setup and hold at both corners, then legalize. Of the kit's buffers and hold cells,
# HB4xp67 in RVT gives the most delay per area at FF (41.5 ps for 0.102 um2 into 1 fF, against
# 17 ps for 0.073 um2 of BUFx2): hold repair may take it beside the buffers.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
check_placement -verbose
