# Spare cell input pins, all tied low
INVx1_ASAP7_75t_R A
BUFx2_ASAP7_75t_R A
NAND2xp5_ASAP7_75t_R A B
NOR2xp33_ASAP7_75t_R A B
AOI22xp5_ASAP7_75t_R A1 A2 B1 B2
OAI22xp5_ASAP7_75t_R A1 A2 B1 B2
XOR2xp5_ASAP7_75t_R A B
AO22x1_ASAP7_75t_R A1 A2 B1 B2
DFFHQNx1_ASAP7_75t_R CLK D
