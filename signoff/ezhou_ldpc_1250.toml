# Ezhou-LDPC sign-off configuration, 1,250 MHz speed grade of the same RTL, outline and pins

include = ["signoff/ezhou_ldpc_1250.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_1250.json"

[files]
synth = "build/ezhou_ldpc_1250/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_1250/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_1250/final/ezhou_ldpc.gds"

# Functional mode and scan shift, with the core period of 800 ps. The constraints take it, and the
# crossing and reset bounds with it, from this variable; nothing else differs from release 1.0.
[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }
