# Ezhou-LDPC sign-off configuration, release 1.0 at 1,125 MHz

include = ["signoff/ezhou_ldpc.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design.json"

[files]
synth = "build/ezhou_ldpc/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc/final/ezhou_ldpc.gds"

# Functional mode and scan shift, at the core period of 889 ps that the constraints give by default
[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]
