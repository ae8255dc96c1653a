# Clock tree completion

set block [ord::get_db_block]

# Collect the registers of each SRAM wrapper
set wrappers {}
dict for {name net} $::sram_clock_nets {
    dict set wrappers [string range $name 0 [string last . $name]] {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    if {[dict exists $wrappers $prefix] && [string match *macro_address* $name]} {
        dict lappend wrappers $prefix $inst
    }
}

# Give each SRAM a clock buffer of its own beside its pin, fed from the net that feeds the
# leaf buffer of its address registers. That buffer drives one pin where the leaf drives a
# cluster, so the SRAM is clocked ahead of the registers.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
dict for {name net_name} $::sram_clock_nets {
    set prefix [string range $name 0 [string last . $name]]
    set registers [dict get $wrappers $prefix]
    if {![llength $registers]} {
        utl::error FLW 221 "no address registers beside $name"
    }
    set counts {}
    foreach register $registers {
        dict incr counts [[[$register findITerm CLK] getNet] getName]
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set target [$block findNet $leaf]
    foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found x y
    set box [$macro getBBox]
    set gap [expr {2 * $dbu}]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $gap : [$box xMax] + $gap / 4}]
    set buffer_name "[string map {. _ \\ {} [ _ ] _} $name]_clock"
    set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "clock: $name on [$target getName] through $buffer_name, ahead of $leaf"
}
global_connect

# Time the built tree with port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(EZHOU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
