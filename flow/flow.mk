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

CTX_RTL := $(or $(VERILOG_FILES),$(addprefix $(CTX_FLOW_ROOT)/,$(shell cd $(CTX_FLOW_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)))

# ORFS runs from the project root, where the SDCs find their shared file
CTX_ORFS = $(MAKE) --no-print-directory -C $(CTX_FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CTX_FLOW_ROOT)/flow/config.mk WORK_HOME=$(CTX_FLOW_BUILD) FLOW_VARIANT=$(CTX_VARIANT)
CTX_RUN      = $(CTX_ORFS) run RUN_SCRIPT=$(CTX_FLOW_TCL)/$(1) RUN_LOG_NAME_STEM=$(basename $(1))
CTX_STAMP    = cd $(CTX_FLOW_ROOT) && python3 $(CTX_FLOW_TCL)/stamp.py --value variant=$(CTX_VARIANT)
CTX_SETTINGS = --input $(CTX_FLOW_ROOT)/flow/config.mk --input $(CTX_FLOW_ROOT)/flow/flow.mk

.PHONY: views synth floorplan place cts-trial check-floorplan

# ------------------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------------------
views:
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/views \
	  --input $(CTX_FLOW_TCL)/make_views.py \
	  --input $(CTX_KIT_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --input $(CTX_KIT_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --output $(CTX_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  -- python3 $(CTX_FLOW_TCL)/make_views.py --out $(CTX_VIEW_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: views
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/synth $(CTX_SETTINGS) \
	  $(foreach file,$(CTX_RTL),--input $(file)) \
	  --input '$(CTX_VIEW_DIR)/*' \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/keep_cells.tcl \
	  --input $(CTX_FLOW_TCL)/unit_cells.py \
	  --output $(CTX_RESULTS)/1_synth.odb \
	  -- sh -c '$(CTX_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    python3 $(CTX_FLOW_TCL)/unit_cells.py $(CTX_REPORTS)/synth_stat.txt | tee $(CTX_REPORTS)/unit_cells.txt'

# ------------------------------------------------------------------------------
# Floorplan: outline, scan flops, macros, taps, grid and pin constraints
# ------------------------------------------------------------------------------
floorplan: synth
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/floorplan $(CTX_SETTINGS) \
	  --input $(CTX_RESULTS)/1_synth.odb \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/outline.tcl \
	  --input $(CTX_FLOW_TCL)/scan_replace.tcl \
	  --input $(CTX_FLOW_TCL)/pins.tcl \
	  --input $(CTX_FLOW_TCL)/fastroute.tcl \
	  --input $(CTX_FLOW_TCL)/macro_place.tcl \
	  --input $(CTX_FLOW_TCL)/tapcell.tcl \
	  --input $(CTX_FLOW_TCL)/pdn.tcl \
	  --output $(CTX_RESULTS)/2_floorplan.odb \
	  -- sh -c '$(call CTX_RUN,outline.tcl) && $(CTX_ORFS) do-floorplan'

# ------------------------------------------------------------------------------
# Placement and placed timing
# ------------------------------------------------------------------------------
place: floorplan
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/place $(CTX_SETTINGS) \
	  --input $(CTX_RESULTS)/2_floorplan.odb \
	  --input $(CTX_FLOW_TCL)/occ_place.tcl \
	  --input $(CTX_FLOW_TCL)/place_report.tcl \
	  --output $(CTX_RESULTS)/3_place.odb \
	  -- sh -c '$(CTX_ORFS) do-place && $(call CTX_RUN,place_report.tcl)'

# ------------------------------------------------------------------------------
# Floorplan and scan rules on the placed design
# ------------------------------------------------------------------------------
check-floorplan: place
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/check-floorplan $(CTX_SETTINGS) \
	  --input $(CTX_RESULTS)/2_floorplan.odb \
	  --input $(CTX_RESULTS)/3_place.odb \
	  --input $(CTX_FLOW_TCL)/check_floorplan.py \
	  -- $(call CTX_RUN,check_floorplan.py)

# ------------------------------------------------------------------------------
# Clock tree trial: insertion and skew per mode at ss
# ------------------------------------------------------------------------------
cts-trial: place
	@$(CTX_STAMP) --stamp $(CTX_STAMPS)/cts-trial $(CTX_SETTINGS) \
	  --input $(CTX_RESULTS)/3_place.odb \
	  --input '$(CTX_FLOW_ROOT)/constraints/*.sdc' \
	  --input $(CTX_FLOW_TCL)/clock_trunk.tcl \
	  --input $(CTX_FLOW_TCL)/clock_trial.tcl \
	  --output $(CTX_RESULTS)/4_cts.odb \
	  -- sh -c '$(CTX_ORFS) do-4_1_cts do-4_cts && $(call CTX_RUN,clock_trial.tcl)'
