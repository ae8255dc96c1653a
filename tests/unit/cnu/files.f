rtl/ezhou_gf16_pkg.sv
rtl/ezhou_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/ezhou_cnu_forward.sv
rtl/ezhou_cnu_minima.sv
rtl/ezhou_cnu_buffer.sv
rtl/ezhou_cnu_search.sv
rtl/ezhou_cnu_backward.sv
rtl/ezhou_cnu.sv
tests/unit/cnu/tb_cnu.sv
