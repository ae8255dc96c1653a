# Ezhou-LDPC sign-off configuration, release 1.3: functional ECO 1 on release 1.2's 1,125 MHz layout

include = ["signoff/ezhou_ldpc.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_eco1.json"

[files]
synth = "build/ezhou_ldpc_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_eco1/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_eco1/final/ezhou_ldpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]

# Release 1.2's final layout of the grade is the start: only the patch's cells, nets and registers may differ
[frozen]
start = "build/ezhou_ldpc/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "functional ECO 1 is a patch of release 1.2's routed layout, which must otherwise stay as it was"
