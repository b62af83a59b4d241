# ============================================================================
# eco.mk
# Functional ECO: patched sources, their synthesis and checks
# ============================================================================

# Included from the top Makefile after flow/flow.mk. The release's rtl/ and
# tb/ stay as they are; the patches of eco/ are applied to a copy of them.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE  := build/eco/src
ECO_CONFIG  := signoff/kersantite_hme_eco.toml
ECO_DESIGN  := eco/design.json

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["files"] if not f.startswith("models/")))')

# Synthesis of the patched RTL, which the sign-off compares with the ECO
# layout
ECO_FLOW_BUILD   := $(abspath build/eco/flow)
ECO_SYNTH_NETLIST = $(ECO_FLOW_BUILD)/synth/kersantite_hme.v

.PHONY: eco-source eco-synth eco-lint eco-bench eco-bench-run eco-bench-probes

# ============================================================================
# Patched copy
# ============================================================================

eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(wildcard rtl/*.sv rtl/lib/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco-lint: eco-source
	verilator --lint-only -Wall $(RTL_LINT_WAIVE) --top-module kersantite_hme \
	  $(ECO_RTL_FILES) models/*.sv

eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# ============================================================================
# Bench of the patched copy, as the sign-off builds it
# ============================================================================

ECO_BENCH_BUILD    := build/eco/bench
ECO_BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_BENCH_PLUSARGS  = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

eco-bench: eco-source
	mkdir -p $(ECO_BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -Mdir $(ECO_BENCH_BUILD) \
	  $(ECO_RTL_FILES) models/*.sv $(ECO_BENCH_FILES) > $(ECO_BENCH_BUILD)/build.log 2>&1 \
	  || (tail -30 $(ECO_BENCH_BUILD)/build.log; exit 1)
	$(MAKE) --no-print-directory eco-bench-run

eco-bench-run:
	$(call run_bench,$(ECO_BENCH_BUILD),$(ECO_BENCH_PLUSARGS))

# ============================================================================
# Probe bench of the sign-off configuration, with the runs of CTRL bit 2
# ============================================================================

ECO_PROBE_BUILD    := build/eco/bench-probes
ECO_PROBE_PLUSARGS  = $(shell python3 -c 'import tomllib; print(" ".join(a.replace(" ", ",") for a in tomllib.load(open("$(ECO_CONFIG)", "rb"))["extra_bench"][0]["plusargs"]))')

eco-bench-probes: eco-source
	mkdir -p $(ECO_PROBE_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module khme_tb -DKHME_INTERNAL_PROBES \
	  -Mdir $(ECO_PROBE_BUILD) $(ECO_RTL_FILES) models/*.sv $(ECO_BENCH_FILES) $(ECO_SOURCE)/tb/khme_tb_probes.sv \
	  > $(ECO_PROBE_BUILD)/build.log 2>&1 || (tail -30 $(ECO_PROBE_BUILD)/build.log; exit 1)
	$(call run_bench,$(ECO_PROBE_BUILD),$(ECO_PROBE_PLUSARGS))
