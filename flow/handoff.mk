# ==============================================================================
# handoff.mk : parasitics and views of the routed block for integration
# ==============================================================================

# CTX_HANDOFF_SOURCE may name the results of another run
CTX_HANDOFF_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CTX_HANDOFF         ?= $(CTX_FLOW_ROOT)/build/handoff
CTX_HANDOFF_SOURCE  ?= $(CTX_RESULTS)
CTX_HANDOFF_STAGE   ?= final
CTX_HANDOFF_STAMPS  ?= $(CTX_STAMPS)/handoff
CTX_HANDOFF_WORK     = $(CTX_HANDOFF)/work
CTX_HANDOFF_DB       = $(CTX_HANDOFF_SOURCE)/6_final.odb
CTX_HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CTX_HANDOFF_RUN      = openroad -no_init -no_splash -threads 1 -exit

CTX_KIT_RCX     := $(PDK_ROOT)/sky130A/libs.tech/openlane
CTX_KIT_TLEF    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef
CTX_KIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CTX_SRAM_VIEW   := $(CTX_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C

# Extraction rules and SRAM view of each corner.
# The SRAM has a typical view only, and its fast copy serves the ff corner.
ctx_rc_ss_100C_1v60   := max
ctx_rc_tt_025C_1v80   := nom
ctx_rc_ff_n40C_1v95   := min
ctx_sram_ss_100C_1v60 := $(CTX_SRAM_VIEW).lib
ctx_sram_tt_025C_1v80 := $(CTX_SRAM_VIEW).lib
ctx_sram_ff_n40C_1v95 := $(CTX_SRAM_VIEW)_fast.lib

ctx_liberty = $(CTX_KIT_LIBERTY)/sky130_fd_sc_hd__$(1).lib $(ctx_sram_$(1))
ctx_spef    = $(CTX_HANDOFF)/ashtarak_ctx.$(1).spef

# A session logs into the work folder and shows the log's end when it fails
ctx_session = mkdir -p $(CTX_HANDOFF_WORK) && cd $(CTX_HANDOFF_WORK) && \
  $(2) $(CTX_HANDOFF_RUN) $(CTX_FLOW_TCL)/$(1) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

CTX_HANDOFF_STAMP = $(CTX_STAMP) --part '$(CTX_HANDOFF_MK):$(1)'

.PHONY: extract handoff handoff-gds handoff-views
.PHONY: $(addprefix extract-,$(CTX_HANDOFF_CORNERS))
.PHONY: $(addprefix handoff-sdc-,$(CTX_MODES))
.PHONY: $(addprefix handoff-liberty-,$(CTX_HANDOFF_CORNERS))

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# One SPEF for each corner from the final database
extract: $(addprefix extract-,$(CTX_HANDOFF_CORNERS))

$(addprefix extract-,$(CTX_HANDOFF_CORNERS)): extract-%: $(CTX_HANDOFF_STAGE)
	@$(call CTX_HANDOFF_STAMP,Extraction) --stamp $(CTX_HANDOFF_STAMPS)/extract-$* \
	  --value corner=$* \
	  --input $(CTX_HANDOFF_DB) \
	  --input $(CTX_FLOW_TCL)/extract.tcl \
	  --input $(CTX_KIT_RCX)/rules.openrcx.sky130A.$(ctx_rc_$*).calibre \
	  --input $(CTX_KIT_TLEF)/sky130_fd_sc_hd__nom.tlef \
	  --output $(call ctx_spef,$*) \
	  -- sh -c '$(call ctx_session,extract.tcl, \
	    CTX_CORNER=$* \
	    CTX_HANDOFF_DB=$(CTX_HANDOFF_DB) \
	    CTX_EXTRACT_RULES=$(CTX_KIT_RCX)/rules.openrcx.sky130A.$(ctx_rc_$*).calibre \
	    CTX_EXTRACT_TLEF=$(CTX_KIT_TLEF)/sky130_fd_sc_hd__nom.tlef \
	    CTX_EXTRACT_SPEF=$(call ctx_spef,$*),extract_$*.log)'

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
handoff: extract handoff-gds handoff-views \
  $(addprefix handoff-sdc-,$(CTX_MODES)) \
  $(addprefix handoff-liberty-,$(CTX_HANDOFF_CORNERS))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
handoff-gds: $(CTX_HANDOFF_STAGE)
	@$(call CTX_HANDOFF_STAMP,Layout) --stamp $(CTX_HANDOFF_STAMPS)/gds \
	  --input $(CTX_HANDOFF_SOURCE)/6_final.gds \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.gds \
	  -- sh -c 'mkdir -p $(CTX_HANDOFF) && cp $(CTX_HANDOFF_SOURCE)/6_final.gds $(CTX_HANDOFF)/ashtarak_ctx.gds'

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
# The abstract is read back and compared with the database
handoff-views: $(CTX_HANDOFF_STAGE)
	@$(call CTX_HANDOFF_STAMP,Abstract and netlists) --stamp $(CTX_HANDOFF_STAMPS)/views \
	  --input $(CTX_HANDOFF_DB) \
	  --input $(CTX_FLOW_TCL)/handoff_views.tcl \
	  --input $(CTX_FLOW_TCL)/handoff_lef_check.tcl \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.lef \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.v \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.pg.v \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.pins.txt \
	  -- sh -c '$(call ctx_session,handoff_views.tcl, \
	    CTX_HANDOFF=$(CTX_HANDOFF) \
	    CTX_HANDOFF_DB=$(CTX_HANDOFF_DB),views.log) && \
	    $(call ctx_session,handoff_lef_check.tcl, \
	    CTX_HANDOFF_LEF=$(CTX_HANDOFF)/ashtarak_ctx.lef \
	    CTX_HANDOFF_DB=$(CTX_HANDOFF_DB),lef_check.log) && \
	    tail -n 1 $(CTX_HANDOFF_WORK)/lef_check.log'

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Each mode's SDC with the shared file inlined and the mean arrival register
# named, chosen at the slow and the fast corner
$(addprefix handoff-sdc-,$(CTX_MODES)): handoff-sdc-%: extract-ss_100C_1v60 extract-ff_n40C_1v95
	@$(call CTX_HANDOFF_STAMP,Constraints) --stamp $(CTX_HANDOFF_STAMPS)/sdc-$* \
	  --value mode=$* \
	  --input $(CTX_HANDOFF_DB) \
	  --input $(CTX_FLOW_TCL)/handoff_sdc.tcl \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_$*.sdc \
	  --input $(CTX_FLOW_ROOT)/constraints/ashtarak_ctx_common.sdc \
	  --input /opt/signoff/sdc.tcl \
	  $(foreach file,$(call ctx_liberty,ss_100C_1v60) $(call ctx_liberty,ff_n40C_1v95),--input $(file)) \
	  --input $(call ctx_spef,ss_100C_1v60) \
	  --input $(call ctx_spef,ff_n40C_1v95) \
	  --output $(CTX_HANDOFF)/ashtarak_ctx_$*.sdc \
	  $(if $(filter func,$*),--output $(CTX_HANDOFF_WORK)/ashtarak_ctx_view.sdc) \
	  -- sh -c '$(call ctx_session,handoff_sdc.tcl, \
	    CTX_MODE=$* \
	    CTX_ROOT=$(CTX_FLOW_ROOT) \
	    CTX_HANDOFF=$(CTX_HANDOFF) \
	    CTX_HANDOFF_WORK=$(CTX_HANDOFF_WORK) \
	    CTX_HANDOFF_DB=$(CTX_HANDOFF_DB) \
	    CTX_SLOW_LIBERTY="$(call ctx_liberty,ss_100C_1v60)" \
	    CTX_FAST_LIBERTY="$(call ctx_liberty,ff_n40C_1v95)" \
	    CTX_SLOW_SPEF=$(call ctx_spef,ss_100C_1v60) \
	    CTX_FAST_SPEF=$(call ctx_spef,ff_n40C_1v95),sdc_$*.log)'

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# One session a corner, each with only that corner's Liberty and SPEF, in
# functional mode
$(addprefix handoff-liberty-,$(CTX_HANDOFF_CORNERS)): handoff-liberty-%: extract-% handoff-sdc-func
	@$(call CTX_HANDOFF_STAMP,Timing views) --stamp $(CTX_HANDOFF_STAMPS)/liberty-$* \
	  --value corner=$* \
	  --input $(CTX_HANDOFF_DB) \
	  --input $(CTX_FLOW_TCL)/handoff_liberty.tcl \
	  $(foreach file,$(call ctx_liberty,$*),--input $(file)) \
	  --input $(call ctx_spef,$*) \
	  --input $(CTX_HANDOFF_WORK)/ashtarak_ctx_view.sdc \
	  --output $(CTX_HANDOFF)/ashtarak_ctx.$*.lib \
	  -- sh -c '$(call ctx_session,handoff_liberty.tcl, \
	    CTX_CORNER=$* \
	    CTX_HANDOFF=$(CTX_HANDOFF) \
	    CTX_HANDOFF_DB=$(CTX_HANDOFF_DB) \
	    CTX_LIBERTY="$(call ctx_liberty,$*)" \
	    CTX_SPEF=$(call ctx_spef,$*) \
	    CTX_VIEW_SDC=$(CTX_HANDOFF_WORK)/ashtarak_ctx_view.sdc,liberty_$*.log)'
