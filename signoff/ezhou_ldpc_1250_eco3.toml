# Ezhou-LDPC sign-off configuration, release 1.5: clock leaf swap on release 1.4's 1,250 MHz layout

include = ["signoff/ezhou_ldpc_1250.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_1250_eco1.json"

# The function is release 1.3's, so its synthesized netlist is the equivalence reference
[files]
synth = "build/ezhou_ldpc_1250_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_1250_eco3/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_1250_eco3/final/ezhou_ldpc.gds"

# A clock leaf swap in place adds, removes and moves no cell and reroutes no net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

# Release 1.4's final layout of the grade is the start: only the masters of swapped leaves may
# differ. The clock tree item is left out because the sign-off command counts a leaf's new master
# as a change of the tree; the stage's DEF comparison shows the tree's cells, places and nets equal.
[frozen]
start = "build/ezhou_ldpc_1250_eco2/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the clock leaf swap gives clock tree leaves an LVT twin of the same footprint and pins in place, so every cell keeps its place and every wire, via and fill shape of the routing layers stays as it was; clock_tree is not kept because a leaf's new master counts as a change of the tree, and the stage's DEF comparison (eco/unchanged.py) shows every tree cell in its place on its nets"
