# Hold chain length of each crossing endpoint

source [file dirname [info script]]/spare_edit.tcl
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set target $::env(TARGET_PS)
set spots [read_spots $::env(PLAN)]

proc hold_slack {pin_name} {
    set path [find_timing_paths -path_delay min -through [get_pins $pin_name]]
    return [get_property $path slack]
}

# Read the endpoints with their slack on the extracted start layout
set endpoints {}
set reader [open $::env(ENDPOINTS)]
while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] index inst pin slack
    dict set endpoints $index [dict create pin $inst/$pin extracted $slack estimated [hold_slack $inst/$pin] cells 0]
}
close $reader

# Add a cell at each endpoint short of the target until none is
for {set round 1} {$round <= [llength [dict get $spots [lindex [dict keys $endpoints] 0]]]} {incr round} {
    set short 0
    dict for {index endpoint} $endpoints {
        set gain [expr {[hold_slack [dict get $endpoint pin]] - [dict get $endpoint estimated]}]
        if {[dict get $endpoint extracted] + $gain >= $target} continue
        set number [expr {[dict get $endpoint cells] + 1}]
        set spot [lindex [dict get $spots $index] [expr {$number - 1}]]
        if {$spot eq ""} {
            utl::error FLW 343 "endpoint $index has no place left for a hold cell"
        }
        add_hold_cell [dict get $endpoint pin] $index $number {*}$spot $::env(HOLD_CELL)
        dict set endpoints $index cells $number
        incr short
    }
    if {$short == 0} break
    puts "spare hold: round $round adds $short cells"
    estimate_parasitics -placement
}

# Write the chain lengths with the estimated slack they reach
set writer [open $::env(OUT) w]
set total 0
dict for {index endpoint} $endpoints {
    set gain [expr {[hold_slack [dict get $endpoint pin]] - [dict get $endpoint estimated]}]
    set reached [expr {[dict get $endpoint extracted] + $gain}]
    if {$reached < $target} {
        utl::error FLW 344 "endpoint $index reaches only $reached ps"
    }
    puts $writer [format "%s\t%s\t%d\t%.1f\t%.1f" $index [dict get $endpoint pin] [dict get $endpoint cells] [dict get $endpoint extracted] $reached]
    incr total [dict get $endpoint cells]
}
close $writer
puts "spare hold: $total hold cells on [dict size $endpoints] endpoints"
