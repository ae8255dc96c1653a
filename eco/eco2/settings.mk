# Layout settings of ECO 2, leakage recovery

# Start from ECO 1's final layout, with its patched sources and design description
ECO_KIND := leakage
ECO_START := eco1
ECO_SOURCE := eco1

# Setup floor on the flow's extraction: each grade's sign-off target (release 1.3's setup less
# 5 ps, +47.4 and +39.4 ps) plus the most that the flow's extraction read better than sign-off's
# at a register or SRAM endpoint of release 1.3's layouts (6.8 ps at both grades)
LEAKAGE_FLOOR_PS := $(if $(filter 1250,$(GRADE)),46.2,54.2)

# Hold bound at FF: 10 ps plus the most that the flow's extraction read better than sign-off's
# at a register endpoint (7.1 and 7.4 ps)
LEAKAGE_HOLD_PS := 17.4

# Swaps a batch, tries a cell, and slack above the floor that a candidate needs
LEAKAGE_BATCH := 1000
LEAKAGE_ATTEMPTS := 3
LEAKAGE_GUARD_PS := 2
