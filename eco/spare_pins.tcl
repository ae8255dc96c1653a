# Hold cell pins on the crossings into clk

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set target $::env(TARGET_PS)

# Registers of each domain by name
set launch {}
foreach register [all_registers -clock ring_clk] {
    dict set launch [get_full_name $register] 1
}
set capture {}
foreach register [all_registers -clock clk] {
    dict set capture [get_full_name $register] 1
}

proc only_in {cells names} {
    if {[llength $cells] == 0} { return 0 }
    foreach cell $cells {
        if {![dict exists $names [get_full_name $cell]]} { return 0 }
    }
    return 1
}

# Take, on every short crossing path, the input pin nearest its end that only ring_clk registers
# reach and that reaches only clk registers. Delay there lengthens crossing paths alone, so no
# path inside either domain slows down.
set paths [find_timing_paths -path_delay min -from [all_registers -clock ring_clk] -to [all_registers -clock clk] \
    -group_path_count 100000 -endpoint_path_count 16 -slack_max $target]
set chosen {}
set verdicts {}
foreach path $paths {
    set found ""
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {![dict exists $verdicts $name]} {
            set fanin [get_fanin -to $pin -startpoints_only -only_cells]
            set fanout [get_fanout -from $pin -endpoints_only -only_cells]
            dict set verdicts $name [expr {[only_in $fanin $launch] && [only_in $fanout $capture]}]
        }
        if {[dict get $verdicts $name]} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 335 "no crossing-only pin on the path to [get_full_name [get_property $path endpoint]]"
    }
    dict set chosen $found 1
}

# Write each pin with the worst hold through it
set writer [open $::env(OUT) w]
set index 0
foreach name [lsort [dict keys $chosen]] {
    set path [find_timing_paths -path_delay min -through [get_pins $name]]
    set slash [string last / $name]
    puts $writer [format "%d\t%s\t%s\t%.2f" [incr index] [string range $name 0 [expr {$slash - 1}]] \
        [string range $name [expr {$slash + 1}] end] [get_property $path slack]]
}
close $writer
puts "spare pins: [llength $paths] crossing paths below $target ps, $index hold cell pins"
