MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK ?= $(abspath $(MODEL_DIR)/../../build/murphi_work)
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

MODELS := protocol share

# Variants: a model with switches cleared (joined by +) that must pass. The
# pipeline model runs from each set of start states in turn, each within the limit.
VARIANT_pipeline_reset := pipeline START_HELD_LANE
VARIANT_pipeline_held := pipeline START_FROM_RESET
VARIANT_pipeline_no_flush := pipeline FLUSH_COMMANDS
VARIANTS := pipeline_reset pipeline_held pipeline_no_flush

# Negative runs: each clears its switches and must end in the named violation.
# Where threads race to one of two violations of the same fault, both are named.
NEGATIVE_serve_any := protocol SERVE_BY_NUMBER range served out of reservation order
NEGATIVE_retire_early := protocol RETIRE_IN_ORDER queued piece names a live SDU
NEGATIVE_parked_from_zero := pipeline RESTORE_NUMBERS+FLUSH_COMMANDS idle entry dropped reservations with data\|range served ahead of an earlier reservation
NEGATIVE_flush_pins := pipeline PARK_FLUSH deadlock
NEGATIVE_no_share := share SHARE_RULE admitted grant finds a place
NEGATIVES := serve_any retire_early parked_from_zero flush_pins no_share

.PHONY: all check negative clean
.DELETE_ON_ERROR:

all: check negative

check: $(MODELS:%=$(WORK)/%.pass) $(VARIANTS:%=$(WORK)/%.pass)

negative: $(NEGATIVES:%=$(WORK)/negative_%.pass)

$(WORK):
	mkdir -p $@

# VERIFIERS
$(WORK)/%.c: $(MODEL_DIR)/%.m | $(WORK)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(WORK)/%.bin: $(WORK)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# MODEL RUNS
$(WORK)/%.pass: $(WORK)/%.bin
	@echo "checking $* (limit $(LIMIT) s, $(THREADS) threads)"
	@status=0; timeout $(LIMIT) $< > $(WORK)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored' $(WORK)/$*.log | tail -6; \
	if [ $$status -eq 124 ]; then echo "$*: past the $(LIMIT) s limit"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(WORK)/$*.log; then \
	  echo "$*: violation, trace in $(WORK)/$*.log"; exit 1; fi
	@touch $@

# SWITCHES
clear_switches = sed $(foreach switch,$(subst +, ,$(1)),-e 's/^\(  $(switch): \)true;/\1false;/') $(2) > $(3) \
	$(foreach switch,$(subst +, ,$(1)),&& grep -q '^  $(switch): false;' $(3))

# VARIANT RUNS
define variant_rule
$(WORK)/$(1).m: $(MODEL_DIR)/$(word 1,$(VARIANT_$(1))).m | $(WORK)
	$$(call clear_switches,$(word 2,$(VARIANT_$(1))),$$<,$$@)

$(WORK)/$(1).c: $(WORK)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $$@ $$<
endef
$(foreach variant,$(VARIANTS),$(eval $(call variant_rule,$(variant))))

# NEGATIVE RUNS
define negative_rule
$(WORK)/negative_$(1).m: $(MODEL_DIR)/$(word 1,$(NEGATIVE_$(1))).m | $(WORK)
	$$(call clear_switches,$(word 2,$(NEGATIVE_$(1))),$$<,$$@)

$(WORK)/negative_$(1).c: $(WORK)/negative_$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $$@ $$<

$(WORK)/negative_$(1).pass: $(WORK)/negative_$(1).bin
	@echo "negative run $(1): expecting '$(wordlist 3,20,$(NEGATIVE_$(1)))'"
	@status=0; timeout $(LIMIT) $$< > $(WORK)/negative_$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "negative_$(1): past the $(LIMIT) s limit"; exit 1; fi; \
	if [ $$$$status -eq 0 ] || ! grep -q '$(wordlist 3,20,$(NEGATIVE_$(1)))' $(WORK)/negative_$(1).log; then \
	  echo "negative_$(1): the expected violation was not found"; exit 1; fi; \
	grep -m1 -B1 '$(wordlist 3,20,$(NEGATIVE_$(1)))' $(WORK)/negative_$(1).log
	@touch $$@
endef
$(foreach negative,$(NEGATIVES),$(eval $(call negative_rule,$(negative))))

clean:
	rm -rf $(WORK)
