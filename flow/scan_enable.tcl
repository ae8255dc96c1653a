# Scan enable tree

set block [ord::get_db_block]
set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set leaf_fanout 40
set branch_fanout 16

# Split loads in half across their longer side until each group fits one buffer
proc enable_groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [enable_groups [lrange $sorted 0 $half-1] $fanout] [enable_groups [lrange $sorted $half end] $fanout]
}

# Start below the port buffer
set root [[$block findBTerm scan_en] getNet]
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [[[$iterm getInst] findITerm Y] getNet]
    }
}

# Collect the enable pins behind any buffers and inverter pairs that placement put on the way,
# and take those cells down
set loads {}
set buffers {}
set pending [list $root 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
            lappend buffers $inst
            continue
        }
        if {$inverted} {
            utl::error FLW 231 "[$inst getName] takes scan_en inverted"
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
}
foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $root
}
foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
puts "scan: scan_en reaches [llength $loads] enable pins, [llength $buffers] earlier buffers removed"

# Build the tree level by level, a buffer at the middle of each group
set level 0
set fanout $leaf_fanout
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [enable_groups $loads $fanout] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $enable_buffer $name]
        set net [odb::dbNet_create $block ${name}_net]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan: scan_en level $level has $index buffers"
    set loads $next
    set fanout $branch_fanout
    incr level
}

# Join the new buffers to the supplies
global_connect

# Hold every port net other than the clocks, so that the repairs before routing, which take
# out buffers to save area, keep a buffer between each port and the logic
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk} || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    incr held
}
puts "ports: $held port nets held"
