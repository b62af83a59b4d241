# ============================================================================
# flow.mk
# Tool commands: gatesyn synthesis, laypnr layout
# ============================================================================

# Included by flow/flow.mk, which sets the sources, libraries and folders.

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

# Synthesis of sources $(1) into folder $(2), holding the port times of
# borders file $(3) where one is given
define SYNTH_RUN
@DESIGN_NAME=kersantite_hme \
SYNTH_LIBS="$(FLOW_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" \
SYNTH_FILES="$(1)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT_DIR=$(2) SYNTH_BORDERS="$(3)" \
SYNTH_THREADS=$(FLOW_THREADS) \
$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
@tail -12 $(2)/synth.log
endef

# The layout flow runs laypnr in place of openroad, on the gatesyn netlist.
FLOW_TOOL_VARS := OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

# laypnr's databases are read back only by laypnr: other tools get DEF.
FLOW_DB_TO_DEF = DB_IN=$(1) DEF_OUT=$(2) $(LAYPNR) -exit tools/db_to_def.tcl
