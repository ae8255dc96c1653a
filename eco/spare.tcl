# Spare cells and crossing hold chains on a routed layout

source [file dirname [info script]]/spare_edit.tcl
read_db $::env(START_ODB)
set block [ord::get_db_block]
set work $::env(WORK)

# Take the fillers out, and start the incremental global route before any edit
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -start_incremental

# Place the spares and ties, and tie every spare input low
set cells 0
set ties 0
set reader [open $::env(PLAN)]
while {[gets $reader line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            make_cell {*}[lrange $fields 1 5]
            incr cells
        }
        tie {
            lassign [lrange $fields 1 3] tie name pin
            set net [$block findNet ${tie}_net]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${tie}_net]
                [[$block findInst $tie] findITerm L] connect $net
            }
            [[$block findInst $name] findITerm $pin] connect $net
            incr ties
        }
    }
}
close $reader
puts "spare: $cells cells placed, $ties spare inputs tied"

# Add the hold chains at the crossing endpoints
set spots [read_spots $::env(PLAN)]
set touched {}
set chained 0
set reader [open $::env(SIZES)]
while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] index pin count
    for {set number 1} {$number <= $count} {incr number} {
        set net [add_hold_cell $pin $index $number {*}[lindex [dict get $spots $index] [expr {$number - 1}]] $::env(HOLD_CELL)]
        if {$number == 1} {
            dict set touched $net 1
        }
        incr chained
    }
}
close $reader
puts "spare: $chained hold cells on [dict size $touched] split nets"
check_placement -verbose
write_db $work/1_place.odb

# Take up the split nets' wires and route them with the new nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set writer [open $work/touched.txt w]
puts $writer [join [lsort [dict keys $touched]] "\n"]
close $writer
global_route -end_incremental -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1

# Repair antennas on the new wires, then put the fillers back
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "spare: antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas
    detailed_route -output_drc $work/route_drc.rpt -verbose 1
}
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

set violations 0
if {[file exists $work/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $work/route_drc.rpt]]]]
}
puts "spare: $violations router violations"
if {$violations > 0} {
    utl::error FLW 345 "$violations router violations after the spare placement"
}
write_db $work/2_route.odb
