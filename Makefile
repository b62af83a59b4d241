# ============================================================================
# Makefile
# Build, test and sign-off targets of Kersantite-HME
# ============================================================================

SHELL          := /bin/bash
SIGNOFF_CONFIG := signoff/kersantite_hme.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all test ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-power \
        lint bench bench-probes gate-probes gate-faults layout signoff signoff-timing power-budget retry-faults ring-faults clean

all: lint

include flow/flow.mk
include flow/backend.mk
include tools/equiv.mk
include model/model.mk
include scripts/checks.mk

# flow/trial.mk and flow/store_only.mk hold the metal-only changes made on
# release 1.6's layout. They need that layout, so they are not included here
# (see the README for the commit at which they run).

# ============================================================================
# RTL checks
# ============================================================================

RTL_LINT_WAIVE := -Wno-DECLFILENAME -Wno-UNUSEDPARAM

lint:
	verilator --lint-only -Wall $(RTL_LINT_WAIVE) --top-module kersantite_hme \
	  $(RTL_FILES) models/*.sv

# ============================================================================
# Bench in Verilator, as the sign-off builds it
# ============================================================================

BENCH_BUILD    := build/bench
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# The core period of every bench run, as the sign-off adds it: the first
# clock's period in design.json
BENCH_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

$(BENCH_BUILD)/Vkhme_tb: $(RTL_FILES) $(BENCH_FILES) $(wildcard models/*.sv)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -Mdir $(BENCH_BUILD) \
	  $(RTL_FILES) models/*.sv $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/build.log; exit 1)

# Every run of list $(2), with its verdict and time, from the bench built in
# folder $(1)
define run_bench
	@status=0; \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(1)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/Vkhme_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-40s %-12s %6.1f s\n' "$$args" "$$verdict" $$(echo "$$end - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status
endef

bench: $(BENCH_BUILD)/Vkhme_tb
	$(call run_bench,$(BENCH_BUILD),$(BENCH_PLUSARGS))

# ============================================================================
# Bench with the probes of internal power rules, on the RTL only
# ============================================================================

BENCH_PROBE_BUILD := build/bench-probes

$(BENCH_PROBE_BUILD)/Vkhme_tb: $(RTL_FILES) $(BENCH_FILES) tb/khme_tb_probes.sv $(wildcard models/*.sv)
	mkdir -p $(BENCH_PROBE_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -DKHME_INTERNAL_PROBES \
	  -Mdir $(BENCH_PROBE_BUILD) $(RTL_FILES) models/*.sv $(BENCH_FILES) tb/khme_tb_probes.sv \
	  > $(BENCH_PROBE_BUILD)/build.log 2>&1 \
	  || (tail -30 $(BENCH_PROBE_BUILD)/build.log; exit 1)

bench-probes: $(BENCH_PROBE_BUILD)/Vkhme_tb
	$(call run_bench,$(BENCH_PROBE_BUILD),$(BENCH_PLUSARGS))

# ============================================================================
# Media macro clock gates: probes, and faults that must fail
# ============================================================================

gate-probes:
	tests/probes/run_gate_probes.sh build/gate-probes

gate-faults:
	tests/probes/gate_faults.sh build/gate-faults

# Retry disable read one edge late and one edge early: retry_edge must fail
retry-faults:
	tests/probes/retry_faults.sh build/retry-faults

# EVENT[8] cleared by other accesses or by a write in core reset: reset_ring
# must fail
ring-faults:
	tests/probes/ring_faults.sh build/ring-faults

# ============================================================================
# Continuous integration: the README's test
# ============================================================================

CI_OUT := build/signoff

test: ci

ci: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-power

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

ci-flow: flow-place

ci-equiv: flow-place equiv-place

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

ci-floorplan: flow-place flow-check

ci-power:
	python3 scripts/power_budget_test.py

# ============================================================================
# Sign-off
# ============================================================================

# The final layout from a clean build folder: synthesis through routing,
# GDS, the ECO variant and the picture
layout:
	rm -rf $(FLOW_BUILD)
	$(MAKE) --no-print-directory flow-place
	$(MAKE) --no-print-directory flow-cts
	$(MAKE) --no-print-directory flow-route
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory flow-image IMAGE_DEF=$(ECO_RESULTS)/6_final.def

# Sign-off and the project's own checks, all run on the ECO layout before
# the verdict
SIGNOFF_CHECKS = CLOCK_DB=$(ECO_RESULTS)/6_final.def CELL_DB=$(ECO_RESULTS)/6_final.def \
  CHECK_SPEF=$(ECO_RESULTS)/6_final.spef SYNTH_RESULT=$(SYNTH_NETLIST) \
  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
  RESET_NETLIST=$(ECO_RESULTS)/6_final.v

# The record of runs/signoff.csv is renewed unless SIGNOFF_RECORD is empty.
SIGNOFF_RECORD ?= --record

signoff: layout
	$(MAKE) --no-print-directory views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for check in check-clock check-cells check-scan check-reset; do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECKS) || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(SIGNOFF_JOBS) --out $(CI_OUT)/timing

# Power split by group, unit, macro and register bank, from a sign-off run
POWER_RUN ?= build/signoff/kersantite_hme

power-budget:
	python3 scripts/power_budget.py --run $(POWER_RUN) --rst build/power_budget.rst

clean:
	rm -rf build/bench build/signoff
