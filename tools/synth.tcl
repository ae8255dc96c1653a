# Ezhou-LDPC synthesis

set platform $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner, LVT first and the SRAMs last
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend libraries $platform/fakeram_256x64.lib $platform/fakeram_256x128.lib
read_liberty {*}$libraries

# Keep the platform's barred cells and flops without a scan twin out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

set_thread_count 4

# Read the design
read_rtl -top ezhou_ldpc {*}$::env(SYNTH_RTL)

# Keep every register of the source, so that checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/ezhou_ldpc.v
