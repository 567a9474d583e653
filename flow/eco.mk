# Release 1.1: the APB decode ECO on release 1.0's routed top.
# Standalone: make -f flow/eco.mk eco-final

ECO_MK := $(lastword $(MAKEFILE_LIST))
ECO_ROOT := $(abspath $(dir $(ECO_MK))/..)
ifeq ($(origin TOP_RTL),undefined)
include $(ECO_ROOT)/flow/top.mk
endif

SHELL := /bin/bash
ECO_BUILD ?= $(ECO_ROOT)/build/eco
EB := $(ECO_BUILD)
ECO_FLOW := $(ECO_ROOT)/flow/eco
ECO_SOURCES := $(EB)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCE_FILES := $(sort $(shell find $(ECO_ROOT)/rtl $(ECO_ROOT)/tb -type f))

# $(call eco_stamp,STAMP,FILES,WORDS): rewritten only when the inputs' contents or the words change
define eco_stamp
	@mkdir -p $(dir $(1)) $(EB)/logs $(EB)/reports
	@{ cd $(ECO_ROOT) && sha256sum $(patsubst $(ECO_ROOT)/%,%,$(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# PATCHED SOURCES
# The release's RTL and testbench stay as they are. The ECO's changes are patches applied to a copy.
$(EB)/src.stamp: $(ECO_SOURCE_FILES) $(ECO_PATCHES) $(ECO_MK) FORCE
	$(call eco_stamp,$@,$(filter-out FORCE,$^),)

$(ECO_SOURCES)/applied.txt: $(EB)/src.stamp
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $${patch#$(ECO_ROOT)/}"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@printf '%s\n' $(patsubst $(ECO_ROOT)/%,%,$(ECO_PATCHES)) > $@

# SYNTHESIS OF THE PATCHED RTL
# The top's synthesis, run on the patched copy in a folder of its own. Its netlist is what equivalence
# proves the ECO's layout against.
ECO_SYNTH_BUILD := $(EB)/synth-top
ECO_TOP_RTL = $(patsubst $(ECO_ROOT)/rtl/%,$(ECO_SOURCES)/rtl/%,$(TOP_RTL))

$(ECO_SYNTH_BUILD)/synth/mcfi_top.v: $(ECO_SOURCES)/applied.txt FORCE
	@$(MAKE) --no-print-directory -f $(TOP_MK) TOP_BUILD=$(ECO_SYNTH_BUILD) TOP_RTL="$(ECO_TOP_RTL)" \
		THREADS=$(THREADS) top-synth

# LAYOUT ECO
# The script works on release 1.0's routed database as top-final leaves it, and takes fill within
# ECO_REACH_UM of the changed register for its new gates.
ECO_START := $(TB)/6_final.odb
ECO_REACH_UM := 4
# The scan input net that runs from the north edge beside the APB pins to the status crossing, on the worst
# shift-mode hold path at FF.
ECO_QUIET_NETS := net816
ECO_QUIET_UM := 1.2
ECO_FILL_CELLS := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
ECO_ENV = TECH_LEF=$(TOP_TECH_LEF) SC_LEF="$(TOP_CELL_LEFS)" ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" \
	LIB_FILES="$(TOP_SS_LIBS)" ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	FAST_LIB_FILES="$(TOP_FF_LIBS) $(TOP_MACRO_FF_LIBS)" TYPICAL_LIB_FILES="$(TOP_TT_LIBS) $(TOP_MACRO_TT_LIBS)" \
	SDC_FILE=$(TOP_FUNC_SDC) LAYOUT_SDC_FILE=$(TOP_LAYOUT_SDC) SET_RC_TCL=$(TOP_PLATFORM_DIR)/setRC.tcl \
	RCX_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="$(ECO_FILL_CELLS)" \
	RESULTS_DIR=$(EB) REPORTS_DIR=$(EB)/reports ECO_TOP_FLOW=$(TOP_FLOW)/top

$(EB)/6_final.stamp: $(ECO_START) $(ECO_FLOW)/apb_unused_error.tcl $(TOP_SHARED_TCL) $(TOP_FUNC_SDC) $(TOP_LAYOUT_SDC) \
		$(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_MACRO_TT_LIBS) $(TOP_MACRO_FF_LIBS) $(ECO_MK) FORCE
	$(call eco_stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_WORDS) $(ECO_REACH_UM) $(ECO_QUIET_NETS) $(ECO_QUIET_UM) $(ECO_FILL_CELLS))

$(EB)/6_final.odb: $(EB)/6_final.stamp
	@echo "eco: layout"
	@start=$$(date +%s); $(ECO_ENV) ECO_START=$(ECO_START) ECO_REACH_UM=$(ECO_REACH_UM) ECO_QUIET_NETS="$(ECO_QUIET_NETS)" ECO_QUIET_UM=$(ECO_QUIET_UM) \
		$(call pnr_run,$(ECO_FLOW)/apb_unused_error.tcl,$(EB)/logs/6_eco.log); \
		echo "6_eco $$(( $$(date +%s) - start )) s" > $(EB)/logs/6_eco.time
	@cat $(EB)/reports/eco.summary | cut -c 1-200

$(EB)/6_final.def $(EB)/6_final.v: $(EB)/6_final.odb

# EXTRACTION AND TIMING
$(EB)/6_final.spef: $(EB)/6_final.odb $(TOP_EXTRACT_SCRIPTS) $(TOP_FLOW)/top/final_timing.tcl
	@echo "eco: extraction"
	@$(ECO_ENV) EXTRACT_DEF=$(EB)/6_final.def EXTRACT_SPEF=$@.tmp \
		$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(EB)/logs/6_extract.log)
	@mv $@.tmp $@
	@echo "eco: timing"
	@$(ECO_ENV) $(call pnr_run,$(TOP_FLOW)/top/final_timing.tcl,$(EB)/logs/6_timing.log)

# GDS AND PICTURES
$(EB)/6_final.gds: $(EB)/6_final.def $(TOP_SECTION_GDS) $(TOP_FLOW)/common/gds_merge.py
	@echo "eco: GDS"
	@$(KLAYOUT_EXE) -zz -r $(TOP_FLOW)/common/gds_merge.py \
		-rd def_file=$< -rd tech_file=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" \
		-rd cell_gds="$(TOP_CELL_GDS) $(TOP_SECTION_GDS)" \
		-rd allow_empty="disp_pll|fakeram.*" -rd out_file=$@.tmp > $(EB)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 $(EB)/logs/6_gds.log; echo "GDS merge failed: $(EB)/logs/6_gds.log"; exit 1; }
	@mv $@.tmp $@

# The decode by the APB pins and the error gates by the register file, each in a picture of its own.
$(EB)/eco_%.png: $(EB)/6_final.def $(TOP_FLOW)/top/cells_picture.tcl
	@$(ECO_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_CELLS="apb_eco_$*_*" PICTURE_MARGIN_UM=3 \
		$(call view_run,$(TOP_FLOW)/top/cells_picture.tcl,$(EB)/logs/6_picture_$*.log)

# SLACK BY CLOCK
# The release's layout and the ECO's side by side, each with the flow's own extraction. Only pclk may move.
eco-slack:
	@for layout in release:$(TB) eco:$(EB); do \
		name=$${layout%%:*}; folder=$${layout#*:}; \
		$(ECO_ENV) SLACK_DB=$$folder/6_final.odb SLACK_SPEF=$$folder/6_final.spef \
			SLACK_REPORT=$(EB)/reports/clock_slack_$$name.txt \
			$(call pnr_run,$(ECO_FLOW)/clock_slack.tcl,$(EB)/logs/clock_slack_$$name.log) || exit 1; \
	done
	@paste $(EB)/reports/clock_slack_release.txt $(EB)/reports/clock_slack_eco.txt

# PATHS BY MODE
# The worst paths of each mode on both layouts, and the worst through each net named in ECO_PROBE_THROUGH,
# with the nets of each path, so that a test-mode or pix_clk figure that moves can be traced to the net that
# a new wire runs beside. Hold at FF by default, setup with ECO_PROBE_CORNER=ss ECO_PROBE_DELAY=max.
ECO_PROBE_PATHS ?= 5
ECO_PROBE_THROUGH ?=
ECO_PROBE_CORNER ?= ff
ECO_PROBE_DELAY ?= min
eco-paths:
	@for layout in release:$(TB) eco:$(EB); do for mode in shift:$(TOP_SHIFT_SDC) func:$(TOP_FUNC_SDC); do \
		name=$${layout%%:*}; folder=$${layout#*:}; mode_name=$${mode%%:*}; \
		report=$(EB)/reports/paths_$${mode_name}_$(ECO_PROBE_CORNER)_$(ECO_PROBE_DELAY)_$$name.txt; \
		$(ECO_ENV) SDC_FILE=$${mode#*:} PROBE_DB=$$folder/6_final.odb PROBE_SPEF=$$folder/6_final.spef \
			PROBE_CORNER=$(ECO_PROBE_CORNER) PROBE_DELAY=$(ECO_PROBE_DELAY) PROBE_PATHS=$(ECO_PROBE_PATHS) \
			PROBE_THROUGH="$(ECO_PROBE_THROUGH)" PROBE_REPORT=$$report \
			$(call pnr_run,$(ECO_FLOW)/mode_paths.tcl,$(EB)/logs/paths_$${mode_name}_$$name.log) || exit 1; \
		grep "^path" $$report | sed "s/^/$$name $$mode_name $(ECO_PROBE_CORNER) $(ECO_PROBE_DELAY): /"; \
	done; done

.PHONY: eco-sources eco-synth eco-final eco-slack eco-paths FORCE
eco-sources: $(ECO_SOURCES)/applied.txt
eco-synth: $(ECO_SYNTH_BUILD)/synth/mcfi_top.v
eco-final: $(EB)/6_final.odb $(EB)/6_final.spef $(EB)/6_final.gds $(EB)/eco_decode.png $(EB)/eco_error.png eco-synth
	@cat $(EB)/reports/6_final.summary
FORCE:
