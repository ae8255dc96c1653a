../../../rtl/ezhou_pkg.sv
../../../rtl/ezhou_clock_gate.sv
../../../rtl/ezhou_bank_ram.sv
../../../rtl/ezhou_check_ram.sv
../../../rtl/ezhou_write_queue.sv
../../../rtl/ezhou_crossbar.sv
../../../rtl/ezhou_loader.sv
../../../rtl/ezhou_output.sv
../../../rtl/ezhou_scheduler.sv
../../../rtl/ezhou_core.sv
../../../tb/models/fakeram_256x64.sv
../../../tb/models/fakeram_256x128.sv
../../../tb/models/ICGx2_ASAP7_75t_R.sv
tb_core.sv
