# Ezhou-LDPC sign-off configuration

include = "signoff/ezhou_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/ezhou_ldpc/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc/final/ezhou_ldpc.gds"

# Bank SRAMs, modelled with write-replace semantics
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Check-sum SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
mode = "func"
