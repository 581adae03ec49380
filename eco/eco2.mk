# ECO 2 FOLDERS
ECO2 := pme_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_BENCH_PATCHES := $(sort $(wildcard eco/*bench*.patch))
ECO2_REVB_SRC := $(ECO2_BUILD)/src_revb
ECO2_SIGNOFF := signoff run signoff/$(ECO2).toml -j $(THREADS)
ECO2_SIGNOFF_OUT := build/signoff/$(ECO2)
ECO2_FROZEN_SOURCES := design.json $(sort $(shell find rtl tb tests model constraints -type f))

.PHONY: eco2-source eco2-bench eco2-bench-full eco2-bench-revb

# PATCHED COPY
$(ECO2_STAMPS)/source: FORCE
	@scripts/restamp $@ $(ECO2_FROZEN_SOURCES) $(ECO2_PATCHES) scripts/eco_source.py

$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/source
	python3 scripts/eco_source.py --out $(ECO2_SRC) $(ECO2_PATCHES)

eco2-source: $(ECO2_SRC)/design.json

# BENCH
# The bench of the patched copy, as CI runs it, and with mutants and coverage.
eco2-bench: $(ECO2_SRC)/design.json
	$(ECO2_SIGNOFF) --only design,bench --out build/signoff/$(ECO2)-bench

eco2-bench-full: $(ECO2_SRC)/design.json
	$(ECO2_SIGNOFF) --only design,bench,mutants,coverage --out build/signoff/$(ECO2)-bench-full

# The revision C bench on revision B's RTL, whose bench check must fail in the runs that test the
# change while the design check passes. The configuration takes the copy by its variable.
ECO2_REVB_LOG := build/signoff/$(ECO2)-revb.log

eco2-bench-revb:
	python3 scripts/eco_source.py --out $(ECO2_REVB_SRC) $(ECO2_BENCH_PATCHES)
	mkdir -p build/signoff
	$(ECO2_SIGNOFF) -D source=$(ECO2_REVB_SRC) --only design,bench --out build/signoff/$(ECO2)-revb \
		> $(ECO2_REVB_LOG) 2>&1 || true
	grep -q '^PASS  design' $(ECO2_REVB_LOG)
	grep -q '^FAIL  bench' $(ECO2_REVB_LOG)
	grep -E '^ +fail' $(ECO2_REVB_LOG)

# SYNTHESIS
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/pme.v

.PHONY: eco2-synth eco2-diff

$(ECO2_STAMPS)/patched_synth: $(ECO2_SRC)/design.json FORCE
	@scripts/restamp $@ $(ECO2_STAMPS)/source $(SDC_FILES) tools/synth.tcl

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMPS)/patched_synth
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(call SYNTHESIZE,$(ECO2_SYNTH_DIR),$(FUNC_SDC),$$(python3 scripts/eco_source.py --files $(ECO2_SRC)/design.json))
	cat $(ECO2_SYNTH_DIR)/summary.txt

eco2-synth: $(ECO2_SYNTH_NETLIST)

# LOGIC DIFFERENCE
# The frozen and the patched synthesized netlists, compared end point by end point. The patch
# adds one register, which the layout stage gives a spare flop.
ECO2_DIFF_DIR := $(ECO2_BUILD)/diff
ECO2_DIFFERENCE := $(ECO2_DIFF_DIR)/difference.txt
ECO2_NEW_REGISTERS := u_regs.rejected

# The kit's slow libraries that synthesis maps to, and the SRAM views.
ECO2_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz))) \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

$(ECO2_STAMPS)/diff: $(ECO2_SYNTH_NETLIST) $(SYNTH_NETLIST) FORCE
	@scripts/restamp $@ $(ECO2_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_diff.py scripts/netlist_dump.tcl

$(ECO2_DIFFERENCE): $(ECO2_STAMPS)/diff
	python3 scripts/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO2_SYNTH_NETLIST) --liberty $(ECO2_LIBERTY) \
		--work $(ECO2_DIFF_DIR) --added $(ECO2_NEW_REGISTERS) --difference-only --report $@

eco2-diff: $(ECO2_DIFFERENCE)
	cat $(ECO2_DIFFERENCE)

# MAPPING ONTO THE SPARE CELLS
# The change is built from release 1.3's spare cells, found by function and distance, and
# proved against the patched netlist before the layout is touched.
ECO2_MAP_DIR := $(ECO2_BUILD)/map
ECO2_PLAN := $(ECO2_MAP_DIR)/plan.tcl
ECO2_NAMES := $(ECO2_MAP_DIR)/names.txt
ECO2_ENDPOINTS := $(ECO2_MAP_DIR)/endpoints.txt
SPARE_REACH := $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/settings.tcl)
ECO2_MAP = python3 scripts/eco_map.py --layout $(FINAL_NETLIST) --def $(FINAL_DEF) --liberty $(ECO2_LIBERTY) \
	--work $(ECO2_MAP_DIR) --new $(ECO2_SYNTH_NETLIST) --difference $(ECO2_DIFFERENCE) --names $(ECO2_NAMES) \
	--reach $(SPARE_REACH)

.PHONY: eco2 eco2-map eco2-timing eco2-handoff eco2-picture signoff-eco2

$(ECO2_STAMPS)/map: $(ECO2_DIFFERENCE) $(FINAL_DEF) $(HANDOFF_SPARES) FORCE
	@scripts/restamp $@ $(ECO2_DIFFERENCE) $(ECO2_SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF) $(HANDOFF_SPARES) \
		scripts/eco_map.py scripts/eco_diff.py scripts/netlist_dump.tcl

$(ECO2_PLAN) $(ECO2_NAMES) $(ECO2_ENDPOINTS) &: $(ECO2_STAMPS)/map
	$(ECO2_MAP) --spares $(HANDOFF_SPARES) --plan $(ECO2_PLAN) --endpoints $(ECO2_ENDPOINTS) \
		--report $(ECO2_MAP_DIR)/mapping.txt

eco2-map: $(ECO2_PLAN)
	cat $(ECO2_MAP_DIR)/mapping.txt

# LAYOUT STAGE
# The edit is routed and extracted in its own folder, and committed to the final folder only
# when its end points keep their floors and its netlist is proved again.
ECO2_LAYOUT_DIR := $(ECO2_BUILD)/layout
ECO2_ROUTED_DIR := $(ECO2_LAYOUT_DIR)/routed
ECO2_FINAL_DIR := $(ECO2_BUILD)/final
ECO2_ODB := $(ECO2_FINAL_DIR)/pme.odb
ECO2_DEF := $(ECO2_FINAL_DIR)/pme.def
ECO2_NETLIST := $(ECO2_FINAL_DIR)/pme.v
ECO2_GDS := $(ECO2_FINAL_DIR)/pme.gds
ECO2_SPARES := $(ECO2_FINAL_DIR)/eco_spares.tsv
ECO2_CHAINS := $(ECO2_FINAL_DIR)/scan_chains.json
ECO2_SYNTH_MAPPED := $(ECO2_SYNTH_DIR)/pme_mapped.v
ECO2_SCRIPTS := flow/settings.tcl flow/load.tcl flow/eco2.tcl tools/tools.mk
ECO2_TIMING_DIR := $(ECO2_LAYOUT_DIR)/timing
HOLD_SLACK_FLOOR := $(shell sed -n 's/^set hold_slack_floor \([0-9.]*\).*/\1/p' flow/settings.tcl)
ECO2_SETUP_FLOOR := 25
ECO2_TIMING_RUNS := $(foreach state,before after,$(foreach corner,slow typical fast,\
	$(foreach mode,func shift,$(state)_$(corner)_$(mode))))

$(ECO2_STAMPS)/layout: $(ECO2_PLAN) $(FINAL_ODB) FORCE
	@scripts/restamp $@ $(ECO2_PLAN) $(FINAL_ODB) $(ECO2_SCRIPTS)

$(ECO2_ROUTED_DIR)/pme.odb: $(ECO2_STAMPS)/layout
	rm -rf $(ECO2_ROUTED_DIR)
	mkdir -p $(ECO2_LAYOUT_DIR)/reports $(ECO2_LAYOUT_DIR)/logs $(ECO2_ROUTED_DIR)
	$(LAYOUT_ENV) REPORTS_DIR=$(ECO2_LAYOUT_DIR)/reports ECO_START_ODB=$(FINAL_ODB) ECO_PLAN=$(ECO2_PLAN) \
		ECO_DIR=$(ECO2_ROUTED_DIR) $(PNR) flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/logs/9_eco2.log 2>&1 \
		|| { tail -30 $(ECO2_LAYOUT_DIR)/logs/9_eco2.log; exit 1; }
	$(call CHECK_LOG,$(ECO2_LAYOUT_DIR)/logs/9_eco2.log)

# TIMING OF THE EDIT
# Every edited end point, before and after, in a session of its own for each corner and mode.
ifndef ECO2_NESTED
$(ECO2_TIMING_DIR)/%.tsv: $(ECO2_ROUTED_DIR)/pme.odb $(ECO2_ENDPOINTS) $(HANDOFF_SPEF) scripts/eco_timing.tcl
	mkdir -p $(ECO2_TIMING_DIR)
	TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_MODE=$(word 3,$(subst _, ,$*)) \
		TIMING_SDC=constraints/pme_$(word 3,$(subst _, ,$*)).sdc TIMING_PINS=$(ECO2_ENDPOINTS) TIMING_OUT=$@ \
		TIMING_DB=$(if $(filter before,$(word 1,$(subst _, ,$*))),$(FINAL_ODB),$(ECO2_ROUTED_DIR)/pme.odb) \
		TIMING_SPEF=$(if $(filter before,$(word 1,$(subst _, ,$*))),$(HANDOFF_SPEF),$(ECO2_ROUTED_DIR)/pme.spef) \
		$(LAYOUT_ENV) $(PNR) scripts/eco_timing.tcl > $(ECO2_TIMING_DIR)/$*.log 2>&1 \
		|| { tail -20 $(ECO2_TIMING_DIR)/$*.log; exit 1; }
	$(call CHECK_LOG,$(ECO2_TIMING_DIR)/$*.log)

$(ECO2_TIMING_DIR)/table.txt: $(ECO2_TIMING_RUNS:%=$(ECO2_TIMING_DIR)/%.tsv) scripts/eco_timing_table.py
	python3 scripts/eco_timing_table.py --dir $(ECO2_TIMING_DIR) --hold-floor $(HOLD_SLACK_FLOOR) \
		--setup-floor $(ECO2_SETUP_FLOOR) --out $@ --stage-report $(ECO2_TIMING_DIR)/stage.rpt

eco2-timing: $(ECO2_TIMING_DIR)/table.txt
	cat $<

# The hand-off, the netlist simulations and the census run on the edited database through the
# frozen rules, with every folder moved under the ECO's build. The final database is marked old,
# so that those rules never rebuild it from the frozen flow.
ECO2_MAKE := $(MAKE) --no-print-directory -o $(ECO2_ODB) -o $(ECO2_DEF) -o $(ECO2_NETLIST) \
	FINAL_DIR=$(ECO2_FINAL_DIR) STAMPS=$(ECO2_STAMPS) LAYOUT_LOGS=$(ECO2_LAYOUT_DIR)/logs \
	HANDOFF_DIR=$(ECO2_BUILD)/handoff HANDOFF_WORK=$(ECO2_BUILD)/handoff_work CHECK_DIR=$(ECO2_BUILD)/handoff_check \
	HANDOFF_FLOW_REPORT=$(ECO2_TIMING_DIR)/stage.rpt SIGNOFF_NAME=$(ECO2) ECO_SPARES=$(ECO2_SPARES) \
	NETSIM_DIR=$(ECO2_BUILD)/netsim SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) ECO2_NESTED=1

# COMMIT
$(ECO2_ODB) $(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPARES) &: $(ECO2_TIMING_DIR)/table.txt $(ECO2_ROUTED_DIR)/pme.odb
	$(ECO2_MAP) --edited $(ECO2_ROUTED_DIR)/pme.v --report $(ECO2_MAP_DIR)/edited.txt
	mkdir -p $(ECO2_FINAL_DIR)
	cp $(ECO2_ROUTED_DIR)/pme.odb $(ECO2_ROUTED_DIR)/pme.def $(ECO2_ROUTED_DIR)/pme.v $(ECO2_ROUTED_DIR)/eco_spares.tsv \
		$(ECO2_FINAL_DIR)/

$(ECO2_CHAINS): $(ECO2_DEF) scripts/trace_chains.py
	openroad -python -exit scripts/trace_chains.py --def $(ECO2_DEF) --settings flow/settings.tcl --out $@

$(ECO2_SYNTH_MAPPED): $(ECO2_SYNTH_NETLIST) $(ECO2_NAMES) scripts/eco_map.py
	python3 scripts/eco_map.py --rename $(ECO2_SYNTH_NETLIST) $@ --names $(ECO2_NAMES)

$(ECO2_GDS): $(ECO2_DEF)
	rm -f $@
	$(ECO2_MAKE) $@
endif

# Routed length of each net that the edit touched, before and after.
ECO2_LENGTHS := $(ECO2_LAYOUT_DIR)/reports/net_lengths.txt

$(ECO2_LENGTHS): $(ECO2_DEF) scripts/net_lengths.py
	openroad -python -exit scripts/net_lengths.py --before $(FINAL_DEF) --after $(ECO2_DEF) \
		--nets $(ECO2_ROUTED_DIR)/rerouted_nets.txt --out $@ > $(ECO2_LAYOUT_DIR)/logs/net_lengths.log 2>&1 \
		|| { tail -5 $(ECO2_LAYOUT_DIR)/logs/net_lengths.log; exit 1; }

eco2: $(ECO2_GDS) $(ECO2_CHAINS) $(ECO2_SYNTH_MAPPED) $(ECO2_LENGTHS)

# SIGN-OFF
# The edit's own sign-off configuration, and every own check on the edited layout.
signoff-eco2: $(ECO2_SYNTH_MAPPED) $(ECO2_GDS) $(ECO2_NETLIST) $(ECO2_CHAINS) $(ECO2_SRC)/design.json
	@failed=""; \
	$(ECO2_SIGNOFF) $(RECORD) --out $(ECO2_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(ECO2_MAKE) scan-sim xcheck NETLIST=$(ECO2_NETLIST) CHAINS=$(ECO2_CHAINS) || failed="$$failed netlist-simulation"; \
	$(ECO2_MAKE) census || failed="$$failed hold-census"; \
	$(ECO2_MAKE) handoff handoff-check SIGNOFF_REPORT=$(ECO2_SIGNOFF_OUT)/report.json || failed="$$failed handoff"; \
	scripts/loop_report --def $(ECO2_DEF) --sdc $(FUNC_SDC) --spef $(ECO2_BUILD)/handoff/pme.spef --clock-tree \
	    --out $(ECO2_FINAL_DIR)/loop.rpt || failed="$$failed loop-report"; \
	openroad -python -exit scripts/check_floorplan.py --def $(ECO2_DEF) --chains $(ECO2_CHAINS) \
	    --settings flow/settings.tcl --eco-spares $(ECO2_SPARES) || failed="$$failed floorplan-check"; \
	if [ -n "$$failed" ]; then echo "signoff-eco2: failed:$$failed"; exit 1; fi

eco2-handoff: $(ECO2_GDS)
	$(ECO2_MAKE) handoff handoff-check SIGNOFF_REPORT=$(ECO2_SIGNOFF_OUT)/report.json

# PICTURE
# runs/eco2_region.png is made here: the used spare cells, the nets routed again and, in a colour
# of their own, the nets that the router moved to make way. The area spans the capture unit's
# flags in the south and the ring node in the north.
ECO2_PICTURE_AREA := 88 10 140 135

eco2-picture: $(ECO2_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DEF) \
		PICTURE_CELLS="$$(cut -f1 $(ECO2_SPARES) | grep -v '^#' | sort -u | tr '\n' ' ')" \
		PICTURE_NETS="$$(python3 scripts/eco_nets.py --start $(FINAL_DEF) --final $(ECO2_DEF) \
			--touched $(ECO2_ROUTED_DIR)/rerouted_nets.txt --which touched)" \
		PICTURE_MOVED="$$(python3 scripts/eco_nets.py --start $(FINAL_DEF) --final $(ECO2_DEF) \
			--touched $(ECO2_ROUTED_DIR)/rerouted_nets.txt --which moved)" \
		PICTURE_AREA="$(ECO2_PICTURE_AREA)" PICTURE_PNG=$(abspath $(ECO2_LAYOUT_DIR))/region_full.png \
		openroad -no_init -gui -exit scripts/eco_picture.tcl > $(ECO2_LAYOUT_DIR)/logs/picture.log 2>&1
	klayout -zz -rd source=$(ECO2_LAYOUT_DIR)/region_full.png -rd target=runs/eco2_region.png -rd width=360 \
		-r scripts/shrink_picture.py
