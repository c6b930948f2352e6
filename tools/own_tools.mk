# ============================================================================
# own_tools.mk
# Simulator settings of the project's own checks
# ============================================================================

# Reset simulation. The simulator takes -f, --top and plusargs, and starts
# every register at X. RESET_RANDOM_START runs the design in two states from
# a random start instead, with SEED standing for the seed.
RESET_SIMULATOR    ?= poppy sim --threads 4
RESET_RANDOM_START ?= --two-state=random:SEED --two-state-module tau
export RESET_SIMULATOR RESET_RANDOM_START

# Scan shift simulation of the final netlist. Verilator took over ten minutes
# to build the 80,000-cell netlist, so the four-state simulator runs it.
SCAN_SIMULATOR ?= poppy sim -nospecify --threads 4
export SCAN_SIMULATOR
