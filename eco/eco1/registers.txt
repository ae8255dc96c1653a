# Registers that the change adds or alters; the patch fails on any other
u_core.u_scheduler.failed_rows[*]*
u_core.u_output.fifo_data[32]*
u_core.u_output.fifo_data[33]*
u_core.u_output.fifo_data[34]*
u_core.u_output.fifo_data[35]*
u_core.u_output.fifo_data[36]*
u_core.u_output.fifo_data[37]*
u_core.u_output.fifo_data[38]*
u_core.u_output.fifo_data[39]*
u_core.u_output.fifo_data[96]*
u_core.u_output.fifo_data[97]*
u_core.u_output.fifo_data[98]*
u_core.u_output.fifo_data[99]*
u_core.u_output.fifo_data[100]*
u_core.u_output.fifo_data[101]*
u_core.u_output.fifo_data[102]*
u_core.u_output.fifo_data[103]*
u_core.u_output.fifo_data[160]*
u_core.u_output.fifo_data[161]*
u_core.u_output.fifo_data[162]*
u_core.u_output.fifo_data[163]*
u_core.u_output.fifo_data[164]*
u_core.u_output.fifo_data[165]*
u_core.u_output.fifo_data[166]*
u_core.u_output.fifo_data[167]*
u_core.u_output.fifo_data[224]*
u_core.u_output.fifo_data[225]*
u_core.u_output.fifo_data[226]*
u_core.u_output.fifo_data[227]*
u_core.u_output.fifo_data[228]*
u_core.u_output.fifo_data[229]*
u_core.u_output.fifo_data[230]*
u_core.u_output.fifo_data[231]*
