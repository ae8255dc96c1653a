# Ezhou-LDPC sign-off configuration, release 1.3: functional ECO 1 on release 1.2's 1,250 MHz layout

include = ["signoff/ezhou_ldpc_1250.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_1250_eco1.json"

[files]
synth = "build/ezhou_ldpc_1250_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_1250_eco1/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_1250_eco1/final/ezhou_ldpc.gds"

# Targets of the ECO on the frozen figures: no start cell moved, the cells added and removed within
# the plan's estimate plus 50% (134 cells (126 gates and 8 flops) added, 65 gates of dead logic removed), and the nets rerouted
# within the plan's bound
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 201

[[goal]]
figure = "cells_removed"
max = 97

[[goal]]
figure = "nets_rerouted"
max = 600

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]
vars = { EZHOU_CORE_PERIOD_PS = "800" }

# Release 1.2's final layout of the grade is the start: only the patch's cells, nets and registers may differ
[frozen]
start = "build/ezhou_ldpc_1250/final/ezhou_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "functional ECO 1 is a patch of release 1.2's routed layout, which must otherwise stay as it was; the exceptions are the patch's own flops, the registers whose next state it changes, the flops whose scan input it rewires and the dead gates it removes"
# begin: exceptions written by eco/frozen_except.py
# Added flops: new sinks of the clock tree and new registers
except = [
    "u_core.u_scheduler.failed_rows[0]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[1]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[2]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[3]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[4]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[5]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[6]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[7]$_SDFF_PP0_",
    "u_core.u_scheduler.failed_rows[0]",
    "u_core.u_scheduler.failed_rows[1]",
    "u_core.u_scheduler.failed_rows[2]",
    "u_core.u_scheduler.failed_rows[3]",
    "u_core.u_scheduler.failed_rows[4]",
    "u_core.u_scheduler.failed_rows[5]",
    "u_core.u_scheduler.failed_rows[6]",
    "u_core.u_scheduler.failed_rows[7]",
    # Registers whose next state the change alters
    "u_core.u_output.fifo_data[100]",
    "u_core.u_output.fifo_data[101]",
    "u_core.u_output.fifo_data[102]",
    "u_core.u_output.fifo_data[103]",
    "u_core.u_output.fifo_data[160]",
    "u_core.u_output.fifo_data[161]",
    "u_core.u_output.fifo_data[162]",
    "u_core.u_output.fifo_data[163]",
    "u_core.u_output.fifo_data[164]",
    "u_core.u_output.fifo_data[165]",
    "u_core.u_output.fifo_data[166]",
    "u_core.u_output.fifo_data[167]",
    "u_core.u_output.fifo_data[224]",
    "u_core.u_output.fifo_data[225]",
    "u_core.u_output.fifo_data[226]",
    "u_core.u_output.fifo_data[227]",
    "u_core.u_output.fifo_data[228]",
    "u_core.u_output.fifo_data[229]",
    "u_core.u_output.fifo_data[230]",
    "u_core.u_output.fifo_data[231]",
    "u_core.u_output.fifo_data[32]",
    "u_core.u_output.fifo_data[33]",
    "u_core.u_output.fifo_data[34]",
    "u_core.u_output.fifo_data[35]",
    "u_core.u_output.fifo_data[36]",
    "u_core.u_output.fifo_data[37]",
    "u_core.u_output.fifo_data[38]",
    "u_core.u_output.fifo_data[39]",
    "u_core.u_output.fifo_data[96]",
    "u_core.u_output.fifo_data[97]",
    "u_core.u_output.fifo_data[98]",
    "u_core.u_output.fifo_data[99]",
    # Flops whose scan input now comes from a new flop, where a new flop joined a chain
    "u_core.g_unit[0].u_cnu.u_backward.check_register[33]",
    "u_core.g_unit[0].u_cnu.u_backward.stage_c_rank[50]",
    "u_core.g_unit[0].u_cnu.u_backward.stage_c_rank[50]",
    "u_core.g_unit[0].u_cnu.u_backward.stage_m_cost[83]",
    "u_core.g_unit[0].u_cnu.u_backward.stage_m_cost[83]",
    "u_core.g_unit[0].u_cnu.u_backward.stage_m_cost[89]",
    "u_core.g_unit[1].u_cnu.u_backward.check_register[61]",
    "u_core.u_scheduler.u_check_ram.macro_write_data[30]",
    # Gates of the old next-state logic that drive nothing after the change, removed
    "_084466_",
    "_084467_",
    "_084468_",
    "_084469_",
    "_084470_",
    "_084471_",
    "_084487_",
    "_084488_",
    "_084489_",
    "_084490_",
    "_084491_",
    "_084492_",
    "_084508_",
    "_084509_",
    "_084515_",
    "_084516_",
    "_085889_",
    "_085890_",
    "_085909_",
    "_085910_",
    "_085921_",
    "_085922_",
    "_085923_",
    "_085924_",
    "_085925_",
    "_085926_",
    "_085947_",
    "_085948_",
    "_085949_",
    "_085950_",
    "_085951_",
    "_085952_",
    "_111949_",
    "_111950_",
    "_111951_",
    "_111952_",
    "_111953_",
    "_111954_",
    "_111955_",
    "_111956_",
    "_112009_",
    "_112010_",
    "_112011_",
    "_112012_",
    "_112013_",
    "_112014_",
    "_112015_",
    "_112016_",
    "_112056_",
    "_112057_",
    "_112058_",
    "_112059_",
    "_112060_",
    "_112061_",
    "_112062_",
    "_112063_",
    "_112103_",
    "_112104_",
    "_112105_",
    "_112106_",
    "_112107_",
    "_112108_",
    "_112109_",
    "_112110_",
    "rebuffer702",
]
# end: exceptions
