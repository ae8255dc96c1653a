# Timing ECO on the routed layout

# Load both corners and the routed database
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(EZHOU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(ECO_DIR)
file delete $::env(ECO_DIR)/route_drc.rpt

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

extract_wires routed
report_slack routed

# Hold is repaired to 10 ps. Sign-off reads hold up to 1.5 ps worse than this extraction, and
# flat timing at the top level reads a block's hold some 4 to 6 ps worse than the block alone.
set hold_margin 10
# Setup is repaired to 25 ps on this extraction. Sign-off has read setup 8.6 to 14.2 ps better than
# it, and each grade's setup target is its earlier release's sign-off slack less 5 ps (38.1 and
# 18.6 ps), that is 24 and 10 ps here.
set setup_margin 25
set setup_missed [expr {[sta::worst_slack_cmd max] * 1e12 < $setup_margin}]
set hold_missed [expr {[sta::worst_slack_cmd min] * 1e12 < $hold_margin}]
set block [ord::get_db_block]

if {$setup_missed || $hold_missed} {
    # Record the cells as routed, to find the nets that need new wires
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Repair on the extracted wires, with the fillers taken out and put back after
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict set fillers [[$inst getMaster] getName] 1
        }
    }
    remove_fillers
    global_route -start_incremental
    if {$hold_missed} {
        unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
        repair_timing -hold -hold_margin $hold_margin -verbose
        set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
    }
    if {$setup_missed} {
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
    detailed_placement
    check_placement -verbose

    # Take up the wires of every net on a new, moved or resized cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
    puts "eco: [dict size $touched] nets rerouted"

    # Route the touched nets again
    global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
    detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
    filler_placement [dict keys $fillers]
    global_connect
    check_placement -verbose

    extract_wires repaired
    report_slack repaired
}

# Count the router's violations
set violations 0
if {[file exists $::env(ECO_DIR)/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $::env(ECO_DIR)/route_drc.rpt]]]]
}
puts "eco: $violations router violations"
if {$violations > 0} {
    utl::error FLW 230 "$violations router violations after the ECO"
}

write_db $::env(ECO_ODB)
