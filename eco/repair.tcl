# Timing repair of the patched layout

# Load both corners and the routed patch
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_DIR)/2_route.odb
set ::clock_tree_built 1
read_sdc $::env(EZHOU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(ECO_DIR)
set block [ord::get_db_block]
file delete $out/repair_drc.rpt

# Extract the routed wires and give the same parasitics to each corner
proc extract_wires {name} {
    set spef $::env(ECO_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_slack {stage} {
    puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

extract_wires patched
report_slack patched

# Only the patch may change: its own cells and the nets that it touched. Every other cell and
# net is held, so the repair cannot move, resize or buffer the rest of the layout.
set patch_cells {}
set reader [open $out/cells.txt]
while {[gets $reader line] >= 0} {
    if {[lindex $line 0] eq "added"} {
        lappend patch_cells [lindex $line 1]
    }
}
close $reader
set patch_nets {}
set reader [open $out/touched.txt]
while {[gets $reader line] >= 0} {
    if {$line ne "" && [$block findNet $line] ne "NULL"} {
        lappend patch_nets $line
    }
}
close $reader
foreach name $patch_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend patch_nets [$net getName]
        }
    }
}
set patch_nets [lsort -unique $patch_nets]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $patch_cells]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $patch_nets]
puts "eco: repair limited to [llength $patch_cells] cells and [llength $patch_nets] nets"

# Hold is repaired to the layout flow's 10 ps. Setup is repaired to the ECO's own margin, its
# sign-off target less the smallest gap seen between sign-off and this extraction.
set hold_margin 10
set setup_margin $::env(ECO_SETUP_MARGIN)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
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
repair_design
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin $setup_margin -verbose

# Release the hold on the rest of the layout, which the database would otherwise keep
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Legalize what the repair added or resized, with every other cell locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [lsearch -exact $patch_cells $name] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $start_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# Take up the wires of every net on a new, moved or resized cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: repair changed $changed cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out/repair_congestion.rpt
detailed_route -output_drc $out/repair_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas
    detailed_route -output_drc $out/repair_drc.rpt -verbose 1
}
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

set violations 0
if {[file exists $out/repair_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $out/repair_drc.rpt]]]]
}
puts "eco: $violations router violations"
if {$violations > 0} {
    utl::error FLW 320 "$violations router violations after the repair"
}

extract_wires repaired
report_slack repaired
write_db $::env(ECO_ODB)
