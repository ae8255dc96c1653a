# Ezhou-LDPC scan test mode from release 1.6: shift and capture at the 100 MHz test clock, crossings timed for hold

# Times in ps, loads in fF

# Core period of the speed grade: 889 ps at 1,125 MHz, unless the grade's configuration sets
# EZHOU_CORE_PERIOD_PS. The crossing and reset bounds are one core period, so they follow it.
if {[info exists ::env(EZHOU_CORE_PERIOD_PS)]} {
    set core_period $::env(EZHOU_CORE_PERIOD_PS)
} else {
    set core_period 889
}

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* status_*}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Input stream
set_input_delay {*}$core_outside -max 5000 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 5000 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core_outside -max 5000 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 5000 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# Register ring and status
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_* status_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* status_*}]

# Scan chains 0 to 14 on clk, chain 15 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable, driven by the tester against the test clock of this mode. It falls after the last
# shift edge and rises after the capture edge, with the specification's 5 ns input budget, and must
# settle at every scan-enable pin of the flops and clock gates before the next edge. Both clocks are
# the same 10 ns test clock here, so the core clock's mean arrival serves as its reference for the
# flops and the clock gate of the ring domain too.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Each reset reaches only two-flop synchronizers, so its path is bounded to one core period without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# Ring-to-core paths end at synchronizers or at FIFO entries that are read only after a synchronized
# Gray pointer has moved, so they are bounded to one core period without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# Core-to-ring paths end at synchronizers or at mirror bits that are read only after a synchronized
# toggle, so they get the same bound.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# One test clock drives both clock pins, so a capture edge reaches both domains together and the
# crossings are timed for hold. The top holds the two pins' arrivals within 25 ps of each other,
# taken here as hold uncertainty between the clocks in both directions on top of each clock's own.
set pin_skew 25
set_clock_uncertainty -hold [expr {10 + $pin_skew}] -from [get_clocks ring_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {10 + $pin_skew}] -from [get_clocks clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# Their setup and hold checks both grow by 10%, since a smaller hold check would be optimistic.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
