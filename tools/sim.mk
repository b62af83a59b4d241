# ============================================================================
# sim.mk
# Simulator command lines for the project's checks
# ============================================================================

# Poppy runs in four states; {files} and {top} are filled in by the scripts.
CHECK_THREADS ?= 4

SIM_FOUR_STATE         = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS)
SIM_FOUR_STATE_NETLIST = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS) -nospecify

export SIM_FOUR_STATE SIM_FOUR_STATE_NETLIST
