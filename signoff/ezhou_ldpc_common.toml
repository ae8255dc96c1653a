# Ezhou-LDPC sign-off settings shared by every speed grade: the same RTL, SRAMs, ports,
# crossings and die, so the same macros, exceptions and bumps

# Bank SRAMs, modelled with write-replace semantics
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Check-sum SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Spare bits of each input symbol
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 63:50 of each 64-bit symbol on the input stream carry no data, and the loader ignores them"

# Scan ports in functional mode. They carry no function there, but chains 0 to 14
# end on clk flops and chain 15 on ring_clk flops, so each gets the budget of the
# clock that times it, as the stream and ring ports do.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each raw reset reaches only the first stage of a two-flop reset synchronizer in each domain,
# in functional mode and in the test mode alike, since scan_en is free in the test mode and the
# synchronizers' data inputs are then searched as well
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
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
sources.VDD = [["M9", 18.512, 28.08], ["M9", 18.512, 38.08], ["M9", 18.512, 78.08], ["M9", 18.512, 88.08], ["M9", 18.512, 128.08], ["M9", 18.512, 138.08], ["M9", 68.512, 28.08], ["M9", 68.512, 38.08], ["M9", 68.512, 78.08], ["M9", 68.512, 88.08], ["M9", 68.512, 128.08], ["M9", 68.512, 138.08], ["M9", 118.512, 28.08], ["M9", 118.512, 38.08], ["M9", 118.512, 78.08], ["M9", 118.512, 88.08], ["M9", 118.512, 128.08], ["M9", 118.512, 138.08], ["M9", 168.512, 28.08], ["M9", 168.512, 38.08], ["M9", 168.512, 78.08], ["M9", 168.512, 88.08], ["M9", 168.512, 128.08], ["M9", 168.512, 138.08], ["M9", 218.512, 28.08], ["M9", 218.512, 38.08], ["M9", 218.512, 78.08], ["M9", 218.512, 88.08], ["M9", 218.512, 128.08], ["M9", 218.512, 138.08]]
sources.VSS = [["M9", 43.512, 3.08], ["M9", 43.512, 13.08], ["M9", 43.512, 53.08], ["M9", 43.512, 63.08], ["M9", 43.512, 103.08], ["M9", 43.512, 113.08], ["M9", 43.512, 153.08], ["M9", 43.512, 163.08], ["M9", 93.512, 3.08], ["M9", 93.512, 13.08], ["M9", 93.512, 53.08], ["M9", 93.512, 63.08], ["M9", 93.512, 103.08], ["M9", 93.512, 113.08], ["M9", 93.512, 153.08], ["M9", 93.512, 163.08], ["M9", 143.512, 3.08], ["M9", 143.512, 13.08], ["M9", 143.512, 53.08], ["M9", 143.512, 63.08], ["M9", 143.512, 103.08], ["M9", 143.512, 113.08], ["M9", 143.512, 153.08], ["M9", 143.512, 163.08], ["M9", 193.512, 3.08], ["M9", 193.512, 13.08], ["M9", 193.512, 53.08], ["M9", 193.512, 63.08], ["M9", 193.512, 103.08], ["M9", 193.512, 113.08], ["M9", 193.512, 153.08], ["M9", 193.512, 163.08]]
workload = "test=workload"
mode = "func"
