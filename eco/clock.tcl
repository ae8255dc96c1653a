# Clock leaf swap

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set work $::env(WORK)
set block [ord::get_db_block]
set db [ord::get_db]

proc say {text} {
    puts "clock: $text"
    flush stdout
}

read_spef $work/start.spef

# A twin shares the footprint and pins, or it is no twin
proc twin_master {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base]} { return "NULL" }
    set twin [$::db findMaster "${base}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} { return "NULL" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "NULL" }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set twin_pins {}
    foreach mterm [$twin getMTerms] { lappend twin_pins [$mterm getName] }
    if {[lsort $pins] ne [lsort $twin_pins]} { return "NULL" }
    if {[get_lib_cells -quiet [$twin getName]] eq ""} { return "NULL" }
    return $twin
}

# Read the survey's tree and pick the SLVT leaves
set reader [open $::env(TREE)]
set header [split [gets $reader] "\t"]
set candidates {}
set kept {}
while {[gets $reader line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line "\t"] {
        dict set row $key $value
    }
    set name [dict get $row instance]
    set kind [dict get $row kind]
    if {$kind eq "leaf" && [string match *_ASAP7_75t_SL [dict get $row master]]} {
        lappend candidates $name
    } else {
        dict incr kept "$kind [regsub {^.*_ASAP7_75t_} [dict get $row master] {}]"
    }
}
close $reader
dict for {key count} $kept {
    say "kept $key: $count"
}
say "[llength $candidates] SLVT leaves"

# Swap every leaf to its LVT twin
set writer [open $work/swaps.tsv w]
puts $writer "instance\tfrom\tto"
set swapped 0
foreach name $candidates {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "clock: leaf $name not found in the database"
    }
    set master [$inst getMaster]
    set twin [twin_master $master L]
    if {$twin eq "NULL"} {
        error "clock: leaf $name ([$master getName]) has no LVT twin of its footprint and pins"
    }
    replace_cell [$inst getName] [$twin getName]
    puts $writer "[$inst getName]\t[$master getName]\t[$twin getName]"
    incr swapped
}
close $writer
say [format "swap: %d leaves to LVT, worst setup %.1f ps" $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_power
write_db $::env(OUT_ODB)
