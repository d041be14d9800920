# ==============================================================================
# flow.mk : flow stages, each redone when its inputs' content changes
# ==============================================================================

CTX_FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CTX_VARIANT    := $(or $(FLOW_VARIANT),base)
CTX_FLOW_BUILD := $(CTX_FLOW_ROOT)/build/flow
CTX_RESULTS    := $(CTX_FLOW_BUILD)/results/sky130hd/ashtarak_ctx/$(CTX_VARIANT)
CTX_REPORTS    := $(CTX_FLOW_BUILD)/reports/sky130hd/ashtarak_ctx/$(CTX_VARIANT)
CTX_STAMPS     := $(CTX_FLOW_BUILD)/stamps/$(CTX_VARIANT)
CTX_FLOW_TCL   := $(CTX_FLOW_ROOT)/flow/scripts
CTX_VIEW_DIR   := $(CTX_FLOW_BUILD)/views
CTX_KIT_SRAM   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CTX_MODES      := func shift capture

CTX_RTL := $(addprefix $(CTX_FLOW_ROOT)/,$(shell cd $(CTX_FLOW_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

PLACED_ODB := $(CTX_RESULTS)/3_place.odb

# ORFS runs from the project root, where the SDCs find their shared file
CTX_ORFS = $(MAKE) --no-print-directory -C $(CTX_FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CTX_FLOW_ROOT)/flow/config.mk WORK_HOME=$(CTX_FLOW_BUILD) FLOW_VARIANT=$(CTX_VARIANT)
CTX_RUN   = $(CTX_ORFS) run RUN_SCRIPT=$(CTX_FLOW_TCL)/$(1) RUN_LOG_NAME_STEM=$(basename $(1))$(2)
CTX_STAMP = cd $(CTX_FLOW_ROOT) && python3 $(CTX_FLOW_TCL)/stamp.py --value variant=$(CTX_VARIANT)

# Settings: a stage hashes the sections of config.mk and of this file that
# it reads, so that a change reruns only the stages behind it.
CTX_CONFIG = $(CTX_FLOW_ROOT)/flow/config.mk
CTX_THIS   = $(CTX_FLOW_ROOT)/flow/flow.mk
CTX_PARTS  = --part $(CTX_CONFIG):Design --part $(CTX_CONFIG):Corners \
  $(foreach part,$(1),--part $(CTX_CONFIG):$(part)) --part '$(CTX_THIS):$(2)'

.PHONY: views synth floorplan place place-database place-report check-floorplan cts-trial cts grt cts-judge route final

# ------------------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------------------
views:
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/views \
	  --part '$(CTX_THIS):Run-time SRAM views' \
	  --input $(CTX_FLOW_TCL)/make_views.py \
	  --input $(CTX_KIT_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --input $(CTX_KIT_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --output $(CTX_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  -- python3 $(CTX_FLOW_TCL)/make_views.py --out $(CTX_VIEW_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: views
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/synth $(call CTX_PARTS,Synthesis,Synthesis) \
	  $(foreach file,$(CTX_RTL),--input $(file)) \
	  --input $(CTX_FLOW_ROOT)/design.json \
	  --input '$(CTX_VIEW_DIR)/*' \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_flow.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_common.sdc \
	  --input $(CTX_FLOW_TCL)/unit_cells.py \
	  --output $(CTX_RESULTS)/1_synth.odb \
	  --output $(CTX_RESULTS)/1_2_yosys.v \
	  -- sh -c '$(CTX_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    python3 $(CTX_FLOW_TCL)/unit_cells.py $(CTX_REPORTS)/synth_stat.txt | tee $(CTX_REPORTS)/unit_cells.txt'

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline, scan flops, pins, macros, taps and the power grid
floorplan: synth
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/floorplan $(call CTX_PARTS,Floorplan Repair,Floorplan) \
	  --part $(CTX_CONFIG):Layers \
	  --input $(CTX_RESULTS)/1_synth.odb \
	  --input $(CTX_RESULTS)/1_synth.sdc \
	  --input $(CTX_FLOW_TCL)/outline.tcl \
	  --input $(CTX_FLOW_TCL)/scan_replace.tcl \
	  --input $(CTX_FLOW_TCL)/pins.tcl \
	  --input $(CTX_FLOW_TCL)/fastroute.tcl \
	  --input $(CTX_FLOW_TCL)/macro_place.tcl \
	  --input $(CTX_FLOW_TCL)/place_regions.tcl \
	  --input $(CTX_FLOW_TCL)/tapcell.tcl \
	  --input $(CTX_FLOW_TCL)/pdn.tcl \
	  --output $(CTX_RESULTS)/2_floorplan.odb \
	  -- sh -c '$(call CTX_RUN,outline.tcl) && $(CTX_ORFS) do-floorplan'

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Placement with the scan chains, then its checks, timing per mode and a
# picture, which are redone alone when a constraint or a report changes
place: place-report

place-database: floorplan
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/place $(call CTX_PARTS,Placement Repair,Placement) \
	  --part $(CTX_CONFIG):Layers \
	  --input $(CTX_RESULTS)/2_floorplan.odb \
	  --input $(CTX_RESULTS)/2_floorplan.sdc \
	  --input $(CTX_FLOW_TCL)/after_global_place.tcl \
	  --input $(CTX_FLOW_TCL)/occ_place.tcl \
	  --input $(CTX_FLOW_TCL)/read_stage_place.tcl \
	  --input $(CTX_FLOW_TCL)/scan_stitch.tcl \
	  --input $(CTX_FLOW_TCL)/cell_padding.tcl \
	  --input $(CTX_FLOW_TCL)/supply_connect.tcl \
	  --output $(CTX_RESULTS)/3_place.odb \
	  -- $(CTX_ORFS) do-place

# ------------------------------------------------------------------------------
# Placement reports
# ------------------------------------------------------------------------------
# The checks and the four timing reports run side by side, each report at
# two threads, and their logs are printed in order once each has ended. The
# picture is drawn only when all of them passed. This section is hashed
# apart from placement, so that a change here reruns only the reports.
place-report: place-database
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/place-report --part '$(CTX_THIS):Placement reports' \
	  --input $(CTX_RESULTS)/3_place.odb \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/place_checks.tcl \
	  --input $(CTX_FLOW_TCL)/place_report.tcl \
	  --input $(CTX_FLOW_TCL)/layout_image.tcl \
	  --output $(CTX_FLOW_BUILD)/place.png \
	  -- sh -c 'logs=$(CTX_FLOW_BUILD)/logs/sky130hd/ashtarak_ctx/$(CTX_VARIANT); \
	    $(call CTX_RUN,place_checks.tcl) >/dev/null & runs="$$!:place_checks"; \
	    for mode in flow $(CTX_MODES); do \
	      CTX_REPORT_MODE=$$mode $(call CTX_RUN,place_report.tcl,_$$mode) NUM_CORES=2 >/dev/null & \
	      runs="$$runs $$!:place_report_$$mode"; \
	    done; \
	    failed=""; \
	    for run in $$runs; do \
	      wait $${run%%:*} || failed="$$failed $${run#*:}"; \
	      cat $$logs/$${run#*:}.log; \
	    done; \
	    if [ -n "$$failed" ]; then echo "place-report: FAIL:$$failed"; exit 1; fi; \
	    CTX_IMAGE_DB=3_place.odb CTX_IMAGE=$(CTX_FLOW_BUILD)/place.png $(call CTX_RUN,layout_image.tcl,_place)'

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------
# Floorplan, pin and scan rules on the placed design and the settings. The
# check always runs. CTX_CHECK_FLOORPLAN and CTX_CHECK_PLACED name other
# databases, and a setting given on the command line overrides config.mk.
check-floorplan: place-database
	$(call CTX_RUN,check_floorplan.py)

# ------------------------------------------------------------------------------
# Clock tree trial
# ------------------------------------------------------------------------------
# The trees alone on the placed design, then insertion and skew per mode
cts-trial: place
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/cts-trial $(call CTX_PARTS,Clocks,Clock tree trial) \
	  --input $(CTX_RESULTS)/3_place.odb \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/cell_padding.tcl \
	  --input $(CTX_FLOW_TCL)/clock_tree.tcl \
	  --input $(CTX_FLOW_TCL)/clock_stage.tcl \
	  --input $(CTX_FLOW_TCL)/clock_trial.tcl \
	  --output $(CTX_RESULTS)/4_trial.odb \
	  -- sh -c 'CTX_TREE_ONLY=1 $(call CTX_RUN,clock_stage.tcl,_trial) && \
	    for mode in $(CTX_MODES); do \
	      CTX_TRIAL_DB=4_trial.odb CTX_TRIAL_MODE=$$mode CTX_TRIAL_ENFORCE=1 $(call CTX_RUN,clock_trial.tcl,_$$mode) || failed=1; \
	    done; cat $(foreach mode,$(CTX_MODES),$(CTX_REPORTS)/clock_trial_4_trial_$(mode).txt) && exit $${failed:-0}'

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The scripted trees, repair at both corners, and the trees per mode
cts: place
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/cts $(call CTX_PARTS,Clocks Repair,Clock tree) \
	  --input $(CTX_RESULTS)/3_place.odb \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/cell_padding.tcl \
	  --input $(CTX_FLOW_TCL)/clock_tree.tcl \
	  --input $(CTX_FLOW_TCL)/clock_stage.tcl \
	  --input $(CTX_FLOW_TCL)/supply_connect.tcl \
	  --input $(CTX_FLOW_TCL)/clock_trial.tcl \
	  --output $(CTX_RESULTS)/4_cts.odb \
	  -- sh -c '$(call CTX_RUN,clock_stage.tcl) && \
	    for mode in $(CTX_MODES); do \
	      CTX_TRIAL_DB=4_cts.odb CTX_TRIAL_MODE=$$mode $(call CTX_RUN,clock_trial.tcl,_cts_$$mode) || exit 1; \
	    done'

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Global route, repair on its parasitics, antenna repair, and repair again
# with the diodes in place
grt: cts
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/grt $(call CTX_PARTS,Layers Repair Routing,Global route) \
	  --input $(CTX_RESULTS)/4_cts.odb \
	  --input $(CTX_FLOW_TCL)/fastroute.tcl \
	  --input $(CTX_FLOW_TCL)/cell_padding.tcl \
	  --input $(CTX_FLOW_TCL)/route_setup.tcl \
	  --input $(CTX_FLOW_TCL)/route_repair.tcl \
	  --input $(CTX_FLOW_TCL)/supply_connect.tcl \
	  --output $(CTX_RESULTS)/5_1_grt.odb \
	  -- $(CTX_ORFS) do-5_1_grt

# ------------------------------------------------------------------------------
# Clock trees at global route
# ------------------------------------------------------------------------------
# The own clock report on the global route parasitics, before detailed
# routing. The estimate has one set of layer values, so both corners read
# the same file and differ only in their cells.
cts-judge: grt
	env CLOCK_ODB=$(CTX_RESULTS)/5_1_grt.odb CLOCK_SPEF_SS=$(CTX_RESULTS)/5_1_grt_slow.spef \
	  CLOCK_SPEF_FF=$(CTX_RESULTS)/5_1_grt_fast.spef CLOCK_OUT=$(CTX_FLOW_BUILD)/clock_judge CLOCK_JOBS=3 \
	  openroad -exit -no_init -no_splash -threads 1 $(CTX_FLOW_ROOT)/checks/clock_report.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Detailed route with antenna repair, then filler cells
route: grt
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/route $(call CTX_PARTS,Layers Routing,Detailed route) \
	  --input $(CTX_RESULTS)/5_1_grt.odb \
	  --output $(CTX_RESULTS)/5_route.odb \
	  -- $(CTX_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
# Final database, report, netlist and GDS at the paths that sign-off reads
final: route
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/final $(call CTX_PARTS,Layers Routing,Final) \
	  --input $(CTX_RESULTS)/5_route.odb \
	  --input $(CTX_FLOW_TCL)/layout_image.tcl \
	  --output $(CTX_RESULTS)/6_final.odb \
	  --output $(CTX_RESULTS)/6_final.gds \
	  -- sh -c '$(CTX_ORFS) do-finish do-gds && \
	    CTX_IMAGE_DB=6_final.odb CTX_IMAGE=$(CTX_FLOW_BUILD)/final.png $(call CTX_RUN,layout_image.tcl,_final)'
