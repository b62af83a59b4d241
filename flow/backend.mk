# ============================================================================
# backend.mk
# Clock tree, routing, final views and ECO targets
# ============================================================================

# Included from the top Makefile after flow/flow.mk, whose FLOW_MAKE runs
# each stage. Stages run by their do- targets, so a stage is redone only
# when asked and never pulls the placement along.

include tools/backend.mk

BACKEND_DIR := $(abspath flow)

# ============================================================================
# Stage settings
# ============================================================================

# Clock tree: macros off the tree in the pre hook, schedule, constraints
# and repair in the post hook. Margins are in ps, as in the libraries.
BACKEND_CTS_VARS = \
  PRE_CTS_TCL=$(BACKEND_DIR)/cts_pre.tcl \
  POST_CTS_TCL=$(BACKEND_DIR)/cts_post.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  BACKEND_SDC=$(FLOW_SDC) \
  SETUP_SLACK_MARGIN=0 \
  HOLD_SLACK_MARGIN=5

# Global routing: clocks on M5 and above. The stock repair after global
# routing is replaced by the post hook's, which counts the hold cells.
BACKEND_GRT_VARS = \
  PRE_GLOBAL_ROUTE_TCL=$(BACKEND_DIR)/grt_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(BACKEND_DIR)/grt_post.tcl \
  SKIP_INCREMENTAL_REPAIR=1

# Final report: resistance of M8 and M9, and slack with parasitics read
# for each corner
BACKEND_FINAL_VARS = \
  PRE_FINAL_REPORT_TCL=$(BACKEND_DIR)/final_pre.tcl \
  POST_FINAL_REPORT_TCL=$(BACKEND_DIR)/final_post.tcl

BACKEND_VARS = $(BACKEND_CTS_VARS) $(BACKEND_GRT_VARS) $(BACKEND_FINAL_VARS) $(BACKEND_TOOL_VARS)

.PHONY: flow-cts flow-grt flow-route flow-final flow-image flow-eco views views-commit

# Each stage starts from the last one's database and makes it first when it
# is missing; a named stage always runs again.
$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory flow-place

$(FLOW_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory flow-cts

$(FLOW_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory flow-route

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory flow-final

flow-cts: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) $(BACKEND_VARS) do-cts

# Global routing alone, to judge a change before detailed routing
flow-grt: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) $(BACKEND_VARS) do-5_1_grt

flow-route: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) $(BACKEND_VARS) do-route

# Fill, extraction, final report, DEF and GDS
flow-final: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) $(BACKEND_VARS) do-finish do-gds

# Picture of the routed layout; IMAGE_DEF names another, such as the ECO's.
# The labels are drawn on it and its colours reduced, which keeps it under
# 1 MB for the README.
BACKEND_IMAGE  := $(FLOW_REPORTS)/final_layout.png
BACKEND_LABELS := $(FLOW_REPORTS)/final_layout_labels.mvg
IMAGE_DEF      ?= $(FLOW_RESULTS)/6_final.def

flow-image: $(FLOW_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_OUT=$(BACKEND_IMAGE).raw.png \
	  IMAGE_LABELS=$(BACKEND_LABELS) IMAGE_LEFS="$(FLOW_LEFS)" \
	  openroad -no_splash -exit $(BACKEND_DIR)/layout_image.tcl
	convert $(BACKEND_IMAGE).raw.png -font DejaVu-Sans-Bold -draw "$$(cat $(BACKEND_LABELS))" -colors 96 -strip $(BACKEND_IMAGE)
	identify $(BACKEND_IMAGE)

# ============================================================================
# ECO
# ============================================================================

# Repair on the routed database, written as the filled database of the eco
# variant, whose final report, DEF and GDS the flow then makes. Set
# ECO_SPEF_DIR to a sign-off run's parasitics folder to repair on those.
ECO_RESULTS  := $(FLOW_BUILD)/results/asap7/kersantite_hme/eco
ECO_SPEF_DIR ?=

# An ECO changes few cells: no buffers taken out, no gates copied, no
# logic rebuilt. Slew is repaired 10% inside the limits, which leaves room
# for the nets that the pass routes again.
ECO_VARS = SKIP_BUFFER_REMOVAL=1 SKIP_GATE_CLONING=1 SKIP_PIN_SWAP=1 SLEW_MARGIN=10

# The flow pass repairs setup and hold, the shift pass hold in the shift
# mode where an endpoint misses the margin, and the recheck pass the setup
# that hold cells took from functional paths (release 1.4's first build
# lost 11 ps so at the flash write-ready port).

flow-eco: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/*_hold_cells.txt $(ECO_RESULTS)/
	$(FLOW_MAKE) $(BACKEND_VARS) $(ECO_VARS) run RUN_SCRIPT=$(BACKEND_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_flow \
	  ECO_MODE=flow ECO_DB=$< ECO_OUT=$(ECO_RESULTS) ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_flow.odb
	$(FLOW_MAKE) $(BACKEND_VARS) $(ECO_VARS) run RUN_SCRIPT=$(BACKEND_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	  ECO_MODE=shift ECO_DB=$(ECO_RESULTS)/6_eco_flow.odb ECO_OUT=$(ECO_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_shift.odb
	$(FLOW_MAKE) $(BACKEND_VARS) $(ECO_VARS) run RUN_SCRIPT=$(BACKEND_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_recheck \
	  ECO_MODE=flow ECO_PASS=recheck ECO_DB=$(ECO_RESULTS)/6_eco_shift.odb ECO_OUT=$(ECO_RESULTS)
	$(FLOW_MAKE) $(BACKEND_VARS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, abstract, netlist, parasitics per corner, a timing model per
# corner and mode, and the constraints of both modes, from the ECO layout.
# Each model is written in a session of its own, from constraints without
# the driving cell, which write_timing_model would count into every arc.
# The abstract, models and constraints are committed under views/.
VIEWS_DIR    := $(abspath build/views)
VIEWS_SDC    := $(VIEWS_DIR)/constraints_without_driver.sdc
VIEWS_FINAL  ?= $(ECO_RESULTS)
VIEWS_MODELS := SS:func TT:func FF:func SS:shift FF:shift
VIEWS_KEPT   := kersantite_hme.lef $(foreach model,$(VIEWS_MODELS),kersantite_hme_$(subst :,_,$(model)).lib) \
                kersantite_hme_func.sdc kersantite_hme_shift.sdc

views: $(VIEWS_FINAL)/6_final.odb $(VIEWS_FINAL)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(FLOW_SDC) > $(VIEWS_SDC)
	@status=0; jobs=; \
	for model in $(VIEWS_MODELS); do \
	  corner=$${model%:*}; mode=$${model#*:}; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(BACKEND_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$${corner}_$$mode \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_PART=model VIEW_DB=$< VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_SDC=$(VIEWS_SDC) > $(VIEWS_DIR)/views_$${corner}_$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for mode in func shift; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(BACKEND_DIR)/views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_PART=constraints VIEW_DB=$< VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_SDC=$(FLOW_SDC) > $(VIEWS_DIR)/views_sdc_$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(VIEWS_DIR)/views_*.log; exit 1; }
	for view in $(VIEWS_KEPT); do \
	  python3 $(BACKEND_DIR)/view_banner.py $(VIEWS_DIR)/$$view || exit 1; \
	done
	cp $(VIEWS_FINAL)/6_final.gds $(VIEWS_DIR)/kersantite_hme.gds
	ls -l $(VIEWS_DIR)

# Copies the views just built over the committed ones
views-commit:
	for view in $(VIEWS_KEPT); do cp $(VIEWS_DIR)/$$view views/$$view || exit 1; done
