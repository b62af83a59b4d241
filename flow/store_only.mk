# ============================================================================
# store_only.mk
# Release 1.7 store-only counting as a metal-only change
# ============================================================================

# The change is built in STORE_BUILD beside the base build. It reads the
# routed base (the ECO variant) and the base scan chains, and writes the
# patched copies of rtl/ and tb/, their synthesis, the changed layout, its
# views and its sign-off run.
STORE_ECO     := eco/store_only
STORE_BUILD   ?= build/store_only
STORE_ABS     := $(abspath $(STORE_BUILD))
STORE_BASE    ?= $(ECO_RESULTS)
STORE_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt
STORE_CONFIG  := signoff/kersantite_hme_store_only.toml
STORE_SYNTH   := $(STORE_ABS)/synth/kersantite_hme.v
STORE_RTL      = $(patsubst $(abspath rtl)/%,$(STORE_ABS)/rtl/%,$(RTL_PATHS))
STORE_RTL_REL  = $(patsubst rtl/%,$(STORE_BUILD)/rtl/%,$(RTL_FILES))

STORE_FLOW    := $(STORE_ABS)/flow
STORE_RESULTS := $(STORE_FLOW)/results/asap7/kersantite_hme/store_only
STORE_LOGS    := $(STORE_FLOW)/logs/asap7/kersantite_hme/store_only
STORE_MAKE     = $(FLOW_MAKE) WORK_HOME=$(STORE_FLOW) FLOW_VARIANT=store_only

# Modules that the RTL patch edits. The top holds the filter and the ring
# station flat and is built again with any edit.
STORE_EDITED  := kersantite_hme khme_host khme_registers

.PHONY: store-only store-only-sources store-only-synth store-only-compare store-only-base store-only-eco \
        store-only-views store-only-views-commit store-only-signoff store-only-checks

# ============================================================================
# Whole change
# ============================================================================

# SIGNOFF_RECORD is passed on, so make signoff renews this configuration's
# record too.
store-only:
	$(MAKE) --no-print-directory store-only-synth
	$(MAKE) --no-print-directory store-only-compare
	$(MAKE) --no-print-directory store-only-eco
	$(MAKE) --no-print-directory store-only-views
	@status=0; \
	$(MAKE) --no-print-directory store-only-signoff || status=1; \
	$(MAKE) --no-print-directory store-only-checks || status=1; \
	exit $$status

# ============================================================================
# Patched sources
# ============================================================================

# Copies of rtl/ and tb/ with the change's patches, and a copy of the design
# description that names them. The change's tests run inside the design's
# runs, which the sign-off holds to twelve.
store-only-sources: $(STORE_ECO)/rtl.patch $(STORE_ECO)/tb.patch design.json
	rm -rf $(STORE_BUILD)/rtl $(STORE_BUILD)/tb
	mkdir -p $(STORE_BUILD)
	cp -r rtl tb $(STORE_BUILD)/
	patch -p1 -d $(STORE_BUILD) --no-backup-if-mismatch < $(STORE_ECO)/rtl.patch
	patch -p1 -d $(STORE_BUILD) --no-backup-if-mismatch < $(STORE_ECO)/tb.patch
	python3 scripts/change_design.py design.json $(STORE_BUILD) > $(STORE_BUILD)/design.json

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Built with the port times of the base run, so that only the modules that
# the patch edits may come out different
store-only-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory store-only-sources
	rm -rf $(STORE_ABS)/synth
	mkdir -p $(STORE_ABS)/synth
	$(call SYNTH_RUN,$(STORE_RTL),$(STORE_ABS)/synth,$(SYNTH_BORDERS))

store-only-compare:
	python3 scripts/compare_modules.py $(SYNTH_HIER) $(STORE_ABS)/synth/kersantite_hme_hier.v \
	  --edited $(STORE_EDITED)

# ============================================================================
# Change on the routed base
# ============================================================================

# The change file names base cells and nets, so it holds only for the base
# whose final DEF has the digest in base.md5.
store-only-base:
	cd $(STORE_BASE) && md5sum -c $(abspath $(STORE_ECO)/base.md5)

# The router's log is piped, so the result file decides whether the change
# went through.
store-only-eco: $(STORE_BASE)/6_final.odb $(STORE_ECO)/changes.txt
	$(MAKE) --no-print-directory store-only-base
	rm -rf $(STORE_RESULTS)
	mkdir -p $(STORE_RESULTS)
	$(STORE_MAKE) $(BACKEND_VARS) run RUN_SCRIPT=$(BACKEND_DIR)/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal \
	  METAL_DB=$< METAL_CHANGES=$(abspath $(STORE_ECO)/changes.txt) METAL_CHAINS=$(STORE_CHAINS) \
	  METAL_OUT=$(STORE_RESULTS)
	test -f $(STORE_RESULTS)/6_1_fill.odb
	$(STORE_MAKE) $(BACKEND_VARS) do-6_report do-gds
	cp $(STORE_RESULTS)/6_1_fill.sdc $(STORE_RESULTS)/6_final.sdc
	grep '^Metal:' $(STORE_LOGS)/6_metal.log

# ============================================================================
# Views of release 1.7
# ============================================================================

# The abstract and the constraints are compared with release 1.6's, the
# timing models with the committed ones under views/store_only/.
STORE_VIEWS      := $(STORE_ABS)/views
STORE_VIEWS_KEPT := $(filter %.lib,$(VIEWS_KEPT))

store-only-views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(STORE_RESULTS) VIEWS_DIR=$(STORE_VIEWS)

store-only-views-commit:
	mkdir -p views/store_only
	for view in $(STORE_VIEWS_KEPT); do cp $(STORE_VIEWS)/$$view views/store_only/$$view || exit 1; done

# ============================================================================
# Sign-off and project checks of the changed layout
# ============================================================================

store-only-signoff:
	signoff run $(STORE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(STORE_BUILD)/signoff

store-only-checks:
	@status=0; \
	python3 scripts/frozen_except.py $(STORE_CONFIG) $(STORE_RESULTS)/rerouted_nets.txt --self-test || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(STORE_RESULTS)/6_final.def \
	  CHECK_SPEF=$(STORE_RESULTS)/6_final.spef CHECK_BUILD=$(STORE_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory check-cells CELL_DB=$(STORE_RESULTS)/6_final.def \
	  CHECK_SPEF=$(STORE_RESULTS)/6_final.spef SYNTH_RESULT=$(STORE_SYNTH) CHECK_BUILD=$(STORE_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(STORE_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(STORE_RESULTS)/scan_chains.txt CHECK_BUILD=$(STORE_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory check-reset RTL_FILES="$(STORE_RTL_REL)" RESET_NETLIST=$(STORE_RESULTS)/6_final.v \
	  CHECK_BUILD=$(STORE_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory spare-paths SPARE_DB=$(STORE_RESULTS)/6_final.def \
	  SPARE_SPEF=$(STORE_RESULTS)/6_final.spef CHECK_BUILD=$(STORE_BUILD)/checks || status=1; \
	exit $$status
