# SCHEDULE RUN
# The full RTL with segments of a 12-sample period (1,023 crossings each) at the minimum spacing
# of 352 cycles. The bench prints each segment's reread slack against its deadline and its re-arm
# margin, and FIGURE reread_margin and FIGURE rearm_margin, the least of each over the run. It
# fails on an OVERRUN, a dropped segment, a missing record or a margin past its deadline.
# SCHEDULE_ARGS passes plusargs, such as +segments=20.
SCHEDULE_DIR := $(BUILD)/schedule
SCHEDULE_BENCH := tb/pme_ref_pkg.sv tests/schedule/pme_schedule_tb.sv
SCHEDULE_MODELS := $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tests/unit/sim_model_*.sv))
SCHEDULE_ARGS ?=

.PHONY: schedule schedule-fault

schedule:
	mkdir -p $(SCHEDULE_DIR)
	$(call SIMULATE,pme_schedule_tb,$(SCHEDULE_MODELS) $(RTL_FILES) $(SCHEDULE_BENCH)) $(SCHEDULE_ARGS) \
		> $(SCHEDULE_DIR)/sim.log 2>&1 || { cat $(SCHEDULE_DIR)/sim.log; exit 1; }
	cat $(SCHEDULE_DIR)/sim.log
	grep -qx 'SCHEDULE PASS' $(SCHEDULE_DIR)/sim.log
	! grep -q 'SCHEDULE FAIL' $(SCHEDULE_DIR)/sim.log

# SEEN TO FAIL
# The bench on three bad inputs, each of which must end in SCHEDULE FAIL with a non-zero exit
# and name its cause: a copy of rtl/pme.sv with N_INTERP = 2 (every reread stopped at its
# deadline, OVERRUN), the RTL at 351-cycle spacing (markers dropped with GAP), and a copy of
# rtl/pme_level.sv whose clear ends 26 cycles later (markers dropped with NOT_READY, re-arm
# margin -1). The copies are made in build/ and not kept in the sources.
SCHEDULE_FAULT_DIR := $(BUILD)/schedule-fault

# $(call SCHEDULE_FAULT,name,sources,plusargs,expected line)
SCHEDULE_FAULT = \
	$(call SIMULATE,pme_schedule_tb,$(SCHEDULE_MODELS) $(2) $(SCHEDULE_BENCH)) $(3) \
		> $(SCHEDULE_FAULT_DIR)/$(1).log 2>&1; \
	code=$$?; \
	echo "--- $(1): $$(grep -c '^SCHEDULE FAIL' $(SCHEDULE_FAULT_DIR)/$(1).log) SCHEDULE FAIL lines, the first three:"; \
	grep '^SCHEDULE FAIL' $(SCHEDULE_FAULT_DIR)/$(1).log | head -3; \
	grep '^FIGURE' $(SCHEDULE_FAULT_DIR)/$(1).log; \
	if [ $$code = 0 ] || grep -qx 'SCHEDULE PASS' $(SCHEDULE_FAULT_DIR)/$(1).log \
	    || ! grep -q '$(4)' $(SCHEDULE_FAULT_DIR)/$(1).log; then \
	    echo "schedule-fault: $(1) was not caught (exit $$code)"; exit 1; \
	fi; \
	echo "schedule-fault: $(1) caught, exit $$code"

schedule-fault:
	rm -rf $(SCHEDULE_FAULT_DIR)
	mkdir -p $(SCHEDULE_FAULT_DIR)
	sed 's/parameter int N_INTERP = 3/parameter int N_INTERP = 2/' rtl/pme.sv > $(SCHEDULE_FAULT_DIR)/pme.sv
	! cmp -s rtl/pme.sv $(SCHEDULE_FAULT_DIR)/pme.sv
	sed -e "s/logic \[2:0\] TAIL_LAST = 3'd4;/logic [4:0] TAIL_LAST = 5'd30;/" \
	    -e "s/logic \[2:0\]  walk_tail;/logic [4:0]  walk_tail;/" \
	    -e "s/walk_tail <= 3'd0;/walk_tail <= 5'd0;/" \
	    -e "s/walk_tail <= walk_tail + 3'd1;/walk_tail <= walk_tail + 5'd1;/" \
	    rtl/pme_level.sv > $(SCHEDULE_FAULT_DIR)/pme_level.sv
	test $$(diff rtl/pme_level.sv $(SCHEDULE_FAULT_DIR)/pme_level.sv | grep -c '^>') = 5
	@$(call SCHEDULE_FAULT,interp2,$(patsubst rtl/pme.sv,$(SCHEDULE_FAULT_DIR)/pme.sv,$(RTL_FILES)),,reports OVERRUN)
	@$(call SCHEDULE_FAULT,spacing351,$(RTL_FILES),+spacing=351,record flags GAP)
	@$(call SCHEDULE_FAULT,late_clear,$(patsubst rtl/pme_level.sv,$(SCHEDULE_FAULT_DIR)/pme_level.sv,$(RTL_FILES)),,record flags NOT_READY)
	@echo "schedule-fault: 3 bad inputs caught"
