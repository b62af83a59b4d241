# ============================================================================
# backend.mk
# Router options of the clock tree and routing stages
# ============================================================================

# Included by flow/backend.mk. The tree builder spends skew on setup unless
# a limit bounds it, so its skew is capped well inside the 80 ps target.
CTS_MAX_SKEW_PS ?= 40

# A 25 ps slew aim at the registers takes the mean register arrival of
# clk_core from 248.5 to 232.7 ps at the tree step, for more buffers.
CTS_MAX_SLEW_PS ?= 25
CTS_BUFFERS     ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# The ECO's repair changes only cells on failing paths; by default the
# router's repair before detailed routing resizes every cell.
ECO_REPAIR_ARGS ?= -few_cells

BACKEND_TOOL_VARS = \
  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW_PS) -max_slew $(CTS_MAX_SLEW_PS) -buf_list {$(CTS_BUFFERS)}"
