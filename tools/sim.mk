# ============================================================================
# sim.mk
# Simulator command lines for the project's checks
# ============================================================================

# Poppy runs in four states; {files} and {top} are filled in by the scripts.
# Units without a timescale take the testbench's 1ns/1fs.
CHECK_THREADS ?= 4

SIM_FOUR_STATE         = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS) \
                         --timescale 1ns/1fs
SIM_FOUR_STATE_NETLIST = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS) \
                         --timescale 1ns/1fs -nospecify

export SIM_FOUR_STATE SIM_FOUR_STATE_NETLIST
