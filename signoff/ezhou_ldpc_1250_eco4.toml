# Ezhou-LDPC sign-off configuration, release 1.6: spare cells and test-mode crossing hold on release 1.5's 1,250 MHz layout

include = ["signoff/ezhou_ldpc_1250.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_1250_eco1.json"

# The function is release 1.3's, so its synthesized netlist is the equivalence reference
[files]
synth = "build/ezhou_ldpc_1250_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_1250_eco4/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_1250_eco4/final/ezhou_ldpc.gds"

# Spares, ties and hold cells go into free rows, so no start cell moves or goes. The ceilings are
# the plan's estimate of the new cells and of the nets that the stage routes, with some room.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

# The test mode of this level times hold between the two clocks under the top's pin-to-pin skew
[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift_eco4.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

# Release 1.5's final layout of the grade is the start. Only spares, their ties, the hold cells
# and their nets are new. The nets that the hold cells split are rerouted, and the router may move
# the wires of a few nets beside them (the stage's comparison lists them). Signal wires reach M7,
# so only the layers above it are kept.
[frozen]
start = "build/ezhou_ldpc_1250_eco3/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g*"]
reason = "spare groups, their tie cells and the hold cells of the ring-to-core crossings are placed in free rows of release 1.5's routed layout; the spares and ties drive no function net and are the only exceptions, since the spare flops count as new registers and clock tree sinks; the hold cells are buffers on the crossing nets, which logic and clock_tree allow, and the new and rerouted wires stay on M1 to M7, so every start cell keeps its place and V7 to M9, which carry only the power grid, stay as they were"
