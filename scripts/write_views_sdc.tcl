# Stand-alone SDC of one mode and corner

# The project SDC has been read in this session with the clock tree built. Each
# delay that counts from the mean clock arrival gets that reference's arrival at
# this corner added in, so the written file needs neither the helper nor a layout.
set source_text [read [open $::env(SDC)]]
set corner $::env(CORNER)
puts "views sdc: $::env(SDC) at $corner"

# Find the clocks that the budgets count from
set references {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $source_text] {
    dict set references $name $clock
}
if {![dict size $references]} {
    error "views sdc: no at_mean_arrival in $::env(SDC)"
}

# Measure the clock arrival, early and late, at the register that the SDC chose. Take the
# pin from the SDC's own variable, because a second at_mean_arrival after the derates
# can choose another register.
set arrivals {}
dict for {name clock} $references {
    if {![info exists ::$name]} {
        error "views sdc: \$$name is not set after reading $::env(SDC)"
    }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "views sdc: at_mean_arrival $clock gave no reference pin ($words), so the clock tree is not seen"
    }
    set pin [lindex $words $at+1]
    set pin_name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views sdc: no rising arrival of $clock at $pin_name:\n$text"
    }
    dict set arrivals $name [list $clock $early $late $pin_name]
    puts [format "views sdc: %s reference %s, early %.3f ps, late %.3f ps" $clock $pin_name $early $late]
}

# Rewrite the file line by line
set mode_title [string trim [lindex [split $source_text "\n"] 0] "# "]
set lines [list "# $mode_title, $corner" \
    "# Written from [file tail $::env(SDC)] with the clock arrivals of the final layout at $corner"]
# The project SDC takes the core period of its grade from the environment; the written file
# gives it as a number, so that it reads the same wherever it is used
if {![info exists ::core_period]} {
    error "views sdc: \$core_period is not set after reading $::env(SDC)"
}
set skipping 0
foreach line [lrange [split $source_text "\n"] 1 end] {
    if {$skipping} {
        if {[regexp {^\}\s*$} $line]} {
            set skipping 0
        }
        continue
    }
    if {[regexp {^if \{\[info exists ::env\(EZHOU_CORE_PERIOD_PS\)\]\}} $line]} {
        while {[string match "#*" [lindex $lines end]]} {
            set lines [lrange $lines 0 end-1]
        }
        lappend lines "# Core period of this grade: $::core_period ps. The crossing and reset bounds are one core period."
        set skipping 1
        continue
    }
    set line [string map [list {$core_period} $::core_period] $line]
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        set title {}
        while {[string match "#*" [lindex $lines end]]} {
            set title [linsert $title 0 [lindex $lines end]]
            set lines [lrange $lines 0 end-1]
        }
        # The helper propagates every clock when it measures the tree, so the written file does so itself
        lappend lines "# Clocks are propagated through the built tree" "set_propagated_clock \[all_clocks\]" ""
        lappend lines {*}$title "# Input delays below add the reference register's clock arrival at $corner, and output delays subtract it."
        dict for {name reference} $arrivals {
            lassign $reference clock early late pin_name
            lappend lines [format "# %s reaches %s at %.3f ps early and %.3f ps late" $clock $pin_name $early $late]
        }
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(.+)$} $line \
            -> indent command name side value objects]} {
        if {![dict exists $arrivals $name]} {
            error "views sdc: \$$name is no mean-arrival reference: $line"
        }
        lassign [dict get $arrivals $name] clock early late
        set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
        foreach side $sides {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            lappend lines [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $objects]
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s} $line]} {
        error "views sdc: no rule for this line: $line"
    }
    lappend lines $line
}

set out [open $::env(STANDALONE_SDC) w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "views sdc: wrote $::env(STANDALONE_SDC)"
