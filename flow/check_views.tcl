# Hand-off view timing

# Load the flat layout, from its netlist or the router's database, or a top around the macro's
# model. The kit's own Liberty warnings (1212) are silenced, since they would bury those of the
# constraints.
suppress_msg 1212
foreach library $::env(LIBS) {
    read_liberty $library
}
unsuppress_msg 1212
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(TOP)
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
puts "check views: $::env(TOP) read with [llength $::env(LIBS)] libraries"

# Read the constraints between markers, so that their messages can be told apart. The project
# SDC's helper measures the clock tree only where clock_tree_built is set.
set ::clock_tree_built 1
puts "check views: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "check views: constraints read"

# Write the stand-alone SDC while the project SDC is loaded
if {[info exists ::env(STANDALONE_SDC)]} {
    source [file join [file dirname [info script]] .. scripts write_views_sdc.tcl]
}

set figures [open $::env(FIGURES) w]

# Record the worst slack of each path group
foreach side {max min} check {setup hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set label [get_name [$end target_clk]]
        if {[$end is_path_delay]} {
            append label " max delay"
        }
        puts $figures [format "clock\t%s\t%s\t%.3f" $label $check [expr {[$end slack] * 1e12}]]
    }
}

# Record the worst slack of each port and of each port group, into and out of the macro
set port_groups {
    "input stream" {s_axis_*}
    "output stream" {m_axis_*}
    "ring in" {ring_in_*}
    "ring out and status" {ring_out_* status_*}
    "scan in" {scan_in*}
    "scan out" {scan_out*}
    "resets" {rst_n ring_rst_n}
}
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        error "check views: no port matches $patterns"
    }
    foreach side {max min} check {setup hold} {
        set group_slacks {}
        foreach port $ports {
            set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            set slacks {}
            foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                lappend slacks [expr {[$end slack] * 1e12}]
            }
            if {[llength $slacks]} {
                set worst [tcl::mathfunc::min {*}$slacks]
                lappend group_slacks $worst
                puts $figures [format "port\t%s\t%s\t%.3f" [get_full_name $port] $check $worst]
            }
        }
        set worst none
        if {[llength $group_slacks]} {
            set worst [format %.3f [tcl::mathfunc::min {*}$group_slacks]]
        }
        puts $figures "group\t$group\t$check\t$worst"
    }
}
close $figures
puts "check views: figures in $::env(FIGURES)"
