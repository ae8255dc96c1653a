# Placed timing and constraint checks

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
file mkdir $::env(REPORT_DIR)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup and hold at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/hold.rpt
puts "wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Endpoints and ports that no constraint reaches
check_setup -verbose > $::env(REPORT_DIR)/check_setup.rpt
set unconstrained 0
set report [open $::env(REPORT_DIR)/check_setup.rpt]
regexp {(\d+) unconstrained endpoint} [read $report] -> unconstrained
close $report
puts "unconstrained $unconstrained endpoints"

# Supply pins that no net joins
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
puts "unpowered $unpowered supply pins"
