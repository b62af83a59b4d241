# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets of the layout flow
# ============================================================================

# Included from the top Makefile, which runs in the project root. The tool
# commands come from tools/flow.mk.

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD    ?= $(abspath build/flow)
FLOW_CONFIG   := $(abspath flow/config.mk)
FLOW_SDC      := $(abspath constraints/kersantite_hme.sdc)
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/kersantite_hme/base
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/kersantite_hme/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/kersantite_hme/base
FLOW_THREADS  ?= 8

# ============================================================================
# Sources and libraries
# ============================================================================

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/khme_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(filter-out rtl/khme_pkg.sv,$(wildcard rtl/*.sv)))
endif
RTL_PATHS := $(abspath $(RTL_FILES))

# Slow corner of every Vt for synthesis, macros last
FLOW_VTS        := RVT LVT SLVT
FLOW_SLOW_LIBS  := $(filter-out %_FAKE.lib,$(foreach vt,$(FLOW_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
FLOW_MACROS     := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
FLOW_MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLOW_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The platform's list plus every flop without a scan twin; the platform
# overrides a list set in the design's configuration.
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_NETLIST   := $(FLOW_BUILD)/synth/kersantite_hme.v
SYNTH_BORDERS   := $(FLOW_BUILD)/synth/borders.txt

include tools/flow.mk

# ============================================================================
# Layout flow
# ============================================================================

# The netlist and constraints enter the flow as its synthesis results. Its
# own synthesis step is taken as done, and the later stages follow these
# two files.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
  RTL_FILES="$(RTL_PATHS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
  $(FLOW_TOOL_VARS) -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

.PHONY: synth flow-floorplan flow-place flow-check flow-check-test flow-timing flow-clean

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_PATHS) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(dir $@)
	$(call SYNTH_RUN,$(RTL_PATHS),$(dir $@),)

# Hierarchical netlist, with the times at each kept module's ports
SYNTH_HIER := $(FLOW_BUILD)/synth/kersantite_hme_hier.v

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	cp $< $@

# Floorplan alone: die, macros, pins, taps and grid, then the figures
flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan
	$(call FLOW_DB_TO_DEF,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/2_floorplan.def)
	python3 scripts/check_floorplan.py --stage floorplan --def $(FLOW_RESULTS)/2_floorplan.def \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --config $(FLOW_CONFIG) $(addprefix --lef ,$(FLOW_LEFS))

# Through detailed placement; leaves 3_place.odb and 3_place.def
flow-place: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) place

# Floorplan and scan targets on the placed design, and faults planted in
# copies of it that the check must catch
FLOW_CHECK_ARGS = --stage placed --def $(FLOW_RESULTS)/3_place.def \
  --netlist $(FLOW_RESULTS)/1_2_yosys.v --config $(FLOW_CONFIG) $(addprefix --lef ,$(FLOW_LEFS))

flow-check:
	python3 scripts/check_floorplan.py $(FLOW_CHECK_ARGS)

flow-check-test:
	python3 scripts/check_floorplan_test.py $(FLOW_CHECK_ARGS)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/synth

# Slack by clock and corner on the placed design
flow-timing:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=3_timing \
	  DB_IN=$(FLOW_RESULTS)/3_place.odb SDC_IN=$(FLOW_RESULTS)/3_place.sdc
