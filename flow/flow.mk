LAYOUT_DIR := $(BUILD)/layout
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_LOGS := $(LAYOUT_DIR)/logs

FLOORPLAN_ODB := $(LAYOUT_DIR)/2_floorplan.odb
PLACED_ODB := $(LAYOUT_DIR)/3_place.odb
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.json

LAYOUT_ENV := RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/taps.tcl \
	flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl

PLACE_CHECK = openroad -python -exit scripts/check_floorplan.py --def $(PLACED_DEF) \
	--chains $(SCAN_CHAINS) --settings flow/settings.tcl
LOOP_REPORT = scripts/loop_report --def $(PLACED_DEF) --sdc $(FUNC_SDC) --out $(LAYOUT_REPORTS)/loop.rpt

.PHONY: floorplan place loop-report picture

# $(call RUN_LAYOUT,script,log)
RUN_LAYOUT = mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS); \
	$(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2) 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2); exit 1; }; \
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

# REPORTS
loop-report: $(PLACED_DEF)
	$(LOOP_REPORT)

# doc/placed.png is made here from the placed layout.
picture: $(PLACED_DEF)
	rm -f $(LAYOUT_REPORTS)/placed_full.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/placed_full.png \
		openroad -no_init -gui -exit scripts/placed_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	klayout -zz -rd source=$(LAYOUT_REPORTS)/placed_full.png -rd target=doc/placed.png -rd width=720 \
		-r scripts/shrink_picture.py
