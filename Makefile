DESIGN := pme
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/pme_func.sdc
SHIFT_SDC := constraints/pme_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pme.v
FINAL_DIR := $(BUILD)/final

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.PHONY: ci bench synth equiv early check cts-check census test-model test-units signoff signoff-release FORCE

include tools/tools.mk
include flow/flow.mk

SIGNOFF := signoff run signoff/pme_1200.toml -j $(THREADS)

# The last netlist through placement is proved against the RTL, or the synthesized one until placement exists.
EQUIV_NETLIST := $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_DIR := $(BUILD)/equiv

# A variable that flow/flow.mk must define before a target can run.
need = @test -n '$($(1))' || { echo '$(1) is not defined (flow/flow.mk)'; exit 1; }

# CONTINUOUS INTEGRATION
# Steps run in this order and the first failure ends the run.
CI_STEPS := test-model test-units test-cross-queue test-cross-queue-fault test-cross-queue-fault-hold schedule \
	schedule-fault test-survivors test-survivor-8 test-survivor-21 test-survivor-108 test-survivor-faults bench synth \
	check loop-report cts-check scan-sim xcheck early equiv

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$step failed"; \
	        echo "$$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	done; \
	echo "$$passed passed, 0 failed"

# MODEL AND UNIT TESTS
test-model:
	python3 -m pytest -q model

UNIT_FILES := $(RTL_FILES) $(sort $(wildcard tests/unit/sim_model_*.sv)) tests/unit/pme_stats_tb.sv
UNIT_LOG := $(BUILD)/units/pme_stats_tb.log

test-units:
	mkdir -p $(dir $(UNIT_LOG))
	$(call SIMULATE,pme_stats_tb,$(UNIT_FILES)) > $(UNIT_LOG) 2>&1 || { cat $(UNIT_LOG); exit 1; }
	cat $(UNIT_LOG)
	grep -qx 'BENCH PASS' $(UNIT_LOG)
	! grep -q 'BENCH FAIL' $(UNIT_LOG)

# BENCH
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# STAMPS
# A stamp changes only when the content of its files does, so a stage is redone on an edit, never on a date.
$(STAMPS)/synth: FORCE
	@scripts/restamp $@ design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

$(STAMPS)/equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@scripts/restamp $@ $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.sh tools/equiv.yaml tools/remove_ports.py

FORCE:

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
equiv: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/proved: $(STAMPS)/equiv
	$(call PROVE,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(RTL_FILES))
	touch $@

# PLACEMENT CHECKS
early: place
	$(call need,PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

check: place
	$(call need,PLACE_CHECK)
	$(PLACE_CHECK)

# The chains are stitched again after the clock tree, so the scan checks follow that stage.
cts-check: cts
	$(call need,CTS_CHECK)
	$(CTS_CHECK)

# SIGN-OFF
# The whole run and the project's own checks of the final layout. Every step runs, and the target
# fails at the end if any of them did. RECORD=--record renews runs/signoff.csv, and RELEASE=--release
# holds the run to the release bars, under which nothing may be open.
SIGNOFF_OUT := build/signoff/pme
RECORD ?=
RELEASE ?=

signoff: signoff-release
	@echo "signoff: the block and its own checks passed"

signoff-release: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) views
	@failed=""; \
	$(SIGNOFF) $(RECORD) $(RELEASE) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-sim xcheck NETLIST=$(FINAL_NETLIST) || failed="$$failed netlist-simulation"; \
	$(MAKE) --no-print-directory scan-capture NETLIST=$(FINAL_NETLIST) || failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory census || failed="$$failed hold-census"; \
	$(MAKE) --no-print-directory clock-tree || failed="$$failed clock-tree"; \
	scripts/loop_report --def $(FINAL_DEF) --sdc $(FUNC_SDC) --spef $(HANDOFF_SPEF) --clock-tree \
	    --out $(FINAL_DIR)/loop.rpt || failed="$$failed loop-report"; \
	$(MAKE) --no-print-directory handoff handoff-check SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    || failed="$$failed handoff"; \
	openroad -python -exit scripts/check_floorplan.py --def $(FINAL_DEF) --chains $(FINAL_CHAINS) \
	    --settings flow/settings.tcl $(if $(ECO_SPARES),--eco-spares $(ECO_SPARES)) || failed="$$failed floorplan-check"; \
	if [ -n "$$failed" ]; then echo "signoff-release: failed:$$failed"; exit 1; fi

# CLOCK TREE
# Skew and insertion delay of each clock on the final layout and its extracted parasitics, a
# session for each corner.
TREE_CORNERS := slow typical fast
TREE_REPORTS := $(TREE_CORNERS:%=$(FINAL_DIR)/clock_tree_%.txt)

.PHONY: clock-tree

clock-tree: $(TREE_REPORTS)
	cat $^

$(FINAL_DIR)/clock_tree_%.txt: $(FINAL_ODB) $(HANDOFF_SPEF) $(FUNC_SDC) scripts/clock_tree.tcl
	TREE_CORNER=$* TREE_DB=$(FINAL_ODB) TREE_SDC=$(FUNC_SDC) TREE_SPEF=$(HANDOFF_SPEF) TREE_OUT=$@.part \
		RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(FINAL_DIR) $(PNR) scripts/clock_tree.tcl \
		> $(FINAL_DIR)/clock_tree_$*.log 2>&1 || { tail -20 $(FINAL_DIR)/clock_tree_$*.log; exit 1; }
	test $$(grep -c ' sinks ' $@.part) = 2
	mv $@.part $@

# HOLD CENSUS
# Hold-repair cells of the final layout by the pin they protect and the stage that put them in,
# and the power of the sign-off run by group. The release keeps at most HOLD_CELLS_MAX of them.
HOLD_CELLS_MAX := 2500
CENSUS := $(FINAL_DIR)/hold_census.txt

census: $(FINAL_DEF) $(CTS_DEF) $(ROUTED_DEF) $(ECO_DEF)
	openroad -python -exit scripts/hold_census.py --def $(FINAL_DEF) --stage cts=$(CTS_DEF) \
		--stage route=$(ROUTED_DEF) --stage eco=$(ECO_DEF) --power $(SIGNOFF_OUT)/power/instances.tsv \
		--report $(SIGNOFF_OUT)/report.json --stated-power signoff/pme_1200.limits.toml \
		--max-hold-cells $(HOLD_CELLS_MAX) --cells $(FINAL_DIR)/hold_cells.tsv --out $(CENSUS)

# SLACK DRIFT
# Endpoint slacks of the routed and final databases under each parasitic estimate, a session for
# each state, mode and corner, set against those of the sign-off run. The hold margins of the
# flow are derived from its table. DRIFT_LAYOUT and DRIFT_SIGNOFF may name another run's folders.
DRIFT_DIR ?= $(BUILD)/drift
DRIFT_LAYOUT ?= $(LAYOUT_DIR)
DRIFT_SIGNOFF ?= $(SIGNOFF_OUT)/timing
DRIFT_STATES := final routeplace routeglobal routeext
DRIFT_SLACKS := $(foreach state,$(DRIFT_STATES),$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(DRIFT_DIR)/$(state)_$(mode)_$(corner).tsv))) $(DRIFT_DIR)/setup_func_slow.tsv

.PHONY: slack-drift

slack-drift: $(DRIFT_SLACKS) scripts/slack_drift.py
	python3 scripts/slack_drift.py --slacks $(DRIFT_DIR) --signoff $(DRIFT_SIGNOFF) --out $(DRIFT_DIR)/drift.txt

# $(call drift_part,index) of a name such as routeglobal_func_fast
drift_part = $(word $(1),$(subst _, ,$*))
drift_db = $(DRIFT_LAYOUT)/$(if $(filter final setup,$(drift_state)),6_eco,5_route).odb
drift_state = $(call drift_part,1)
drift_parasitics = $(if $(filter final setup,$(drift_state)),$(DRIFT_LAYOUT)/6_eco.spef,\
	$(if $(filter routeplace,$(drift_state)),placement,\
	$(if $(filter routeglobal,$(drift_state)),global,$(DRIFT_LAYOUT)/5_route.spef)))

$(DRIFT_DIR)/%.tsv: scripts/endpoint_slacks.tcl
	mkdir -p $(DRIFT_DIR)
	SLACK_SIDE=$(if $(filter setup,$(drift_state)),max,min) SLACK_CORNER=$(call drift_part,3) \
		SLACK_DB=$(drift_db) SLACK_SDC=constraints/pme_$(call drift_part,2).sdc \
		SLACK_PARASITICS=$(strip $(drift_parasitics)) SLACK_OUT=$@ RESULTS_DIR=$(DRIFT_DIR) REPORTS_DIR=$(DRIFT_DIR) \
		$(PNR) scripts/endpoint_slacks.tcl > $(DRIFT_DIR)/$*.log 2>&1 || { tail -20 $(DRIFT_DIR)/$*.log; exit 1; }

# NETLIST SIMULATION
# NETLIST and CHAINS name another netlist and its chain file, such as the routed ones.
NETLIST := $(CTS_NETLIST)
CHAINS := $(FINAL_CHAINS)
NETSIM_DIR := $(BUILD)/netsim
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_DIR := $(NETSIM_DIR)/scan
XCHECK_DIR := $(NETSIM_DIR)/xcheck

# CAPTURE
# The netlist's capture is compared with that of the synthesized netlist from the same state.
# REFERENCE names another synthesized netlist, of the same build as NETLIST.
REFERENCE := $(SYNTH_NETLIST)
CAPTURE_DIR := $(NETSIM_DIR)/capture
CAPTURE_PATTERNS := 320

# RESET ORDERS
# The four-state check runs once for each order that the power-on rule allows, and once for
# core_early, which the rule excludes and which is reported without being judged.
XCHECK_ORDERS := ring_first core_first core_clock_late together ring_reset core_reset
XCHECK_EXCLUDED := core_early
XCHECK_RUNS := $(addprefix xcheck-,$(XCHECK_ORDERS) $(XCHECK_EXCLUDED))

# $(call NETLIST_FILES,folder,benches)
NETLIST_FILES = python3 scripts/netlist_files.py --netlist $(NETLIST) --cells $(CELL_MODELS) \
	--macros rtl/macros --out $(1) --bench $(2)

.PHONY: scan-sim scan-capture xcheck $(XCHECK_RUNS)

scan-sim: $(NETLIST) $(CHAINS)
	rm -rf $(SCAN_SIM_DIR)
	python3 scripts/scan_bench.py --netlist $(NETLIST) --chains $(CHAINS) --spare-prefix '$(SPARE_PREFIX)' \
		--out $(SCAN_SIM_DIR)/pme_scan_tb.sv
	$(call NETLIST_FILES,$(SCAN_SIM_DIR),$(SCAN_SIM_DIR)/pme_scan_tb.sv)
	$(call SIMULATE_NETLIST,pme_scan_tb,$(SCAN_SIM_DIR)/files.f) > $(SCAN_SIM_DIR)/sim.log 2>&1 \
		|| { tail -30 $(SCAN_SIM_DIR)/sim.log; exit 1; }
	cat $(SCAN_SIM_DIR)/sim.log
	grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/sim.log

scan-capture: $(NETLIST) $(CHAINS) $(REFERENCE)
	rm -rf $(CAPTURE_DIR)
	python3 scripts/capture_bench.py --netlist $(NETLIST) --chains $(CHAINS) --reference $(REFERENCE) \
		--cells $(CELL_MODELS) --macros rtl/macros --spare-prefix '$(SPARE_PREFIX)' \
		--patterns $(CAPTURE_PATTERNS) --out $(CAPTURE_DIR)
	python3 scripts/netlist_files.py --netlist $(NETLIST) $(CAPTURE_DIR)/pme_reference.v --cells $(CELL_MODELS) \
		--macros rtl/macros --out $(CAPTURE_DIR) --bench $(CAPTURE_DIR)/pme_capture_tb.sv
	$(call SIMULATE_NETLIST,pme_capture_tb,$(CAPTURE_DIR)/files.f) > $(CAPTURE_DIR)/sim.log 2>&1 \
		|| { tail -40 $(CAPTURE_DIR)/sim.log; exit 1; }
	cat $(CAPTURE_DIR)/sim.log
	grep -qx 'CAPTURE PASS' $(CAPTURE_DIR)/sim.log

$(XCHECK_DIR)/files.f: $(NETLIST) FORCE
	rm -rf $(XCHECK_DIR)
	$(call NETLIST_FILES,$(XCHECK_DIR),tests/netlist/pme_xcheck_tb.sv)

# Each run keeps its log and exit code, so that every order is reported before xcheck judges them.
$(XCHECK_RUNS): xcheck-%: $(XCHECK_DIR)/files.f
	$(call SIMULATE_NETLIST,pme_xcheck_tb,$<) +order=$* > $(XCHECK_DIR)/$*.log 2>&1; \
	echo $$? > $(XCHECK_DIR)/$*.exit

# A legal order passes on its PASS line and exit code 0. The excluded order only has to finish.
xcheck: $(XCHECK_RUNS)
	@failed=""; \
	for order in $(XCHECK_ORDERS) $(XCHECK_EXCLUDED); do \
	    echo "--- $$order ($(XCHECK_DIR)/$$order.log)"; \
	    cat $(XCHECK_DIR)/$$order.log; \
	done; \
	for order in $(XCHECK_ORDERS); do \
	    if [ "$$(cat $(XCHECK_DIR)/$$order.exit)" != 0 ] || ! grep -qx "XCHECK $$order PASS" $(XCHECK_DIR)/$$order.log; then \
	        failed="$$failed $$order"; \
	    fi; \
	done; \
	for order in $(XCHECK_EXCLUDED); do \
	    if [ "$$(cat $(XCHECK_DIR)/$$order.exit)" != 0 ] \
	        || ! grep -qx "XCHECK $$order DONE, outside the rule, not judged" $(XCHECK_DIR)/$$order.log; then \
	        failed="$$failed $$order(did not finish)"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: failed:$$failed"; exit 1; fi; \
	echo "xcheck: $(words $(XCHECK_ORDERS)) orders passed, $(XCHECK_EXCLUDED) reported"

include tests/schedule/schedule.mk
include tests/unit/cross_queue.mk
include tests/survivors/survivors.mk
