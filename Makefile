# ==============================================================================
# Makefile : build, test and sign-off targets of Ashtarak-CTX
# ==============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/ashtarak_ctx.toml
THREADS    ?= 8

.PHONY: all test ci bench mutants early signoff model clean

all: place

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff_mutants

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
test: ci

ci: mutants place early check-floorplan

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff_early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
signoff: final
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/*

include flow/flow.mk
include model/model.mk
