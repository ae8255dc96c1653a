# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for the scan flop of the same drive and flavour, with its enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            utl::error FLW 201 "[$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 202 "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    # The scan flop has two more pins, so the instance is made again under its own name
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops"

# Join the new flops to the supplies
global_connect

# Read the constraints again, because destroying a flop drops every exception list that names it
read_sdc $::env(EZHOU_SDC)
