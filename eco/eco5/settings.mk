# Layout settings of ECO 5, the ring node's framing kept through a ring reset

# Metal-only change on ECO 4's final layout, with ECO 1's patches and then this ECO's applied to the
# sources, and the test-mode constraints of ECO 4
ECO_KIND := metal
ECO_START := eco4
ECO_PATCH_BASE := eco1
ECO_SHIFT_SDC := constraints/ezhou_ldpc_shift_eco4.sdc

# Layers of the edited nets' wires: the flow's own signal range
ROUTING_LAYERS := M2-M7

# Other nets whose wires the router may move beside the edited nets, pins unchanged
METAL_MOVED_NETS := 10

# Bounds on the sign-off command's parasitics of the final layout: the grade's setup target and
# the specification's hold
METAL_SETUP_PS := $(if $(filter 1250,$(GRADE)),39.4,47.4)
METAL_HOLD_PS := 10

# Bench run that must fail on the RTL before this ECO's patch (make check-metal-faults)
METAL_FAULT_RUN := +test=ring_reset_framing +seed=12
