# Spare cells of one group
inv     INVx1_ASAP7_75t_R     3
buf     BUFx2_ASAP7_75t_R     1
nand2   NAND2xp5_ASAP7_75t_R  2
nor2    NOR2xp33_ASAP7_75t_R  2
aoi22   AOI22xp5_ASAP7_75t_R  2
oai22   OAI22xp5_ASAP7_75t_R  2
xor2    XOR2xp5_ASAP7_75t_R   1
mux     AO22x1_ASAP7_75t_R    1
dff     DFFHQNx1_ASAP7_75t_R  2
