# ==============================================================================
# model.mk : Murphi models of the aligner and the tile handoff
# ==============================================================================

CTX_MODEL_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CTX_MODEL_BUILD    := $(CTX_MODEL_ROOT)/build/model
CTX_MODEL_THREADS  ?= 4
CTX_MODEL_NAMES    := aligner tile_handoff

CTX_MODEL_SOURCES  := $(CTX_MODEL_NAMES:%=$(CTX_MODEL_BUILD)/%.c)
CTX_MODEL_CHECKERS := $(CTX_MODEL_NAMES:%=$(CTX_MODEL_BUILD)/%)
CTX_MODEL_LOGS     := $(CTX_MODEL_NAMES:%=$(CTX_MODEL_BUILD)/%.log)

.PHONY: model

model: $(CTX_MODEL_LOGS)

# ------------------------------------------------------------------------------
# Checker generation
# ------------------------------------------------------------------------------
$(CTX_MODEL_SOURCES): $(CTX_MODEL_BUILD)/%.c: $(CTX_MODEL_ROOT)/model/%.m
	mkdir -p $(CTX_MODEL_BUILD)
	rumur --threads $(CTX_MODEL_THREADS) --output $@ $<

# rumur's lock-free state set needs the 16-byte compare-and-swap
$(CTX_MODEL_CHECKERS): $(CTX_MODEL_BUILD)/%: $(CTX_MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# The log is kept only when the checker finds no error, so a failed run is
# repeated by the next make and its trace stays in the .part file.
$(CTX_MODEL_LOGS): $(CTX_MODEL_BUILD)/%.log: $(CTX_MODEL_BUILD)/%
	@echo "model $*"
	@status=0; $< > $@.part 2>&1 || status=$$?; \
	  grep -v '^\s*thread [0-9]*:\|further liveness constraints' $@.part | tail -n 8; \
	  test $$status -eq 0 && mv $@.part $@
