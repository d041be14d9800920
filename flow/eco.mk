# ==============================================================================
# eco.mk : repair round on the routed block, as its own variant
# ==============================================================================

CTX_ECO_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CTX_ECO_VARIANT ?= eco
CTX_ECO_RESULTS  = $(CTX_FLOW_BUILD)/results/sky130hd/ashtarak_ctx/$(CTX_ECO_VARIANT)
CTX_ECO_STAMPS   = $(CTX_FLOW_BUILD)/stamps/$(CTX_ECO_VARIANT)

# The variant keeps the source variant's outline
CTX_ECO_ORFS = $(MAKE) --no-print-directory -C $(CTX_FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CTX_FLOW_ROOT)/flow/config.mk WORK_HOME=$(CTX_FLOW_BUILD) \
  FLOW_VARIANT=$(CTX_ECO_VARIANT) CTX_OUTLINE=$(CTX_FLOW_BUILD)/outline_$(CTX_VARIANT).mk

# The round's scripts, which both rounds hash
CTX_ECO_SCRIPTS = $(foreach script,eco.tcl eco_source.tcl eco_mode.tcl spef_drop.py \
  eco_wires.tcl eco_wire_type.py eco_clock_shapes.py eco_antenna.tcl eco_finish.tcl \
  eco_check.tcl fastroute.tcl route_setup.tcl cell_padding.tcl supply_connect.tcl \
  layout_image.tcl,--input $(CTX_FLOW_TCL)/$(script))

.PHONY: eco

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# One repair round on the routed database, written as 6_1_fill of the ECO
# variant, then the flow's final report and GDS for that variant. The changed
# nets are routed with the clock wires held as FIXED wires, and the round
# fails if a clock wire or clock cell differs from the source. The
# flow's do-finish is not used, because its first step fills the variant's
# own 5_route.odb again. The synthesized netlist is copied for sign-off.
eco: route
	@$(CTX_STAMP) --stamp $(CTX_ECO_STAMPS)/eco \
	  --part $(CTX_CONFIG):Design \
	  --part $(CTX_CONFIG):Corners \
	  --part $(CTX_CONFIG):Layers \
	  --part $(CTX_CONFIG):Repair \
	  --part $(CTX_CONFIG):Routing \
	  --part '$(CTX_ECO_MK):ECO' \
	  --input $(CTX_RESULTS)/5_route.odb \
	  --input $(CTX_RESULTS)/1_2_yosys.v \
	  --input $(CTX_FLOW_BUILD)/outline_$(CTX_VARIANT).mk \
	  --input '$(CTX_VIEW_DIR)/*' \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_flow.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_common.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_func.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_shift.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_capture.sdc \
	  $(CTX_ECO_SCRIPTS) \
	  --output $(CTX_ECO_RESULTS)/6_final.odb \
	  --output $(CTX_ECO_RESULTS)/6_final.gds \
	  --output $(CTX_ECO_RESULTS)/6_final.v \
	  --output $(CTX_FLOW_BUILD)/eco.png \
	  -- sh -c 'mkdir -p $(CTX_ECO_RESULTS) && \
	    cp $(CTX_RESULTS)/1_2_yosys.v $(CTX_ECO_RESULTS)/1_2_yosys.v && \
	    CTX_ECO_SOURCE=$(CTX_RESULTS)/5_route.odb $(CTX_ECO_ORFS) run \
	      RUN_SCRIPT=$(CTX_FLOW_TCL)/eco.tcl RUN_LOG_NAME_STEM=eco && \
	    cp $(CTX_ECO_RESULTS)/6_1_fill.sdc $(CTX_ECO_RESULTS)/6_final.sdc && \
	    $(CTX_ECO_ORFS) do-6_report do-gds && \
	    CTX_IMAGE_DB=6_final.odb CTX_IMAGE=$(CTX_FLOW_BUILD)/eco.png $(CTX_ECO_ORFS) run \
	      RUN_SCRIPT=$(CTX_FLOW_TCL)/layout_image.tcl RUN_LOG_NAME_STEM=layout_image_eco'

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------
# A second round on the first round's final database, as the variant
# eco2. In run E4 the first round left setup at ss 0.3 ns short on three
# gather read data paths and 24 pins over the slew limit on nets with
# antenna diodes: its repair sessions estimate the nets that they change
# from placement, and its antenna rounds add diodes after the repair. The
# second round repairs with those nets and diodes extracted (run E5).
CTX_ECO2_VARIANT = eco2
CTX_ECO2_RESULTS = $(CTX_FLOW_BUILD)/results/sky130hd/ashtarak_ctx/$(CTX_ECO2_VARIANT)
CTX_ECO2_ORFS    = $(subst FLOW_VARIANT=$(CTX_ECO_VARIANT),FLOW_VARIANT=$(CTX_ECO2_VARIANT),$(CTX_ECO_ORFS)) \
  SETUP_SLACK_MARGIN=$(CTX_ECO2_SETUP_MARGIN)
# The second round repairs setup to 0.15 ns, the flow's margin elsewhere
# being 0.05 ns. In run S47 the round's own figure, with the nets that it
# changes estimated from placement, ended at +0.078 ns in func at ss, and
# sign-off read -0.0107 ns on its database, from core_clk's FIFO reset
# synchronizer through the aligner to a read pointer of link_rx3's FIFO.
CTX_ECO2_SETUP_MARGIN = 0.15

.PHONY: eco2
eco2: eco
	@$(CTX_STAMP) --stamp $(CTX_FLOW_BUILD)/stamps/$(CTX_ECO2_VARIANT)/eco \
	  --part $(CTX_CONFIG):Design \
	  --part $(CTX_CONFIG):Corners \
	  --part $(CTX_CONFIG):Layers \
	  --part $(CTX_CONFIG):Repair \
	  --part $(CTX_CONFIG):Routing \
	  --part '$(CTX_ECO_MK):ECO' \
	  --part '$(CTX_ECO_MK):Second round' \
	  --input $(CTX_ECO_RESULTS)/6_final.odb \
	  --input $(CTX_RESULTS)/1_2_yosys.v \
	  --input '$(CTX_VIEW_DIR)/*' \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  $(CTX_ECO_SCRIPTS) \
	  --output $(CTX_ECO2_RESULTS)/6_final.odb \
	  --output $(CTX_ECO2_RESULTS)/6_final.gds \
	  --output $(CTX_ECO2_RESULTS)/6_final.v \
	  --output $(CTX_FLOW_BUILD)/eco2.png \
	  -- sh -c 'mkdir -p $(CTX_ECO2_RESULTS) && \
	    cp $(CTX_RESULTS)/1_2_yosys.v $(CTX_ECO2_RESULTS)/1_2_yosys.v && \
	    CTX_ECO_SOURCE=$(CTX_ECO_RESULTS)/6_final.odb $(CTX_ECO2_ORFS) run \
	      RUN_SCRIPT=$(CTX_FLOW_TCL)/eco.tcl RUN_LOG_NAME_STEM=eco && \
	    cp $(CTX_ECO2_RESULTS)/6_1_fill.sdc $(CTX_ECO2_RESULTS)/6_final.sdc && \
	    $(CTX_ECO2_ORFS) do-6_report do-gds && \
	    CTX_IMAGE_DB=6_final.odb CTX_IMAGE=$(CTX_FLOW_BUILD)/eco2.png $(CTX_ECO2_ORFS) run \
	      RUN_SCRIPT=$(CTX_FLOW_TCL)/layout_image.tcl RUN_LOG_NAME_STEM=layout_image_eco2'

# ------------------------------------------------------------------------------
# Clock trees before and after the ECO
# ------------------------------------------------------------------------------
# The own clock report on the source and on the repaired database, each with
# the extraction that the round made of it. The target fails when either
# report fails.
.PHONY: eco-clock-report
eco-clock-report: eco
	@failed=""; \
	for stage in before after; do \
	  if [ $$stage = before ]; then odb=$(CTX_RESULTS)/5_route.odb; else odb=$(CTX_ECO_RESULTS)/6_1_fill.odb; fi; \
	  env CLOCK_ODB=$$odb CLOCK_SPEF_SS=$(CTX_ECO_RESULTS)/eco_$${stage}_slow.spef \
	    CLOCK_SPEF_FF=$(CTX_ECO_RESULTS)/eco_$${stage}_fast.spef CLOCK_OUT=$(CTX_FLOW_BUILD)/eco_clock_$$stage CLOCK_JOBS=3 \
	    openroad -exit -no_init -no_splash -threads 1 $(CTX_FLOW_ROOT)/checks/clock_report.tcl || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-clock-report: FAIL:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# ECO check on a bad input
# ------------------------------------------------------------------------------
# The clock snapshot of the source with one clock cell moved, which the
# round's check must reject
.PHONY: eco-check-fault
eco-check-fault: eco
	mkdir -p $(CTX_FLOW_BUILD)/eco_check_fault && \
	  sed -f $(CTX_FLOW_ROOT)/tests/cases/eco_clock_moved.sed $(CTX_ECO_RESULTS)/eco_before.txt \
	  > $(CTX_FLOW_BUILD)/eco_check_fault/eco_before_bad.txt
	! env CTX_ROOT=$(CTX_FLOW_ROOT) CTX_ECO_CHECK_DB=$(CTX_ECO_RESULTS)/6_1_fill.odb \
	  CTX_ECO_CHECK_BEFORE=$(CTX_FLOW_BUILD)/eco_check_fault/eco_before_bad.txt \
	  CTX_ECO_REROUTED=$(CTX_ECO_RESULTS)/eco_rerouted.txt \
	  openroad -exit -no_init -no_splash -threads 1 $(CTX_FLOW_TCL)/eco_check.tcl
