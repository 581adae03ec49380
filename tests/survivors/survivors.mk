# MUTANT SURVIVORS
.PHONY: test-survivors test-survivor-8 test-survivor-21 test-survivor-108 test-survivor-faults

SURVIVORS_DIR := $(BUILD)/survivors
SURVIVORS_BENCH := tb/pme_ref_pkg.sv tests/survivors/pme_survivors_tb.sv
SURVIVORS_MODELS := $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tests/unit/sim_model_*.sv))
SURVIVORS_TESTS := level_reset status_copy buffer_kill

# $(call SURVIVOR_SIM,sources folder,test,log)
SURVIVOR_SIM = $(call SIMULATE,pme_survivors_tb,$(SURVIVORS_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) \
	$(SURVIVORS_BENCH)) +test=$(2) > $(3) 2>&1

# $(call SURVIVOR_COPY,name,patch)
define SURVIVOR_COPY
	rm -rf $(SURVIVORS_DIR)/$(1)
	mkdir -p $(SURVIVORS_DIR)/$(1)
	cp -r rtl $(SURVIVORS_DIR)/$(1)/rtl
	patch -s -p1 -d $(SURVIVORS_DIR)/$(1) < $(2)
	diff -r rtl $(SURVIVORS_DIR)/$(1)/rtl | grep '^[<>]' || { echo "$(1): $(2) changed nothing"; exit 1; }
endef

# Each patch makes a copy of rtl/ under build/. A kill target passes only
# when its test fails on the copy with a non-zero exit.
# $(call SURVIVOR_KILL,name,patch,test,expected text)
define SURVIVOR_KILL
	$(call SURVIVOR_COPY,$(1),$(2))
	$(call SURVIVOR_SIM,$(SURVIVORS_DIR)/$(1)/rtl,$(3),$(SURVIVORS_DIR)/$(1)/sim.log); \
	    echo $$? > $(SURVIVORS_DIR)/$(1)/sim.exit
	grep '^SURVIVORS FAIL' $(SURVIVORS_DIR)/$(1)/sim.log | head -3
	grep -q '$(4)' $(SURVIVORS_DIR)/$(1)/sim.log \
	    || { tail -20 $(SURVIVORS_DIR)/$(1)/sim.log; echo "$(1): $(3) did not fail as expected"; exit 1; }
	! grep -qx 'SURVIVORS $(3) PASS' $(SURVIVORS_DIR)/$(1)/sim.log
	test "$$(cat $(SURVIVORS_DIR)/$(1)/sim.exit)" != 0 || { echo "$(1): $(3) failed with exit code 0"; exit 1; }
	@echo "$(1): $(3) failed on the copy, as it should"
endef

# A survival target passes only when the test passes on the copy, the probe
# line shows that the run reached the changed logic, and the copy prints the
# clean RTL's digest: the same result words and ring answers at the same edges.
# $(call SURVIVOR_KEPT,name,patch,test,probe line that shows the fault acting)
define SURVIVOR_KEPT
	$(call SURVIVOR_COPY,$(1),$(2))
	$(call SURVIVOR_SIM,$(SURVIVORS_DIR)/$(1)/rtl,$(3),$(SURVIVORS_DIR)/$(1)/sim.log) \
	    || { tail -20 $(SURVIVORS_DIR)/$(1)/sim.log; echo "$(1): $(3) failed on the copy"; exit 1; }
	grep -qx 'SURVIVORS $(3) PASS' $(SURVIVORS_DIR)/$(1)/sim.log
	grep -E '$(4)' $(SURVIVORS_DIR)/$(1)/sim.log \
	    || { echo "$(1): the probe did not show the fault acting"; exit 1; }
	$(call SURVIVOR_SIM,rtl,$(3),$(SURVIVORS_DIR)/$(1)/clean.log) \
	    || { tail -20 $(SURVIVORS_DIR)/$(1)/clean.log; echo "$(1): $(3) failed on rtl/"; exit 1; }
	grep '^survivors: digest' $(SURVIVORS_DIR)/$(1)/clean.log $(SURVIVORS_DIR)/$(1)/sim.log
	test -n "$$(grep '^survivors: digest' $(SURVIVORS_DIR)/$(1)/sim.log)"
	test "$$(grep '^survivors: digest' $(SURVIVORS_DIR)/$(1)/sim.log)" = \
	    "$$(grep '^survivors: digest' $(SURVIVORS_DIR)/$(1)/clean.log)" \
	    || { echo "$(1): the outputs differ from the clean RTL's"; exit 1; }
	@echo "$(1): $(3) passes on the copy with the clean RTL's outputs, so the mutant survives it (runs/checks.rst)"
endef

test-survivors:
	mkdir -p $(SURVIVORS_DIR)/rtl
	@for test in $(SURVIVORS_TESTS); do \
	    log=$(SURVIVORS_DIR)/rtl/$$test.log; \
	    $(call SURVIVOR_SIM,rtl,$$test,$$log) || { cat $$log; echo "test-survivors: $$test failed"; exit 1; }; \
	    grep -v '^level_reset: case' $$log; \
	    grep -qx "SURVIVORS $$test PASS" $$log || { echo "test-survivors: $$test gave no pass line"; exit 1; }; \
	    ! grep -q 'SURVIVORS FAIL' $$log || exit 1; \
	done

test-survivor-8:
	$(call SURVIVOR_KILL,mutant_8,tests/survivors/mutant_8.patch,status_copy,one handshake round takes at most)

test-survivor-108:
	$(call SURVIVOR_KEPT,mutant_108,tests/survivors/mutant_108.patch,level_reset,total_valid high after it in [1-9])

test-survivor-21:
	$(call SURVIVOR_KEPT,mutant_21,tests/survivors/mutant_21.patch,buffer_kill,rereads of buffer B stopped)

# The level_reset and buffer_kill runs on a fault that each must catch.
test-survivor-faults:
	$(call SURVIVOR_KILL,level_valid_chain,tests/survivors/level_valid_chain.patch,level_reset,records after the reset)
	$(call SURVIVOR_KILL,kill_unmarked,tests/survivors/kill_unmarked.patch,buffer_kill,records for 16 markers)
