# Ezhou-LDPC 1.25 GHz grade sign-off limits, from the specification with the core clock at 1,250 MHz

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 49,000
cells = 98000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.800

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Stream ports against clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# Ring and status ports against ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 3.5

[routing]
top_layer = "M7"

# Iteration time, which scales inversely with the unit count
[[goal]]
figure = "unit_iteration_cycles"
value = "bench_iteration_cycles * bench_check_units"
max = 6930

# Outline fixed at RTL freeze: 54% starting utilization at 1.4 to 1
[[goal]]
figure = "die_area_um2"
min = 39500
max = 39700
