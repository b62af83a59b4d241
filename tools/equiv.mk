# ============================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL, by eqcheck
# ============================================================================

# Included after flow/flow.mk, whose folders, libraries and RTL list it uses.

EQCHECK             := eqcheck
EQUIV_THREADS       ?= 8
EQUIV_BUDGET_S      ?= 600
EQUIV_TEST_BUDGET_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build/ is one. It also
# refuses inputs in its working folder, so they go to in/ below it.
EQUIV_ROOT   = $(shell realpath -m $(FLOW_BUILD))/equiv
EQUIV_DB     = $(FLOW_RESULTS)/3_place.odb
EQUIV_STAGES = $(dir $(SYNTH_NETLIST))stages
EQUIV_LIBS   = $(FLOW_SLOW_LIBS) $(FLOW_MACRO_LIBS)

equiv_comma := ,
EQUIV_LIBERTY = $(subst ' ','$(equiv_comma) ',$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# ============================================================================
# One check: $(call EQUIV_RUN,folder,plant_fault,budget)
# ============================================================================

# The reference is the RTL in word-level cells. The netlist comes from the
# placed database, and the stages of the same synthesis guide the search.
define EQUIV_RUN
@test -f $(EQUIV_DB) || (echo "equiv: $(EQUIV_DB) is missing, run flow-place first"; exit 1)
@test -d $(EQUIV_STAGES) || (echo "equiv: $(EQUIV_STAGES) is missing, synthesize again"; exit 1)
rm -rf $(1)
mkdir -p $(1)/in

$(GATESYN) ref --top kersantite_hme $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_PATHS) \
  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)

DB_IN=$(EQUIV_DB) NETLIST_OUT=$(1)/in/placed.v CHECK_OUT=$(1)/in/net.v PLANT_FAULT=$(2) \
  $(LAYPNR) -exit tools/equiv_netlist.tcl > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; exit 1)
@grep '^Fault:' $(1)/netlist.log || true

cp -r $(EQUIV_STAGES) $(1)/in/stages
sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(3)|" \
  tools/equiv_job.yaml > $(1)/job.yaml

cd $(1) && start=$$(date +%s); \
  $(EQCHECK) --config job.yaml > run.log 2>&1; \
  echo $$? > exit_code; \
  echo "$$(( $$(date +%s) - start )) s" > wall_time
@grep -q 'Verdict:' $(1)/run.log && grep 'Verdict:' $(1)/run.log | sed 's/^.*Verdict:/Verdict:/' || tail -20 $(1)/run.log
@echo "eqcheck exit $$(cat $(1)/exit_code) after $$(cat $(1)/wall_time)"
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: equiv-place equiv-test

# Only exit 0 passes. Exit 2, no answer, fails as well.
equiv-place:
	$(call EQUIV_RUN,$(EQUIV_ROOT)/place,0,$(EQUIV_BUDGET_S))
	@test "$$(cat $(EQUIV_ROOT)/place/exit_code)" = 0

# Self-test on a copy with one AND2 before a scan flop made an OR2: only
# exit 1, a difference, passes.
equiv-test:
	$(call EQUIV_RUN,$(EQUIV_ROOT)/test,1,$(EQUIV_TEST_BUDGET_S))
	@test "$$(cat $(EQUIV_ROOT)/test/exit_code)" = 1
