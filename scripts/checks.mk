# ============================================================================
# checks.mk
# Project checks of targets that sign-off does not measure
# ============================================================================

include tools/sim.mk

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS  ?= $(abspath build/flow/results/asap7/kersantite_hme/base)
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
OPENROAD      ?= openroad

# ============================================================================
# Inputs
# ============================================================================

CHECK_SDC     ?= constraints/kersantite_hme.sdc
CHECK_SPEF    ?=
CLOCK_DB      ?= $(FLOW_RESULTS)/4_cts.def
CELL_DB       ?= $(FLOW_RESULTS)/6_final.def
SYNTH_RESULT  ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
RESET_NETLIST ?=

# Self-tests run on the placed design, which has chains but no clock tree.
PLACED_DB     ?= $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(CHECK_BUILD)/3_place.v

CHECK_MACROS  := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
CHECK_LEFS    ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty of one corner: every Vt, then the macros' typical view
check_libs = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

CHECK_ENV = CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_BUILD=$(CHECK_BUILD)

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)

.PHONY: checks check-clock check-cells check-scan check-reset check-test clock-paths path-classes spare-paths

checks: check-clock check-cells check-scan check-reset

# ============================================================================
# Clock targets at SS, TT and FF
# ============================================================================

check-clock:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs="$(call check_libs,SS)" ;; \
	    TT) libs="$(call check_libs,TT)" ;; \
	    FF) libs="$(call check_libs,FF)" ;; \
	  esac; \
	  log=$(CHECK_BUILD)/clock_$$corner.log; \
	  $(CHECK_ENV) CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	    $(OPENROAD_RUN) scripts/clock_targets.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Clock targets/,$$p; /^clock_targets: cannot run/p' $$log; \
	done; exit $$status

# Cell and wire delay of the register clock paths, for the corner ratios
# of the written schedule
clock-paths:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs="$(call check_libs,SS)" ;; \
	    TT) libs="$(call check_libs,TT)" ;; \
	    FF) libs="$(call check_libs,FF)" ;; \
	  esac; \
	  log=$(CHECK_BUILD)/clock_paths_$$corner.log; \
	  $(CHECK_ENV) CHECK_DB=$(CELL_DB) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	    $(OPENROAD_RUN) scripts/clock_paths.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Clock paths/,$$p; /^clock_paths: cannot run/p' $$log; \
	done; exit $$status

# ============================================================================
# Hold buffers, SLVT, utilization, clock slew
# ============================================================================

check-cells:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for mode in func shift; do \
	  log=$(CHECK_BUILD)/cells_$$mode.log; \
	  $(CHECK_ENV) CHECK_DB=$(CELL_DB) CHECK_NETLIST=$(SYNTH_RESULT) CHECK_MODE=$$mode \
	    CHECK_LIBS_SS="$(call check_libs,SS)" CHECK_LIBS_TT="$(call check_libs,TT)" \
	    CHECK_LIBS_FF="$(call check_libs,FF)" \
	    $(OPENROAD_RUN) scripts/cell_targets.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Cell targets/,$$p; /^cell_targets: cannot run/p' $$log; \
	done; exit $$status

# ============================================================================
# Setup slack by path class at SS
# ============================================================================

# The placed design (ideal clocks and the written schedule) unless
# CLASS_SPEF names the parasitics of a routed one
CLASS_DB   ?= $(FLOW_RESULTS)/3_place.def
CLASS_SPEF ?=

path-classes:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_ENV) CHECK_DB=$(CLASS_DB) CHECK_SPEF=$(CLASS_SPEF) CHECK_CORNER=SS \
	  CHECK_LIBS="$(call check_libs,SS)" $(OPENROAD_RUN) scripts/path_classes.tcl \
	  > $(CHECK_BUILD)/path_classes.log 2>&1; status=$$?; \
	sed -n '/^Path classes/,$$p; /^path_classes: cannot run/p' $(CHECK_BUILD)/path_classes.log; exit $$status

# ============================================================================
# Paths through spares in use
# ============================================================================

# Setup at SS and hold at FF through each pin of every spare that a
# metal-only change uses (SPARE_DB, SPARE_SPEF)
SPARE_DB   ?= $(CELL_DB)
SPARE_SPEF ?= $(CHECK_SPEF)

spare-paths:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for run in SS:max FF:min; do \
	  corner=$${run%:*}; delay=$${run#*:}; \
	  case $$corner in \
	    SS) libs="$(call check_libs,SS)" ;; \
	    FF) libs="$(call check_libs,FF)" ;; \
	  esac; \
	  log=$(CHECK_BUILD)/spare_paths_$$corner.log; \
	  $(CHECK_ENV) CHECK_DB=$(SPARE_DB) CHECK_SPEF=$(SPARE_SPEF) CHECK_CORNER=$$corner CHECK_DELAY=$$delay \
	    CHECK_LIBS="$$libs" $(OPENROAD_RUN) scripts/spare_paths.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^Spare paths/,$$p; /^spare_paths: cannot run/p' $$log; \
	done; exit $$status

# ============================================================================
# Scan shift and reset simulations
# ============================================================================

check-scan:
	CHECK_BUILD=$(CHECK_BUILD) scripts/scan_shift --threads $(CHECK_THREADS) $(SCAN_NETLIST) $(SCAN_CHAINS)

check-reset:
	RTL_FILES="$(RTL_FILES)" CHECK_BUILD=$(CHECK_BUILD) scripts/reset_check
ifneq ($(strip $(RESET_NETLIST)),)
	CHECK_BUILD=$(CHECK_BUILD) scripts/reset_check $(RESET_NETLIST)
endif

# ============================================================================
# Self-tests: each check must fail on bad input
# ============================================================================

$(PLACED_NETLIST): $(PLACED_DB)
	@mkdir -p $(dir $@)
	$(CHECK_ENV) CHECK_DEF=$< CHECK_VERILOG=$@ $(OPENROAD_RUN) scripts/def_to_verilog.tcl \
	  > $(CHECK_BUILD)/def_to_verilog.log 2>&1

check-test: $(PLACED_NETLIST)
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; status=0; \
	$(CHECK_ENV) CHECK_DB=$(PLACED_DB) CHECK_CORNER=SS CHECK_LIBS="$(call check_libs,SS)" \
	  $(OPENROAD_RUN) scripts/clock_targets.tcl > $(CHECK_BUILD)/clock_self_test.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'MISS' $(CHECK_BUILD)/clock_self_test.log; then \
	  echo "clock_targets self-test: PASS (a layout without a clock tree misses)"; \
	else \
	  echo "clock_targets self-test: FAIL, see $(CHECK_BUILD)/clock_self_test.log"; status=1; \
	fi; \
	$(CHECK_ENV) CHECK_DB=$(PLACED_DB) CHECK_NETLIST=$(SYNTH_RESULT) CHECK_SELF_TEST=1 \
	  CHECK_LIBS_SS="$(call check_libs,SS)" CHECK_LIBS_TT="$(call check_libs,TT)" \
	  CHECK_LIBS_FF="$(call check_libs,FF)" \
	  $(OPENROAD_RUN) scripts/cell_targets.tcl > $(CHECK_BUILD)/cells_self_test.log 2>&1 || status=1; \
	tail -1 $(CHECK_BUILD)/cells_self_test.log; \
	CHECK_BUILD=$(CHECK_BUILD) scripts/scan_shift --self-test --threads $(CHECK_THREADS) \
	  $(PLACED_NETLIST) $(SCAN_CHAINS) | tail -1 || status=1; \
	RTL_FILES="$(RTL_FILES)" CHECK_BUILD=$(CHECK_BUILD) scripts/reset_check --self-test | tail -1 || status=1; \
	exit $$status
