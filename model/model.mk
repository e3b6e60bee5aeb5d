# ----------------------------------------------------------------------------
# model.mk
# Murphi model checks of the numbering protocol
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model
MODEL_BUILD   := $(if $(wildcard build/),build/model,/var/cache/guadiana-ixe/model)
MODEL_NAMES   := messages retire
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

# An idle state with work left is a deadlock in the message model, so a stop
# anywhere but its final rule fails. The cycle model always has a clock edge.
RUMUR_FLAGS_messages   := --deadlock-detection stuck
RUMUR_FLAGS_retire     := --deadlock-detection stuttering
RUMUR_FLAGS_retire_1_1 := --deadlock-detection stuttering

# RETIRE_SNOOP=1.1 checks the retire pipeline as release 1.1 built it, with
# a held command write hidden from the late snoops. That run must fail.
RETIRE_SNOOP ?= fixed
ifeq ($(RETIRE_SNOOP),1.1)
MODEL_NAMES  := messages retire_1_1
endif

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/retire_1_1.m: $(MODEL_SOURCE)/retire.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  HELD_WRITE_SNOOPED: *\)true;/\1false;/' $< > $@
	@grep -q '^  HELD_WRITE_SNOOPED: *false;' $@ || { echo "no HELD_WRITE_SNOOPED switch in $<"; rm -f $@; exit 1; }

$(MODEL_BUILD)/retire_1_1.c: $(MODEL_BUILD)/retire_1_1.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_retire_1_1) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "checking $* (limit $(MODEL_SECONDS) s)"
	@timeout $(MODEL_SECONDS) $< > $@.partial 2>&1 || { grep -v 'thread [0-9]*:' $@.partial | tail -n 60; echo "model $* failed"; exit 1; }
	@mv $@.partial $@
	@grep -E 'states, .* rules fired' $@
