LAYOUT_DIR := $(BUILD)/layout
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_LOGS := $(LAYOUT_DIR)/logs

FLOORPLAN_ODB := $(LAYOUT_DIR)/2_floorplan.odb
PLACED_ODB := $(LAYOUT_DIR)/3_place.odb
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.json
FINAL_CHAINS := $(LAYOUT_DIR)/scan_chains_cts.json
CTS_ODB := $(LAYOUT_DIR)/4_cts.odb
CTS_DEF := $(LAYOUT_DIR)/4_cts.def
CTS_NETLIST := $(LAYOUT_DIR)/4_cts.v
ROUTED_ODB := $(LAYOUT_DIR)/5_route.odb
ROUTED_DEF := $(LAYOUT_DIR)/5_route.def
ECO_ODB := $(LAYOUT_DIR)/6_eco.odb
ECO_DEF := $(LAYOUT_DIR)/6_eco.def
FINAL_ODB := $(FINAL_DIR)/pme.odb
FINAL_DEF := $(FINAL_DIR)/pme.def
FINAL_NETLIST := $(FINAL_DIR)/pme.v
FINAL_GDS := $(FINAL_DIR)/pme.gds

SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([^ ]*\).*/\1/p' flow/settings.tcl)
SPARE_GROUPS := $(shell sed -n 's/^set spare_groups \([0-9]*\).*/\1/p' flow/settings.tcl)

LAYOUT_ENV := RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) FINAL_DIR=$(FINAL_DIR) \
	HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)'

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/taps.tcl \
	flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/loops.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_SCRIPTS := flow/settings.tcl flow/load.tcl flow/stage.tcl flow/scan_stitch.tcl flow/cts.tcl tools/tools.mk
ROUTE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/stage.tcl flow/route.tcl tools/tools.mk
ECO_SCRIPTS := flow/settings.tcl flow/load.tcl flow/stage.tcl flow/loops.tcl flow/eco.tcl tools/tools.mk
FINAL_SCRIPTS := flow/settings.tcl flow/load.tcl flow/final.tcl

# GDS MERGE
# The kit's layer map is used in place. Its LEF paths count from the DEF's folder, so the
# stream takes a run-time copy with full paths. The SRAM views have no GDS in the kit and
# stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := ^(fakeregfile_64x64|fakeram_256x128)$$

PLACE_CHECK = openroad -python -exit scripts/check_floorplan.py --def $(PLACED_DEF) \
	--chains $(SCAN_CHAINS) --settings flow/settings.tcl
CTS_CHECK = openroad -python -exit scripts/check_floorplan.py --def $(CTS_DEF) \
	--chains $(FINAL_CHAINS) --settings flow/settings.tcl
LOOP_REPORT = scripts/loop_report --def $(PLACED_DEF) --sdc $(FUNC_SDC) --out $(LAYOUT_REPORTS)/loop.rpt

.PHONY: floorplan place cts route eco final loop-report picture routed-picture spare-picture spare-leakage spare-cover

# $(call RUN_LAYOUT,script,log[,more environment])
RUN_LAYOUT = mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS); \
	$(3) $(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2) 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2); exit 1; }; \
	$(call CHECK_LOG,$(LAYOUT_LOGS)/$(2))

# FLOORPLAN
floorplan: $(FLOORPLAN_ODB)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	@scripts/restamp $@ $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan
	$(call RUN_LAYOUT,flow/floorplan.tcl,2_floorplan.log)

# PLACEMENT
place: $(PLACED_ODB)

$(STAMPS)/place: $(FLOORPLAN_ODB) FORCE
	@scripts/restamp $@ $(FLOORPLAN_ODB) $(SDC_FILES) $(PLACE_SCRIPTS)

$(PLACED_ODB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(STAMPS)/place
	$(call RUN_LAYOUT,flow/place.tcl,3_place.log)
	cat $(LAYOUT_REPORTS)/3_place.rpt

# CLOCK TREE
cts: $(CTS_ODB)

$(STAMPS)/cts: $(PLACED_ODB) FORCE
	@scripts/restamp $@ $(PLACED_ODB) $(SDC_FILES) $(CTS_SCRIPTS)

# The tree is first built once a cluster span, each in a session of its own, and the stage keeps
# the span whose clock buffers take the least area.
CLOCK_CLUSTER_SPANS := $(shell sed -n 's/^set clock_cluster_spans {\([^}]*\)}.*/\1/p' flow/settings.tcl)
TREE_TRIALS := $(LAYOUT_DIR)/tree_trials

$(CTS_ODB) $(CTS_DEF) $(CTS_NETLIST) $(FINAL_CHAINS) &: $(STAMPS)/cts
	test -n '$(CLOCK_CLUSTER_SPANS)'
	rm -rf $(TREE_TRIALS)
	mkdir -p $(TREE_TRIALS) $(LAYOUT_LOGS)
	for span in $(CLOCK_CLUSTER_SPANS); do \
	    CLOCK_CLUSTER_SPAN=$$span CLOCK_TREE_TRIAL=$(TREE_TRIALS)/$$span.txt $(LAYOUT_ENV) $(PNR) flow/cts.tcl \
	        > $(LAYOUT_LOGS)/4_tree_$$span.log 2>&1 || { tail -30 $(LAYOUT_LOGS)/4_tree_$$span.log; exit 1; }; \
	    $(call CHECK_LOG,$(LAYOUT_LOGS)/4_tree_$$span.log); \
	done
	cat $(TREE_TRIALS)/*.txt | sort -s -g -k2 > $(TREE_TRIALS)/ranked.txt
	cat $(TREE_TRIALS)/ranked.txt
	$(call RUN_LAYOUT,flow/cts.tcl,4_cts.log,CLOCK_CLUSTER_SPAN=$$(head -1 $(TREE_TRIALS)/ranked.txt | cut -f1))
	cat $(LAYOUT_REPORTS)/4_cts.rpt

# ROUTING
route: $(ROUTED_ODB)

$(STAMPS)/route: $(CTS_ODB) FORCE
	@scripts/restamp $@ $(CTS_ODB) $(SDC_FILES) $(ROUTE_SCRIPTS)

$(ROUTED_ODB) $(ROUTED_DEF) &: $(STAMPS)/route
	$(call RUN_LAYOUT,flow/route.tcl,5_route.log)
	cat $(LAYOUT_REPORTS)/5_1_global.rpt $(LAYOUT_REPORTS)/5_route.rpt

# ECO
eco: $(ECO_ODB)

$(STAMPS)/eco: $(ROUTED_ODB) FORCE
	@scripts/restamp $@ $(ROUTED_ODB) $(SDC_FILES) $(ECO_SCRIPTS)

$(ECO_ODB) $(ECO_DEF) &: $(STAMPS)/eco
	$(call RUN_LAYOUT,flow/eco.tcl,6_eco.log)
	cat $(LAYOUT_REPORTS)/6_eco.rpt

# FINAL LAYOUT
final: $(FINAL_GDS)

$(STAMPS)/final: $(ECO_ODB) FORCE
	@scripts/restamp $@ $(ECO_ODB) $(FINAL_SCRIPTS)

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/final
	$(call RUN_LAYOUT,flow/final.tcl,7_final.log)

$(FINAL_GDS): $(FINAL_DEF)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(FINAL_DIR)/pme.lyt
	GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/pme.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_LOGS)/7_stream.log 2>&1 \
		|| { tail -30 $(LAYOUT_LOGS)/7_stream.log; exit 1; }
	grep -E 'WARNING|ERROR' $(LAYOUT_LOGS)/7_stream.log || true

# HAND-OFF
# What chip integration takes, all from the final database that sign-off judges. The router
# writes the parasitics, the LEF abstract and a Liberty model a corner, each corner in a session
# of its own. The constraints of each mode and corner are written by OpenROAD from the final DEF,
# as sign-off reads them. The router's timer counts the port budgets from other reference
# registers, and outputs with a reconvergence credit that sign-off's timer does not give
# (tools/logs/handoff_reference.log).
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_SPEF := $(HANDOFF_DIR)/pme.spef
HANDOFF_LEF := $(HANDOFF_DIR)/pme.lef
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/pme_%.lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/pme_$(mode)_%.sdc))
HANDOFF_SPARES := $(HANDOFF_DIR)/spares.txt
HANDOFF_FILES := $(HANDOFF_DIR)/pme.gds $(HANDOFF_LEF) $(HANDOFF_DIR)/pme.v $(HANDOFF_SPEF) \
	$(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/loop.rpt $(HANDOFF_SPARES)
HANDOFF_ENV := $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_sdc.py scripts/worst_slack.tcl

# The platform's own lists of a corner's cell libraries (WC, BC or TC) for the three flavors in
# use, and the typical views of the SRAMs in rtl/macros.
KIT_LIBS = $(shell MAKEFLAGS= $(MAKE) -s -f $(PLATFORM_DIR)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	ASAP7_USE_VT='RVT LVT SLVT' --eval 'kit-libs: ; @echo $$($(1)_NLDM_LIB_FILES)' kit-libs) \
	$(patsubst rtl/macros/%.v,$(PLATFORM_DIR)/lib/NLDM/%.lib,$(wildcard rtl/macros/*.v))
corner_libs = $(call KIT_LIBS,$(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC)))

.PHONY: views handoff

views: $(HANDOFF_LIBS) $(HANDOFF_LEF) $(HANDOFF_SPEF)

handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --database $(FINAL_ODB) $(FINAL_DEF)

$(STAMPS)/handoff: $(FINAL_ODB) FORCE
	@scripts/restamp $@ $(FINAL_ODB) flow/settings.tcl flow/load.tcl flow/handoff.tcl

$(STAMPS)/views: $(HANDOFF_SPEF) FORCE
	@scripts/restamp $@ $(HANDOFF_SPEF) $(FINAL_ODB) $(SDC_FILES) flow/settings.tcl flow/load.tcl flow/views.tcl

$(STAMPS)/handoff-sdc: $(HANDOFF_SPEF) FORCE
	@scripts/restamp $@ $(HANDOFF_SPEF) $(FINAL_DEF) $(SDC_FILES) flow/settings.tcl $(HANDOFF_SDC_SCRIPTS)

$(HANDOFF_SPEF) $(HANDOFF_LEF) &: $(STAMPS)/handoff
	mkdir -p $(HANDOFF_DIR) $(LAYOUT_LOGS)
	$(HANDOFF_ENV) $(PNR) flow/handoff.tcl > $(LAYOUT_LOGS)/8_handoff.log 2>&1 \
		|| { tail -30 $(LAYOUT_LOGS)/8_handoff.log; exit 1; }
	$(call CHECK_LOG,$(LAYOUT_LOGS)/8_handoff.log)

$(HANDOFF_DIR)/pme_%.lib: $(STAMPS)/views
	VIEW_CORNER=$* VIEWS_WORK=$(HANDOFF_WORK)/views_$* $(HANDOFF_ENV) $(PNR) flow/views.tcl \
		> $(LAYOUT_LOGS)/8_views_$*.log 2>&1 || { tail -30 $(LAYOUT_LOGS)/8_views_$*.log; exit 1; }
	$(call CHECK_LOG,$(LAYOUT_LOGS)/8_views_$*.log)

# One session for each mode and corner, as sign-off times them. The session writes the
# constraints as the timer holds them, the clock arrivals at their reference registers and the
# worst slack, and the script turns the reference registers into numbers and carries each
# exception's reason over from the committed SDC.
$(HANDOFF_DIR)/pme_%.sdc: $(STAMPS)/handoff-sdc
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" HANDOFF_DEF=$(FINAL_DEF) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=constraints/pme_$(word 1,$(subst _, ,$*)).sdc \
		HANDOFF_RAW=$(HANDOFF_WORK)/pme_$*.raw.sdc HANDOFF_FACTS=$(HANDOFF_WORK)/pme_$*.facts \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/pme_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/pme_$*.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/pme_$*.log)
	python3 scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/pme_$*.raw.sdc --facts $(HANDOFF_WORK)/pme_$*.facts \
		--sdc constraints/pme_$(word 1,$(subst _, ,$*)).sdc --mode $(word 1,$(subst _, ,$*)) \
		--corner $(word 2,$(subst _, ,$*)) --database $(FINAL_DEF) --out $@

$(HANDOFF_DIR)/pme.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pme.v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The spare cells with their places, for metal-only changes at integration. ECO_SPARES may name
# the list of spare cells that such a change used, with the net on each signal pin; the hand-off
# list then marks them, and the read-back checks them against it and against the release's list.
ECO_SPARES ?=

$(HANDOFF_SPARES): $(FINAL_DEF) scripts/handoff_spares.py flow/settings.tcl $(ECO_SPARES)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_spares.py --def $(FINAL_DEF) --out $@ --prefix '$(SPARE_PREFIX)' --groups '$(SPARE_GROUPS)' \
		$(if $(ECO_SPARES),--eco-spares $(ECO_SPARES))

$(HANDOFF_DIR)/loop.rpt: $(FINAL_DEF) $(HANDOFF_SPEF) $(FUNC_SDC) scripts/loop_report scripts/loop_report.tcl flow/loops.tcl
	THREADS=$(THREADS) scripts/loop_report --def $(FINAL_DEF) --sdc $(FUNC_SDC) --spef $(HANDOFF_SPEF) --clock-tree \
		--out $@

# HAND-OFF CHECK
# Each view is read back once: the GDS and LEF into KLayout against the final DEF, each Liberty
# model into the timer, and the constraints of each mode and corner into the timer with the
# hand-off netlist and parasitics and the kit's Liberty. Their slack must equal that of the
# committed constraints on the same netlist. SIGNOFF_REPORT may name the report.json of a sign-off
# run on the same database, whose figures are then shown beside.
CHECK_DIR := $(BUILD)/handoff_check
CHECK_LAYOUT := $(CHECK_DIR)/layout.txt
CHECK_LIBERTY := $(HANDOFF_CORNERS:%=$(CHECK_DIR)/liberty_%.txt)
CHECK_TIMING := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(CHECK_DIR)/timing_$(mode)_%.facts))
SIGNOFF_REPORT ?=
HANDOFF_FLOW_REPORT ?= $(LAYOUT_REPORTS)/6_eco.rpt
SIGNOFF_NAME ?= pme_1200

.PHONY: handoff-check

handoff-check: $(CHECK_LAYOUT) $(CHECK_LIBERTY) $(CHECK_TIMING)
	python3 scripts/handoff_check.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) --check $(CHECK_DIR) \
		--flow-report $(HANDOFF_FLOW_REPORT) --signoff-record runs/signoff.csv --signoff-name $(SIGNOFF_NAME) \
		$(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT)) $(if $(ECO_SPARES),--eco-spares $(ECO_SPARES)) \
		--out $(CHECK_DIR)/report.txt

$(CHECK_LAYOUT): $(HANDOFF_DIR)/pme.gds $(HANDOFF_LEF) $(FINAL_DEF) $(HANDOFF_SPARES) scripts/check_layout_views.py \
		$(ECO_SPARES)
	mkdir -p $(CHECK_DIR)
	klayout -b -r scripts/check_layout_views.py -rd gds=$(HANDOFF_DIR)/pme.gds -rd lef=$(HANDOFF_LEF) \
		-rd def_file=$(FINAL_DEF) -rd spares=$(HANDOFF_SPARES) -rd out=$@ \
		$(if $(ECO_SPARES),-rd eco_spares=$(ECO_SPARES) -rd release_spares=$(BUILD)/handoff/spares.txt)

$(CHECK_DIR)/liberty_%.txt: $(HANDOFF_DIR)/pme_%.lib scripts/check_liberty.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_LIB=$< CHECK_OUT=$@ sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_liberty.tcl \
		> $(CHECK_DIR)/liberty_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/liberty_$*.log; exit 1; }
	$(call CHECK_LOG,$(CHECK_DIR)/liberty_$*.log)

$(CHECK_DIR)/timing_%.facts: $(HANDOFF_DIR)/pme_%.sdc $(HANDOFF_DIR)/pme.v $(HANDOFF_SPEF) \
		scripts/check_timing.tcl scripts/worst_slack.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" CHECK_NETLIST=$(HANDOFF_DIR)/pme.v \
		CHECK_SPEF=$(HANDOFF_SPEF) CHECK_SDC=$< CHECK_FACTS=$@ \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_timing.tcl \
		> $(CHECK_DIR)/timing_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/timing_$*.log; exit 1; }
	$(call CHECK_LOG,$(CHECK_DIR)/timing_$*.log)

# REPORTS
loop-report: $(PLACED_DEF)
	$(LOOP_REPORT)

# runs/release_1_3_spares.png is made here from the final layout and its spare list.
SPARE_PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

spare-picture: $(FINAL_DEF) $(HANDOFF_SPARES)
	klayout -zz -rd def_file=$(FINAL_DEF) -rd spares=$(HANDOFF_SPARES) -rd lefs="$(SPARE_PICTURE_LEFS)" \
		-rd out=runs/release_1_3_spares.png -rd width=900 -r scripts/spare_picture.py

# Groups that the control registers, stream control among them, need at the first placement, for
# the plan.
spare-cover: $(PLACED_DEF)
	python3 scripts/spare_cover.py --def $(PLACED_DEF) --settings flow/settings.tcl

# The outline that the cells of the last sign-off run need at the planned utilization and aspect,
# as derived at RTL freeze.
.PHONY: outline

outline:
	python3 scripts/outline.py --report $(SIGNOFF_OUT)/report.json --settings flow/settings.tcl

# Pin places of the final layout against the DEF of another layout (PIN_BASE), such as the
# floorplan of release 1.4 built at its own commit, for the integration notes.
PIN_BASE ?=

.PHONY: pin-moves

pin-moves: $(FINAL_DEF)
	$(call need,PIN_BASE)
	python3 scripts/pin_moves.py --before $(PIN_BASE) --after $(FINAL_DEF)

# The spare cells' leakage at TT with every input held low, for the plan.
spare-leakage:
	python3 scripts/spare_leakage.py --settings flow/settings.tcl --liberty $(call corner_libs,typical)

# doc/placed.png is made here from the placed layout.
picture: $(PLACED_DEF)
	rm -f $(LAYOUT_REPORTS)/placed_full.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/placed_full.png \
		openroad -no_init -gui -exit scripts/placed_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	klayout -zz -rd source=$(LAYOUT_REPORTS)/placed_full.png -rd target=doc/placed.png -rd width=720 \
		-r scripts/shrink_picture.py

# doc/routed.png is made here from the final layout, whose fill cells take the rows' gaps.
routed-picture: $(FINAL_DEF)
	rm -f $(FINAL_DIR)/routed_full.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) \
		PICTURE_PNG=$(abspath $(FINAL_DIR))/routed_full.png \
		openroad -no_init -gui -exit scripts/placed_picture.tcl > $(LAYOUT_LOGS)/routed_picture.log 2>&1
	klayout -zz -rd source=$(FINAL_DIR)/routed_full.png -rd target=doc/routed.png -rd width=720 \
		-r scripts/shrink_picture.py

# Worst setup slack and failing endpoints at SS for each class of path (start unit to end unit),
# over every endpoint with less than CLASS_SLACK_MAX ps. CLASS_DEF and CLASS_SPEF may name another
# layout and its parasitics.
CLASS_DEF ?= $(PLACED_DEF)
CLASS_SPEF ?=
CLASS_SLACK_MAX ?= 100
CLASS_OUT ?= $(LAYOUT_REPORTS)/path_classes.rpt

.PHONY: path-classes

path-classes: $(CLASS_DEF)
	CLASS_DEF=$(CLASS_DEF) CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(FUNC_SDC) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) \
		CLASS_OUT=$(CLASS_OUT) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl \
		> $(LAYOUT_LOGS)/path_classes.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/path_classes.log; exit 1; }
	cat $(CLASS_OUT)
