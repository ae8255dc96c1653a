# Ezhou-LDPC sign-off configuration, release 1.7: ring framing kept through a ring reset, metal-only on release 1.6's 1,125 MHz layout

include = ["signoff/ezhou_ldpc.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_eco5.json"

# The function is release 1.3's with the ring node's framing mended, synthesized anew as the
# equivalence reference
[files]
synth = "build/ezhou_ldpc_eco5/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_eco5/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_eco5/final/ezhou_ldpc.gds"

# The change rewires spare cells and existing pins in metal: no cell is added, removed, moved or
# resized. The ceiling on rerouted nets is the edited nets with room for a few that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]

# The test mode times hold between the two clocks under the top's pin-to-pin skew, as in release 1.6
[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift_eco4.sdc"]

# Release 1.6's final layout of the grade is the start. Every cell and fill cell keeps its master
# and place, so the base layers are unchanged. The edited wires stay on M1 to M7, so V7 to M9,
# which carry only the power grid, stay as they were.
[frozen]
start = "build/ezhou_ldpc_eco4/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: four spare cells of one group and the ring node's framing flops and clock gate are rewired, and two cells whose outputs are no longer read stay in place with their outputs open"
