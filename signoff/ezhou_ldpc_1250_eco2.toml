# Ezhou-LDPC sign-off configuration, release 1.4: leakage recovery on release 1.3's 1,250 MHz layout

include = ["signoff/ezhou_ldpc_1250.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_1250_eco1.json"

# The function is release 1.3's, so its synthesized netlist is the equivalence reference
[files]
synth = "build/ezhou_ldpc_1250_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_1250_eco2/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_1250_eco2/final/ezhou_ldpc.gds"

# A threshold swap in place adds, removes and moves no cell and reroutes no net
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

# Release 1.3's final layout of the grade is the start: only the masters of swapped cells may differ
[frozen]
start = "build/ezhou_ldpc_1250_eco1/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery swaps cells to a higher-threshold twin of the same footprint and pins in place, so every cell keeps its place and every wire, via and fill shape of the routing layers stays as it was"
