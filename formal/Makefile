ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL := $(ROOT)/formal
BUILD ?= $(ROOT)/build/directory/formal

RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --counterexample-trace diff
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

CHECKS := directory_protocol directory_pipeline

# Each variant turns one design rule off and must fail with the named property.
VARIANTS := protocol_no_abort protocol_no_header protocol_reject_latch protocol_preload_plain \
            protocol_unprotected pipeline_no_stall pipeline_unprotected

protocol_no_abort.base := directory_protocol
protocol_no_abort.switch := ABORT_RULE
protocol_no_abort.expect := liveness property "a stepped pattern is served" violated

protocol_no_header.base := directory_protocol
protocol_no_header.switch := HEADER_CHECK
protocol_no_header.expect := invariant "kept fill belongs to the refilling slot" failed

protocol_reject_latch.base := directory_protocol
protocol_reject_latch.switch := REJECTED_ENTRY
protocol_reject_latch.expect := invariant "the missing valid pattern is overtaken at most twice" failed

protocol_preload_plain.base := directory_protocol
protocol_preload_plain.switch := PRELOAD_LOOKUP
protocol_preload_plain.expect := invariant "a pattern in at most one entry" failed

protocol_unprotected.base := directory_protocol
protocol_unprotected.switch := PROTECT_READ_SLOT
protocol_unprotected.expect := preload takes the slot that a step reads

pipeline_no_stall.base := directory_pipeline
pipeline_no_stall.switch := LOOKUP_STALLS_AHB
pipeline_no_stall.expect := two writes to one entry in a cycle

pipeline_unprotected.base := directory_pipeline
pipeline_unprotected.switch := PROTECT_READ_SLOT
pipeline_unprotected.expect := invariant "a slot that a step reads stays live" failed

.PHONY: model clean
.SECONDARY:
.SECONDEXPANSION:

model: $(CHECKS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.found)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(FORMAL)/%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.m: $(FORMAL)/$$($$*.base).m | $(BUILD)
	sed 's/^  $($*.switch) : true;/  $($*.switch) : false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier prints progress every second, so only the summary is shown.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1

$(BUILD)/%.found: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log; test $$? -eq 1
	grep -F -m 1 '$($*.expect)' $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
