# Clock tree setup

# Estimate clock wires on M5, where the tree runs, instead of the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock, so that the tree builder does not give them a
# tree of their own. They are hung on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "clock: [dict size $::sram_clock_nets] SRAM clock pins held back"
