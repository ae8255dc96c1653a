# Layout settings of ECO 3, clock leaf swap

# Start from ECO 2's final layout, with release 1.3's patched sources and synthesis
ECO_KIND := clock
ECO_START := eco2
ECO_SOURCE := eco1

# Bounds on the sign-off command's parasitics of the start layout: the grade's setup target and
# the specification's hold, each with 1 ps for the timers' differences (the project's timer read
# release 1.4's worst setup 1.9 / 2.5 ps below sign-off's and its worst hold equal)
CLOCK_FLOOR_PS := $(if $(filter 1250,$(GRADE)),40.4,48.4)
CLOCK_HOLD_PS := 11

# Clock pin slew at TT: the sign-off command's 60 ps less 1 ps
CLOCK_SLEW_PS := 59

# Insertion and skew at SS, 5 ps inside the specification's 350 and 80 ps
CLOCK_INSERTION_PS := 345
CLOCK_SKEW_PS := 75
