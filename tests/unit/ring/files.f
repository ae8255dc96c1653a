rtl/ezhou_pkg.sv
rtl/ezhou_ring_pkg.sv
rtl/ezhou_sync2.sv
rtl/ezhou_reset_sync.sv
rtl/ezhou_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/ezhou_async_fifo.sv
rtl/ezhou_mirror_transfer.sv
rtl/ezhou_ring_node.sv
rtl/ezhou_regs.sv
rtl/ezhou_ring_interface.sv
tests/unit/ring/tb_ring.sv
