# Metal-only edits on a routed layout

read_db $::env(START_ODB)
set block [ord::get_db_block]
set work $::env(WORK)

proc find_iterm {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 350 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 351 "no pin $inst_name/$pin"
    }
    return $iterm
}

# Start the incremental global route before any edit
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -start_incremental

# Rewire the pins of the edit list; every cell keeps its place
set touched {}
set edits 0
set reader [open $::env(EDITS)]
while {[gets $reader line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} {
                utl::error FLW 352 "net [lindex $fields 1] exists"
            }
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign [lrange $fields 1 3] inst_name pin net_name
            set iterm [find_iterm $block $inst_name $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                utl::error FLW 353 "no net $net_name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        open {
            lassign [lrange $fields 1 2] inst_name pin
            set iterm [find_iterm $block $inst_name $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
        }
        default {
            utl::error FLW 354 "unknown edit $line"
        }
    }
    incr edits
}
close $reader
puts "metal: $edits edits on [dict size $touched] nets"

# Take up the touched nets' wires, and drop nets left without a pin
set writer [open $work/touched.txt w]
puts $writer [join [lsort [dict keys $touched]] "\n"]
close $writer
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "metal: net $name has no pin left, removed"
        odb::dbNet_destroy $net
    }
}
write_db $work/1_edit.odb

# Route the touched nets. A diode would be a new cell, so an antenna violation fails the stage.
global_route -end_incremental -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "metal: $antennas antenna violations"
if {$antennas > 0} {
    utl::error FLW 356 "$antennas antenna violations after the metal edits"
}
check_placement -verbose

set violations 0
if {[file exists $work/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $work/route_drc.rpt]]]]
}
puts "metal: $violations router violations"
if {$violations > 0} {
    utl::error FLW 355 "$violations router violations after the metal edits"
}
write_db $work/2_route.odb
