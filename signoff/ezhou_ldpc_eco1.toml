# Ezhou-LDPC sign-off configuration, release 1.3: functional ECO 1 on release 1.2's 1,125 MHz layout

include = ["signoff/ezhou_ldpc.limits.toml", "signoff/ezhou_ldpc_common.toml"]
design = "design_eco1.json"

[files]
synth = "build/ezhou_ldpc_eco1/synth/ezhou_ldpc.v"
def = "build/ezhou_ldpc_eco1/final/ezhou_ldpc.def"
gds = "build/ezhou_ldpc_eco1/final/ezhou_ldpc.gds"

# Targets of the ECO on the frozen figures: no start cell moved, the cells added and removed within
# the plan's estimate plus 50% (132 cells (124 gates and 8 flops) added, 64 gates of dead logic removed), and the nets rerouted
# within the plan's bound
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 198

[[goal]]
figure = "cells_removed"
max = 96

[[goal]]
figure = "nets_rerouted"
max = 600

[[mode]]
name = "func"
sdc = ["constraints/ezhou_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ezhou_ldpc_shift.sdc"]

# Release 1.2's final layout of the grade is the start: only the patch's cells, nets and registers may differ
[frozen]
start = "build/ezhou_ldpc/final/ezhou_ldpc.def"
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
    "u_core.g_unit[0].u_cnu.u_backward.check_register[225]",
    "u_core.g_unit[1].u_cnu.u_backward.check_register[49]",
    "u_core.g_unit[1].u_cnu.u_backward.check_register[49]",
    "u_core.g_unit[1].u_cnu.u_backward.stage_c_rank[48]",
    "u_core.g_unit[1].u_cnu.u_backward.stage_m_cost[66]",
    "u_core.g_unit[1].u_cnu.u_backward.stage_m_cost[80]",
    "u_core.u_scheduler.u_check_ram.macro_write_data[45]",
    "u_core.u_scheduler.u_check_ram.macro_write_data[49]",
    # Gates of the old next-state logic that drive nothing after the change, removed
    "_085630_",
    "_085631_",
    "_085632_",
    "_085633_",
    "_085650_",
    "_085651_",
    "_085652_",
    "_085670_",
    "_085671_",
    "_085672_",
    "_085673_",
    "_085674_",
    "_085694_",
    "_085696_",
    "_086085_",
    "_090291_",
    "_090292_",
    "_090293_",
    "_090307_",
    "_090308_",
    "_090309_",
    "_090310_",
    "_091667_",
    "_091668_",
    "_091669_",
    "_099853_",
    "_099854_",
    "_099855_",
    "_099856_",
    "_113797_",
    "_113798_",
    "_113799_",
    "_113800_",
    "_113801_",
    "_113826_",
    "_113827_",
    "_113828_",
    "_113853_",
    "_113855_",
    "_117203_",
    "_117204_",
    "_117386_",
    "_117387_",
    "_118050_",
    "_118053_",
    "_118070_",
    "_118071_",
    "_118083_",
    "_118084_",
    "_118085_",
    "remap8160",
    "remap8161",
    "remap8193",
    "remap8194",
    "remap8195",
    "remap8196",
    "remap8197",
    "remap8198",
    "remap8209",
    "remap8210",
    "remap8211",
    "remap8212",
    "remap8213",
    "remap8214",
]
# end: exceptions
