# CROSSING QUEUE UNIT BENCH
.PHONY: test-cross-queue test-cross-queue-fault test-cross-queue-fault-hold

CROSS_QUEUE_TB := tests/unit/pme_cross_queue_tb.sv
CROSS_QUEUE_RTL := rtl/pme_cross.sv rtl/pme_cross_queue.sv
CROSS_QUEUE_LOG := $(BUILD)/units/pme_cross_queue_tb.log
CROSS_FAULT_DIR := $(BUILD)/units/cross_queue_fault

# $(call CROSS_STAGES_NAMED,detector source)
# The bench counts stalls for each stage valid flag it names, so it must name
# every sN_valid of the detector and no other.
CROSS_STAGES_NAMED = declared=$$(grep -oE '\<s[0-9]+_valid\>' $(1) | sort -u | xargs); \
	named=$$(grep -oE 'u_cross\.s[0-9]+_valid\>' $(CROSS_QUEUE_TB) | sed 's/^u_cross\.//' | sort -u | xargs); \
	if [ -z "$$declared" ] || [ "$$declared" != "$$named" ]; then \
	    echo "stage flags in $(1): '$$declared', named by the bench: '$$named'"; exit 1; \
	fi

test-cross-queue:
	mkdir -p $(dir $(CROSS_QUEUE_LOG))
	@$(call CROSS_STAGES_NAMED,$(filter %/pme_cross.sv,$(CROSS_QUEUE_RTL)))
	$(call SIMULATE,pme_cross_queue_tb,$(CROSS_QUEUE_RTL) $(CROSS_QUEUE_TB)) > $(CROSS_QUEUE_LOG) 2>&1 \
	    || { cat $(CROSS_QUEUE_LOG); exit 1; }
	cat $(CROSS_QUEUE_LOG)
	grep -qx 'BENCH PASS' $(CROSS_QUEUE_LOG)
	! grep -q 'BENCH FAIL' $(CROSS_QUEUE_LOG)

# FAULTY COPIES
# Each copy changes one line of the sources with sed, and its target passes
# only when the bench fails on it with a non-zero exit.
#   threshold: the queue admits a write at DEPTH - 5 entries, as it would with
#              a register between detector and queue and the threshold left.
#   hold:      the detector lets its held beat go with the last group that the
#              full queue refused.
CROSS_FAULT_THRESHOLD := s/count <= COUNT_W'(DEPTH - 6);/count <= COUNT_W'(DEPTH - 5);/
CROSS_FAULT_HOLD := s/(remaining <= 5'd6 \&\& cq_ready);/(remaining <= 5'd6);/

# $(call CROSS_QUEUE_FAULT,name,source to edit,sed expression)
define CROSS_QUEUE_FAULT
	rm -rf $(CROSS_FAULT_DIR)/$(1)
	mkdir -p $(CROSS_FAULT_DIR)/$(1)
	cp $(CROSS_QUEUE_RTL) $(CROSS_FAULT_DIR)/$(1)/
	sed -i "$(3)" $(CROSS_FAULT_DIR)/$(1)/$(2)
	test "$$(diff rtl/$(2) $(CROSS_FAULT_DIR)/$(1)/$(2) | grep -c '^>')" = 1 \
	    || { echo "$(1): the edit did not change exactly one line of $(2)"; exit 1; }
	diff rtl/$(2) $(CROSS_FAULT_DIR)/$(1)/$(2) || true
	@$(call CROSS_STAGES_NAMED,$(CROSS_FAULT_DIR)/$(1)/pme_cross.sv)
	$(call SIMULATE,pme_cross_queue_tb,$(addprefix $(CROSS_FAULT_DIR)/$(1)/,$(notdir $(CROSS_QUEUE_RTL))) \
	    $(CROSS_QUEUE_TB)) > $(CROSS_FAULT_DIR)/$(1)/bench.log 2>&1; echo $$? > $(CROSS_FAULT_DIR)/$(1)/bench.exit
	grep -m 1 '^BENCH FAIL' $(CROSS_FAULT_DIR)/$(1)/bench.log \
	    || { tail -20 $(CROSS_FAULT_DIR)/$(1)/bench.log; echo "$(1): the bench did not fail on the copy"; exit 1; }
	! grep -qx 'BENCH PASS' $(CROSS_FAULT_DIR)/$(1)/bench.log
	test "$$(cat $(CROSS_FAULT_DIR)/$(1)/bench.exit)" != 0 \
	    || { echo "$(1): the bench failed with exit code 0"; exit 1; }
	@echo "$(1): the bench failed on the faulty copy, as it should"
endef

test-cross-queue-fault:
	$(call CROSS_QUEUE_FAULT,threshold,pme_cross_queue.sv,$(CROSS_FAULT_THRESHOLD))

test-cross-queue-fault-hold:
	$(call CROSS_QUEUE_FAULT,hold,pme_cross.sv,$(CROSS_FAULT_HOLD))
