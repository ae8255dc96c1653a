# Cell and hold chain edits

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc make_cell {name master_name x y orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 340 "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 341 "cannot make $name"
    }
    $inst setOrient [dict get {N R0 S R180 FS MX FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Put one more hold cell between an endpoint's pin and its driver net, next to the pin
proc add_hold_cell {pin_name index number x y orient master_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 342 "no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set cell [make_cell ring_hold_${index}_$number $master_name $x $y $orient]
    set out_net [odb::dbNet_create $block ring_hold_${index}_${number}_net]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out_net
    $iterm connect $out_net
    return [$net getName]
}

# Hold cell places of the plan, by endpoint index
proc read_spots {path} {
    set spots {}
    set reader [open $path]
    while {[gets $reader line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "spot"} {
            dict lappend spots [lindex $fields 1] [lrange $fields 3 5]
        }
    }
    close $reader
    return $spots
}
