# ==============================================================================
# Makefile : build, test and sign-off targets of Ashtarak-CTX
# ==============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/ashtarak_ctx.toml
THREADS    ?= 8
SIGNOFF_OUT = build/signoff/ashtarak_ctx
CHECK_OUT   = build/checks

.PHONY: all test ci verify bench mutants coverage early signoff checks check-faults model clean
.PHONY: scan-shift reset-x reset-x-netlist clock-report utilization occ-sim ir-points power-sources

all: place

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff_mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out build/signoff_coverage

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Verification runs beside the flow through placement, and the placement
# reports, the early sign-off and the floorplan check side by side once the
# placed database is written. Each part is a
# make of its own at -j1, because a shared job server would let the flow's
# ORFS calls run their steps out of order. The flow keeps its six threads,
# and verification and the early sign-off take THREADS (eight in CI).
.PHONY: ci-flow

CI_PART = ( set -o pipefail; start=$$SECONDS; \
  $(MAKE) --no-print-directory -j1 $(2) 2>&1 | sed -u 's/^/[$(1)] /'; status=$$?; \
  echo "[$(1)] $(2): $$([ $$status = 0 ] && echo PASS || echo FAIL) after $$((SECONDS - start)) s"; \
  exit $$status )

test: ci

ci:
	@$(call CI_PART,verify,verify) & verify=$$!; \
	$(call CI_PART,flow,ci-flow) & flow=$$!; \
	failed=""; \
	wait $$verify || failed="$$failed verify"; \
	wait $$flow || failed="$$failed flow"; \
	if [ -n "$$failed" ]; then echo "make ci: FAIL:$$failed"; exit 1; fi; \
	echo "make ci: PASS"

ci-flow: place-database
	@$(call CI_PART,place-report,place-report) & report=$$!; \
	$(call CI_PART,early,early) & early=$$!; \
	$(call CI_PART,check-floorplan,check-floorplan) & floorplan=$$!; \
	failed=""; \
	wait $$report || failed="$$failed place-report"; \
	wait $$early || failed="$$failed early"; \
	wait $$floorplan || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "make ci-flow: FAIL:$$failed"; exit 1; fi

verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_verify

early: place-database
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff_early

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------
include flow/flow.mk
include flow/eco.mk

# Sign-off, the own checks and the hand-off views read the second repair
# round's final database: the flow's routed database, one repair round
# (make eco) and a second round on its result (make eco2), each of which
# leaves the clock cells and clock wires as they were (run S9).
CTX_SIGNED_STAGE   = eco2
CTX_SIGNED         = $(CTX_ECO2_RESULTS)
CTX_HANDOFF_SOURCE = $(CTX_SIGNED)
CTX_HANDOFF_STAGE  = $(CTX_SIGNED_STAGE)
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------------------
# The static drop check's feed points, written from the floorplan's grid into
# a committed configuration file
power-sources: floorplan
	CTX_POWER_DB=$(CTX_RESULTS)/2_floorplan.odb CTX_POWER_TOML=signoff/ashtarak_ctx.power.toml \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/power_sources.tcl

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------
CTX_SPEF_SS = $(call ctx_spef,ss_100C_1v60)
CTX_SPEF_FF = $(call ctx_spef,ff_n40C_1v95)

scan-shift: $(CTX_SIGNED_STAGE)
	python3 checks/scan_shift.py $(CTX_SIGNED)/6_final.v --chains $(CTX_REPORTS)/scan_chains.txt \
	  --out $(CHECK_OUT)/scan_shift

reset-x:
	python3 checks/reset_x.py --out $(CHECK_OUT)/reset_x

reset-x-netlist: $(CTX_SIGNED_STAGE)
	python3 checks/reset_x.py --netlist $(CTX_SIGNED)/6_final.v --out $(CHECK_OUT)/reset_x_netlist

clock-report: extract-ss_100C_1v60 extract-ff_n40C_1v95
	CLOCK_ODB=$(CTX_SIGNED)/6_final.odb CLOCK_SPEF_SS=$(CTX_SPEF_SS) CLOCK_SPEF_FF=$(CTX_SPEF_FF) \
	  CLOCK_OUT=$(CHECK_OUT)/clock_report CLOCK_JOBS=3 \
	  openroad -exit -no_init -no_splash -threads 1 checks/clock_report.tcl

utilization: $(CTX_SIGNED_STAGE)
	openroad -python -no_splash -exit checks/utilization.py --odb $(CTX_SIGNED)/6_final.odb \
	  --out $(CHECK_OUT)/utilization.txt

# The hand-off netlist keeps the antenna diodes, which the parasitics name
occ-sim: extract-ss_100C_1v60 extract-ff_n40C_1v95 handoff-views
	python3 checks/occ_sim.py --netlist $(CTX_HANDOFF)/ashtarak_ctx.v --spef-ss $(CTX_SPEF_SS) --spef-ff $(CTX_SPEF_FF) \
	  --out $(CHECK_OUT)/occ_sim --table $(CTX_HANDOFF)/occ_sim.txt

# Static drop comes from sign-off, which leaves each rail's voltages behind
ir-points:
	openroad -python -no_splash -exit checks/ir_points.py --ir $(SIGNOFF_OUT)/ir --odb $(CTX_SIGNED)/6_final.odb

CTX_CHECKS = scan-shift reset-x reset-x-netlist clock-report utilization occ-sim

checks:
	@failed=""; \
	for check in $(CTX_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Each own check once on its bad input, which it must reject
check-faults: $(CTX_SIGNED_STAGE) extract-ss_100C_1v60 extract-ff_n40C_1v95 handoff-views
	! python3 checks/scan_shift.py $(CTX_SIGNED)/6_final.v --damage tests/cases/scan_break.sed \
	  --out $(CHECK_OUT)/scan_shift_bad
	! python3 checks/reset_x.py --netlist tests/cases/reset_x_bad.v --out $(CHECK_OUT)/reset_x_bad
	! env CLOCK_ODB=$(CTX_SIGNED)/6_final.odb CLOCK_SPEF_SS=$(CTX_SPEF_SS) CLOCK_SPEF_FF=$(CTX_SPEF_FF) \
	  CLOCK_SOURCE=tests/cases/clock_delay_chain.tcl CLOCK_OUT=$(CHECK_OUT)/clock_report_bad CLOCK_JOBS=3 \
	  openroad -exit -no_init -no_splash -threads 1 checks/clock_report.tcl
	! openroad -python -no_splash -exit checks/utilization.py --odb $(CTX_SIGNED)/6_final.odb --target 50 \
	  --out $(CHECK_OUT)/utilization_bad.txt
	! python3 checks/occ_sim.py --netlist $(CTX_HANDOFF)/ashtarak_ctx.v --spef-ss $(CTX_SPEF_SS) --spef-ff $(CTX_SPEF_FF) \
	  --sequence tests/cases/occ_sim_scan_en_high.txt --out $(CHECK_OUT)/occ_sim_bad --table $(CHECK_OUT)/occ_sim_bad.txt
	! openroad -python -no_splash -exit checks/ir_points.py --ir $(CHECK_OUT)/no_such_folder --odb $(CTX_SIGNED)/6_final.odb

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every check of the command on the final layout, then the own checks and
# the static drop's worst points. Every step runs, and the target fails at
# the end if any of them failed.
signoff: handoff
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory ir-points || failed="$$failed ir-points"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

clean:
	rm -rf build/*

include model/model.mk
