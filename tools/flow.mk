# ============================================================================
# flow.mk
# Tool commands: gatesyn synthesis, laypnr layout
# ============================================================================

# Included by flow/flow.mk, which sets the sources, libraries and folders.

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

define SYNTH_RUN
@DESIGN_NAME=kersantite_hme \
SYNTH_LIBS="$(FLOW_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" \
SYNTH_FILES="$(RTL_PATHS)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT_DIR=$(dir $(SYNTH_NETLIST)) \
SYNTH_THREADS=$(FLOW_THREADS) \
$(GATESYN) tools/synth.tcl > $(dir $(SYNTH_NETLIST))synth.log 2>&1 || (tail -30 $(dir $(SYNTH_NETLIST))synth.log; exit 1)
@tail -12 $(dir $(SYNTH_NETLIST))synth.log
endef

# The layout flow runs laypnr in place of openroad, on the gatesyn netlist.
FLOW_TOOL_VARS := OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

# laypnr's databases are read back only by laypnr: other tools get DEF.
FLOW_DB_TO_DEF = DB_IN=$(1) DEF_OUT=$(2) $(LAYPNR) -exit tools/db_to_def.tcl
