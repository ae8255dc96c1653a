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

# Each raw reset reaches only the first stage of a two-flop reset synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each clock domain before use"

# Write and read pointers of the ring-to-core FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo.write_gray*", "u_ring.u_fifo.read_gray*"]
reason = "Gray-coded pointers, one two-flop synchronizer a bit"

# Toggle handshake of the status mirror
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_mirror.request*", "u_ring.u_mirror.acknowledge*"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

# FIFO words are read only once the synchronized write pointer has passed them
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.entries*"]
reason = "FIFO words, held until the synchronized write pointer shows them to the core"

# The mirror snapshot is held while the request toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_mirror.held*"]
reason = "status snapshot, held from the request toggle until the acknowledge returns"

[power]
sources.VDD = [["M9", 30.312, 24.38], ["M9", 30.312, 30.38], ["M9", 30.312, 36.38], ["M9", 30.312, 74.38], ["M9", 30.312, 80.38], ["M9", 30.312, 86.38], ["M9", 30.312, 124.38], ["M9", 30.312, 130.38], ["M9", 30.312, 136.38], ["M9", 95.112, 24.38], ["M9", 95.112, 30.38], ["M9", 95.112, 36.38], ["M9", 95.112, 74.38], ["M9", 95.112, 80.38], ["M9", 95.112, 86.38], ["M9", 95.112, 124.38], ["M9", 95.112, 130.38], ["M9", 95.112, 136.38], ["M9", 159.912, 24.38], ["M9", 159.912, 30.38], ["M9", 159.912, 36.38], ["M9", 159.912, 74.38], ["M9", 159.912, 80.38], ["M9", 159.912, 86.38], ["M9", 159.912, 124.38], ["M9", 159.912, 130.38], ["M9", 159.912, 136.38], ["M9", 224.712, 24.38], ["M9", 224.712, 30.38], ["M9", 224.712, 36.38], ["M9", 224.712, 74.38], ["M9", 224.712, 80.38], ["M9", 224.712, 86.38], ["M9", 224.712, 124.38], ["M9", 224.712, 130.38], ["M9", 224.712, 136.38]]
sources.VSS = [["M9", 5.512, 49.38], ["M9", 5.512, 55.38], ["M9", 5.512, 61.38], ["M9", 5.512, 99.38], ["M9", 5.512, 105.38], ["M9", 5.512, 111.38], ["M9", 5.512, 149.38], ["M9", 5.512, 155.38], ["M9", 5.512, 161.38], ["M9", 70.312, 49.38], ["M9", 70.312, 55.38], ["M9", 70.312, 61.38], ["M9", 70.312, 99.38], ["M9", 70.312, 105.38], ["M9", 70.312, 111.38], ["M9", 70.312, 149.38], ["M9", 70.312, 155.38], ["M9", 70.312, 161.38], ["M9", 135.112, 49.38], ["M9", 135.112, 55.38], ["M9", 135.112, 61.38], ["M9", 135.112, 99.38], ["M9", 135.112, 105.38], ["M9", 135.112, 111.38], ["M9", 135.112, 149.38], ["M9", 135.112, 155.38], ["M9", 135.112, 161.38], ["M9", 199.912, 49.38], ["M9", 199.912, 55.38], ["M9", 199.912, 61.38], ["M9", 199.912, 99.38], ["M9", 199.912, 105.38], ["M9", 199.912, 111.38], ["M9", 199.912, 149.38], ["M9", 199.912, 155.38], ["M9", 199.912, 161.38]]
workload = "test=workload"
mode = "func"
