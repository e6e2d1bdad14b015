# Settings of the eight-lane derivative that differ from revision A's, read after flow/config.mk and
# ahead of the stage rules

# Function
# The derivative implements revision B's function with eight encoder lanes, so synthesis reads revision
# B's patched sources with the derivative's patches applied, in its own build folder. Its RAMs, clocks
# and port budgets are revision A's, and so are its constraints.
SYNTH_SOURCES = $(LANES8_SRC)/patched.txt
SYNTH_RTL = $(LANES8_RTL)

# Floorplan
# The derivative has an outline of its own, sized at the trial from its scan netlist.
export FROZEN_CORE :=

# Own checks of the derivative's goals
START_UTILIZATION_MAX := 51
