# Layout settings of ECO 4, spare cells and test-mode crossing hold

# Start from ECO 3's final layout, with release 1.3's patched sources and synthesis
ECO_KIND := spare
ECO_START := eco3
ECO_SOURCE := eco1

# Group lattice: rows 18 um apart, groups 36 um apart in a row, every other row shifted by half
# a pitch. Groups are added beside any cell left beyond 28 um, 2 um inside the specification's
# reach of 30 um.
SPARE_PITCH_X := 36
SPARE_PITCH_Y := 18
SPARE_REACH := 30
SPARE_PLANNED_REACH := 28
SPARE_TIE_FANOUT := 10

# A later fix of up to 30 gates and 8 flops must find them within 45 um: four complete groups
# (56 gates, 8 flops) around every point of the rows, with groups added where fewer are
SPARE_REGION := 45
SPARE_REGION_GROUPS := 4

# Hold cells on the ring-to-core crossings, at pins that only crossing paths pass, sized on
# estimated wires to 22 ps above the specification's 10 ps at FF under the 25 ps pin-to-pin skew of
# the test-mode constraints, with room for up to six cells a pin
HOLD_CELL := HB4xp67_ASAP7_75t_R
HOLD_TARGET_PS := 32
HOLD_SPOTS := 6

# Hold cells may go where M2 wires run, since their nets are routed anyway, but no farther than
# 12 um from their pin's cell, so that the weak gates in front of them keep their slew
HOLD_REACH := 12

# Bounds on the sign-off command's parasitics of the final layout: the grade's setup target and
# the specification's hold
SPARE_SETUP_PS := $(if $(filter 1250,$(GRADE)),39.4,47.4)
SPARE_HOLD_PS := 10

# Layers of the new and split nets' wires: the flow's own signal range
ROUTING_LAYERS := M2-M7

# Other nets whose wires the router may move beside the hold chains' new wires, pins unchanged
SPARE_MOVED_NETS := 10
