# ============================================================================
# trial.mk
# Metal-only trial change on the spare cells
# ============================================================================

# The patched copy of rtl/ is built with the port times of the base run, so
# only the modules that the patch edits may come out different.
TRIAL_BUILD ?= $(abspath $(FLOW_BUILD)/../trial)
TRIAL_PATCH := eco/trial/rtl.patch
TRIAL_FILES  = $(patsubst $(abspath rtl)/%,$(TRIAL_BUILD)/rtl/%,$(RTL_PATHS))

synth-trial: $(SYNTH_NETLIST) $(TRIAL_PATCH)
	rm -rf $(TRIAL_BUILD)/rtl $(TRIAL_BUILD)/synth
	mkdir -p $(TRIAL_BUILD)/synth
	cp -r rtl $(TRIAL_BUILD)/rtl
	patch -p1 -d $(TRIAL_BUILD) --no-backup-if-mismatch < $(TRIAL_PATCH)
	$(call SYNTH_RUN,$(TRIAL_FILES),$(TRIAL_BUILD)/synth,$(SYNTH_BORDERS))

# Every module but those that the patch edits must come out identical. The
# top holds the filter and the ring station flat and is built again with any
# edit, so it is listed with the edited modules.
TRIAL_EDITED := kersantite_hme khme_move khme_registers

.PHONY: synth-trial trial-compare trial-compare-test

trial-compare:
	python3 scripts/compare_modules.py $(SYNTH_HIER) $(TRIAL_BUILD)/synth/kersantite_hme_hier.v \
	  --edited $(TRIAL_EDITED)

trial-compare-test:
	python3 scripts/compare_modules.py --self-test $(SYNTH_HIER) --edited $(TRIAL_EDITED)

# The trial runs in TRIAL_BUILD, the scratch folder of synth-trial beside
# the base build, and only reads the base: the ECO variant's routed
# database and the base scan chains.
TRIAL_BASE    ?= $(ECO_RESULTS)
TRIAL_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt
TRIAL_SYNTH   := $(TRIAL_BUILD)/synth/kersantite_hme.v
TRIAL_RTL     := $(TRIAL_BUILD)/rtl
TRIAL_CHANGES := $(abspath eco/trial/changes.txt)
TRIAL_CONFIG  := signoff/kersantite_hme_trial.toml
TRIAL_JOBS    ?= 4

TRIAL_FLOW    := $(TRIAL_BUILD)/flow
TRIAL_RESULTS := $(TRIAL_FLOW)/results/asap7/kersantite_hme/trial
TRIAL_MAKE     = $(FLOW_MAKE) WORK_HOME=$(TRIAL_FLOW) FLOW_VARIANT=trial

# The testbench tests the released function, so the trial's sign-off
# leaves out the bench, gate simulation, coverage and mutants, and the power
# and IR drop, whose activity comes from the bench's workload.
TRIAL_SIGNOFF := frozen,equiv,rtl,structure,crossings,slack,electrical,clocks,constrained,routing,placement,grid,drc,lvs,parasitics,corners,sdc,exceptions
TRIAL_VARS     = -D trial=$(TRIAL_BUILD) -D base=$(TRIAL_BASE)

.PHONY: trial trial-eco trial-design trial-signoff trial-checks

# ============================================================================
# Whole path
# ============================================================================

trial:
	$(MAKE) --no-print-directory synth-trial
	$(MAKE) --no-print-directory trial-eco
	@status=0; \
	$(MAKE) --no-print-directory trial-signoff || status=1; \
	$(MAKE) --no-print-directory trial-checks || status=1; \
	exit $$status

# ============================================================================
# Change on the routed base
# ============================================================================

# The router's log is piped, so the result file decides whether the change
# went through.
trial-eco: $(TRIAL_BASE)/6_final.odb $(TRIAL_CHANGES)
	rm -rf $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_RESULTS)
	$(TRIAL_MAKE) $(BACKEND_VARS) run RUN_SCRIPT=$(BACKEND_DIR)/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal \
	  METAL_DB=$< METAL_CHANGES=$(TRIAL_CHANGES) METAL_CHAINS=$(TRIAL_CHAINS) METAL_OUT=$(TRIAL_RESULTS)
	test -f $(TRIAL_RESULTS)/6_1_fill.odb
	$(TRIAL_MAKE) $(BACKEND_VARS) do-6_report do-gds
	cp $(TRIAL_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_final.sdc
	grep '^Metal:' $(TRIAL_FLOW)/logs/asap7/kersantite_hme/trial/6_metal.log

# ============================================================================
# Sign-off and project checks of the trial layout
# ============================================================================

# The rtl check reads the patched copy of the RTL, named in a copy of the
# design description.
trial-design:
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(TRIAL_RTL) $(TRIAL_BUILD)/design.json

trial-signoff: trial-design
	signoff run $(TRIAL_CONFIG) $(TRIAL_VARS) --only $(TRIAL_SIGNOFF) -j $(TRIAL_JOBS) --out $(TRIAL_BUILD)/signoff

trial-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(TRIAL_RESULTS)/6_final.def \
	  CHECK_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory check-cells CELL_DB=$(TRIAL_RESULTS)/6_final.def \
	  CHECK_SPEF=$(TRIAL_RESULTS)/6_final.spef SYNTH_RESULT=$(TRIAL_SYNTH) CHECK_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(TRIAL_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(TRIAL_RESULTS)/scan_chains.txt CHECK_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory spare-paths SPARE_DB=$(TRIAL_RESULTS)/6_final.def \
	  SPARE_SPEF=$(TRIAL_RESULTS)/6_final.spef CHECK_BUILD=$(TRIAL_BUILD)/checks || status=1; \
	exit $$status
