# ECO 1: INTERFACE REVISION B
# Release 1.1 stays the frozen design. The patches go into a copy of its sources, the copy is
# synthesized with the frozen script, and a layout stage edits the frozen final database by the
# logic difference between the two synthesized netlists.
ECO1 := pme_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/pme.v
ECO1_DIFF_DIR := $(ECO1_BUILD)/diff
ECO1_PLAN := $(ECO1_DIFF_DIR)/plan.tcl
ECO1_LAYOUT_DIR := $(ECO1_BUILD)/layout
ECO1_FINAL_DIR := $(ECO1_BUILD)/final
ECO1_ODB := $(ECO1_FINAL_DIR)/pme.odb
ECO1_DEF := $(ECO1_FINAL_DIR)/pme.def
ECO1_NETLIST := $(ECO1_FINAL_DIR)/pme.v
ECO1_GDS := $(ECO1_FINAL_DIR)/pme.gds
ECO1_SIGNOFF := signoff run signoff/$(ECO1).toml -j $(THREADS)
ECO1_SIGNOFF_OUT := build/signoff/$(ECO1)
ECO1_FROZEN_SOURCES := design.json $(sort $(shell find rtl tb tests model constraints -type f))
ECO1_SCRIPTS := flow/settings.tcl flow/load.tcl flow/stage.tcl flow/eco1.tcl tools/tools.mk

# The kit's slow libraries that synthesis maps to, and the SRAM views, for the logic difference.
ECO1_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz))) \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The hand-off, the netlist simulations and the census run on the ECO's database through the
# frozen rules, with every folder moved under the ECO's build. The final database is marked old,
# so that those rules never rebuild it from the frozen flow.
ECO1_MAKE := $(MAKE) --no-print-directory -o $(ECO1_ODB) -o $(ECO1_DEF) -o $(ECO1_NETLIST) \
	FINAL_DIR=$(ECO1_FINAL_DIR) STAMPS=$(ECO1_STAMPS) LAYOUT_LOGS=$(ECO1_LAYOUT_DIR)/logs \
	HANDOFF_DIR=$(ECO1_BUILD)/handoff HANDOFF_WORK=$(ECO1_BUILD)/handoff_work CHECK_DIR=$(ECO1_BUILD)/handoff_check \
	HANDOFF_FLOW_REPORT=$(ECO1_LAYOUT_DIR)/reports/9_eco1.rpt SIGNOFF_NAME=$(ECO1) \
	NETSIM_DIR=$(ECO1_BUILD)/netsim SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) ECO1_NESTED=1

.PHONY: eco1 eco1-source eco1-synth eco1-diff eco1-bench eco1-handoff eco1-picture signoff-eco1

eco1: $(ECO1_GDS)

# PATCHED COPY
$(ECO1_STAMPS)/source: FORCE
	@scripts/restamp $@ $(ECO1_FROZEN_SOURCES) $(ECO1_PATCHES) scripts/eco_source.py

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/source
	python3 scripts/eco_source.py --out $(ECO1_SRC) $(ECO1_PATCHES)

eco1-source: $(ECO1_SRC)/design.json

# The bench of the patched copy, as CI runs it.
eco1-bench: $(ECO1_SRC)/design.json
	$(ECO1_SIGNOFF) --only design,bench --out build/signoff/$(ECO1)-bench

# SYNTHESIS
$(ECO1_STAMPS)/synth: $(ECO1_SRC)/design.json FORCE
	@scripts/restamp $@ $(ECO1_STAMPS)/source $(SDC_FILES) tools/synth.tcl

$(ECO1_SYNTH_NETLIST): $(ECO1_STAMPS)/synth
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(call SYNTHESIZE,$(ECO1_SYNTH_DIR),$(FUNC_SDC),$$(python3 scripts/eco_source.py --files $(ECO1_SRC)/design.json))
	cat $(ECO1_SYNTH_DIR)/summary.txt

eco1-synth: $(ECO1_SYNTH_NETLIST)

# LOGIC DIFFERENCE
$(ECO1_STAMPS)/diff: $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DEF) FORCE
	@scripts/restamp $@ $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF) \
		scripts/eco_diff.py scripts/netlist_dump.tcl

$(ECO1_PLAN): $(ECO1_STAMPS)/diff
	python3 scripts/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH_NETLIST) --layout $(FINAL_NETLIST) \
		--def $(FINAL_DEF) --liberty $(ECO1_LIBERTY) --work $(ECO1_DIFF_DIR) --plan $@ \
		--report $(ECO1_DIFF_DIR)/difference.txt

eco1-diff: $(ECO1_PLAN)
	cat $(ECO1_DIFF_DIR)/difference.txt

# LAYOUT STAGE
# The nested make of the hand-off and the checks takes none of these rules: there the final
# database is marked old and the GDS is streamed by the frozen rule.
ifndef ECO1_NESTED
$(ECO1_STAMPS)/layout: $(ECO1_PLAN) $(FINAL_ODB) FORCE
	@scripts/restamp $@ $(ECO1_PLAN) $(FINAL_ODB) $(SDC_FILES) $(ECO1_SCRIPTS)

$(ECO1_ODB) $(ECO1_DEF) $(ECO1_NETLIST) &: $(ECO1_STAMPS)/layout
	mkdir -p $(ECO1_LAYOUT_DIR)/reports $(ECO1_LAYOUT_DIR)/logs
	$(LAYOUT_ENV) REPORTS_DIR=$(ECO1_LAYOUT_DIR)/reports ECO_START_ODB=$(FINAL_ODB) ECO_PLAN=$(ECO1_PLAN) \
		ECO_DIR=$(ECO1_FINAL_DIR) $(PNR) flow/eco1.tcl > $(ECO1_LAYOUT_DIR)/logs/9_eco1.log 2>&1 \
		|| { tail -30 $(ECO1_LAYOUT_DIR)/logs/9_eco1.log; exit 1; }
	$(call CHECK_LOG,$(ECO1_LAYOUT_DIR)/logs/9_eco1.log)
	cat $(ECO1_LAYOUT_DIR)/reports/9_eco1.rpt

$(ECO1_GDS): $(ECO1_DEF)
	rm -f $@
	$(ECO1_MAKE) $@
endif

# SIGN-OFF
eco1-handoff: $(ECO1_GDS)
	$(ECO1_MAKE) handoff handoff-check SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json

signoff-eco1: $(ECO1_SYNTH_NETLIST) $(ECO1_GDS) $(ECO1_NETLIST) $(ECO1_SRC)/design.json
	@failed=""; \
	$(ECO1_SIGNOFF) $(RECORD) --out $(ECO1_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(ECO1_MAKE) scan-sim xcheck NETLIST=$(ECO1_NETLIST) || failed="$$failed netlist-simulation"; \
	$(ECO1_MAKE) census || failed="$$failed hold-census"; \
	$(ECO1_MAKE) handoff handoff-check SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json || failed="$$failed handoff"; \
	scripts/loop_report --def $(ECO1_DEF) --sdc $(FUNC_SDC) --spef $(ECO1_BUILD)/handoff/pme.spef --clock-tree \
	    --out $(ECO1_FINAL_DIR)/loop.rpt || failed="$$failed loop-report"; \
	openroad -python -exit scripts/check_floorplan.py --def $(ECO1_DEF) --chains $(FINAL_CHAINS) \
	    --settings flow/settings.tcl || failed="$$failed floorplan-check"; \
	if [ -n "$$failed" ]; then echo "signoff-eco1: failed:$$failed"; exit 1; fi

# PICTURE
# runs/eco1_region.png is made here: the new cells of the ring node, the nets routed again and, in
# a colour of their own, the nets that the router moved to make way.
ECO1_PICTURE_AREA := 56 125 72 133.5

eco1-picture: $(ECO1_DEF) $(ECO1_PLAN)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_DEF) PICTURE_CELLS='$(ECO1)_cell*' \
		PICTURE_NETS="$$(python3 scripts/eco_nets.py --start $(FINAL_DEF) --final $(ECO1_DEF) \
			--difference $(ECO1_DIFF_DIR)/difference.txt --which touched)" \
		PICTURE_MOVED="$$(python3 scripts/eco_nets.py --start $(FINAL_DEF) --final $(ECO1_DEF) \
			--difference $(ECO1_DIFF_DIR)/difference.txt --which moved)" \
		PICTURE_AREA="$(ECO1_PICTURE_AREA)" PICTURE_PNG=$(abspath $(ECO1_LAYOUT_DIR))/region_full.png \
		openroad -no_init -gui -exit scripts/eco_picture.tcl > $(ECO1_LAYOUT_DIR)/logs/picture.log 2>&1
	klayout -zz -rd source=$(ECO1_LAYOUT_DIR)/region_full.png -rd target=runs/eco1_region.png -rd width=640 \
		-r scripts/shrink_picture.py
