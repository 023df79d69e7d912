# ============================================================================
# model.mk
# Murphi model checks of the ordering protocol
# ============================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

MODELS := oab_messages oab_pipeline

# Message model checks progress with a liveness property, so deadlock
# detection would only report its idle acks. The pipeline model checks
# progress as a stuttering deadlock.
MODEL_CHECK_oab_messages := --deadlock-detection off
MODEL_CHECK_oab_pipeline := --deadlock-detection stuttering

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_CHECK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run that finds an error, a deadlock or a failed liveness property exits
# with a nonzero status, and one that passes the time limit is killed.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.running 2>&1 \
	  || { tail -n 60 $@.running ; echo "model $* failed or did not finish in $(MODEL_SECONDS) s" ; exit 1 ; }
	grep -q "No error found" $@.running
	mv $@.running $@
	grep -E "states, .* rules fired" $@
