# Top flow of mcfi_top, from RTL to GDS.
# Standalone: make -f flow/top.mk top-final

TOP_MK := $(lastword $(MAKEFILE_LIST))
TOP_ROOT := $(abspath $(dir $(TOP_MK))/..)
ifeq ($(origin pnr_run),undefined)
include $(TOP_ROOT)/tools/tools.mk
endif
ifeq ($(origin ports_run),undefined)
include $(TOP_ROOT)/tools/top.mk
endif

SHELL := /bin/bash
TOP_BUILD ?= $(TOP_ROOT)/build/top
TB := $(TOP_BUILD)
TOP_FLOW := $(TOP_ROOT)/flow

# KIT
# Setup at the slow corner, SS 0.63 V 100 C, with all three thresholds; SLVT is capped in synthesis.
TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM_DIR)/lib/NLDM
TOP_VTS := LVT RVT SLVT
top_kit_libs = $(foreach vt,$(TOP_VTS),\
	$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TOP_SS_LIBS := $(call top_kit_libs,SS)
TOP_TT_LIBS := $(call top_kit_libs,TT)
TOP_FF_LIBS := $(call top_kit_libs,FF)
TOP_TECH_LEF := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# PLL VIEWS
TOP_PLL_GENERATOR := $(TOP_FLOW)/views/make_pll_views.py
TOP_PLL_LEF := $(TOP_ROOT)/views/disp_pll.lef
TOP_PLL_SS_LIB := $(TOP_ROOT)/views/disp_pll_ss.lib
TOP_PLL_TT_LIB := $(TOP_ROOT)/views/disp_pll_tt.lib
TOP_PLL_FF_LIB := $(TOP_ROOT)/views/disp_pll_ff.lib

# PARTITION VIEWS
# The partition flow's own abstract is taken once it exists; until then an early abstract of the
# planned outline stands in, built here from the partition's ports.
TOP_SECTION_VIEWS ?= $(TOP_ROOT)/build/section
TOP_SECTION_WIDTH := 178
TOP_SECTION_HEIGHT := 222
TOP_ABSTRACT := $(TB)/abstract
TOP_SECTION_LEF := $(firstword $(wildcard $(TOP_SECTION_VIEWS)/mcfi_section.lef) $(TOP_ABSTRACT)/mcfi_section.lef)
TOP_SECTION_SS_LIB := $(firstword $(wildcard $(TOP_SECTION_VIEWS)/mcfi_section_ss.lib) $(TOP_ABSTRACT)/mcfi_section_ss.lib)
TOP_SECTION_TT_LIB := $(firstword $(wildcard $(TOP_SECTION_VIEWS)/mcfi_section_tt.lib) $(TOP_ABSTRACT)/mcfi_section_tt.lib)
TOP_SECTION_FF_LIB := $(firstword $(wildcard $(TOP_SECTION_VIEWS)/mcfi_section_ff.lib) $(TOP_ABSTRACT)/mcfi_section_ff.lib)
TOP_SECTION_GDS := $(TOP_SECTION_VIEWS)/6_final.gds
TOP_SECTION_PORT_RTL := $(TOP_ROOT)/rtl/mcfi_pkg.sv $(TOP_ROOT)/rtl/section/mcfi_section.sv

# SOURCES
# The partitions and the PLL are black boxes, known to synthesis by their Liberty cells alone.
TOP_DESIGN := mcfi_top
TOP_RTL := $(TOP_ROOT)/rtl/mcfi_pkg.sv \
	$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
	$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_FUNC_SDC := $(TOP_ROOT)/constraints/mcfi_top.func.sdc
TOP_SHIFT_SDC := $(TOP_ROOT)/constraints/mcfi_top.shift.sdc
TOP_CAPTURE_SDC := $(TOP_ROOT)/constraints/mcfi_top.capture.sdc
TOP_LAYOUT_SDC := $(TOP_ROOT)/constraints/mcfi_top.layout.sdc
TOP_MACRO_LEFS = $(TOP_PLL_LEF) $(TOP_SECTION_LEF)
TOP_MACRO_LIBS = $(TOP_PLL_SS_LIB) $(TOP_SECTION_SS_LIB)
TOP_MACRO_TT_LIBS = $(TOP_PLL_TT_LIB) $(TOP_SECTION_TT_LIB)
TOP_MACRO_FF_LIBS = $(TOP_PLL_FF_LIB) $(TOP_SECTION_FF_LIB)

# PRODUCTS
TOP_NETLIST ?= $(TB)/synth/mcfi_top.v
TOP_PLACED_ODB := $(TB)/2_place.odb
TOP_PLACED_DEF := $(TB)/2_place.def
TOP_PICTURE := $(TB)/mcfi_top.png
TOP_FINAL_PICTURE := $(TB)/mcfi_top_final.png
TOP_FINAL_DEF := $(TB)/6_final.def
TOP_GDS := $(TB)/6_final.gds
TOP_POWER_SOURCES := $(TB)/power_sources.toml
TOP_EARLY_INPUT := $(TOP_PLACED_DEF)

# SYNTHESIS SETTINGS
# As in the partition, but the two reset synchronizers need flops with an asynchronous reset.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*
TOP_SYNTH_EFFORT ?= medium
TOP_SLVT_MAX_PCT := 32

# ENVIRONMENT OF THE LAYOUT STAGES
$(TB)/%: export DESIGN_NAME := $(TOP_DESIGN)
$(TB)/%: export PLATFORM_DIR := $(TOP_PLATFORM_DIR)
$(TB)/%: export TECH_LEF := $(TOP_TECH_LEF)
$(TB)/%: export SC_LEF := $(TOP_CELL_LEFS)
$(TB)/%: export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS)
$(TB)/%: export LIB_FILES := $(TOP_SS_LIBS)
$(TB)/%: export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS)
$(TB)/%: export SDC_FILE := $(TOP_FUNC_SDC)
$(TB)/%: export LAYOUT_SDC_FILE := $(TOP_LAYOUT_SDC)
$(TB)/%: export SET_RC_TCL := $(TOP_PLATFORM_DIR)/setRC.tcl
$(TB)/%: export MAKE_TRACKS := $(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl
$(TB)/%: export SYNTH_NETLIST_FILES := $(TOP_NETLIST)
$(TB)/%: export RESULTS_DIR := $(TB)
$(TB)/%: export REPORTS_DIR := $(TB)/reports
$(TB)/%: export PLACE_SITE := asap7sc7p5t
$(TB)/%: export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
$(TB)/%: export DONT_USE_CELLS := $(TOP_DONT_USE)
$(TB)/%: export SHIFT_SDC_FILE := $(TOP_SHIFT_SDC)
$(TB)/%: export CAPTURE_SDC_FILE := $(TOP_CAPTURE_SDC)

# Clock tree and later
# Hold is repaired at SS and FF together, TT is loaded for the clock reports only.
$(TB)/%: export FAST_LIB_FILES = $(TOP_FF_LIBS) $(TOP_MACRO_FF_LIBS)
$(TB)/%: export TYPICAL_LIB_FILES = $(TOP_TT_LIBS) $(TOP_MACRO_TT_LIBS)
$(TB)/%: export SETUP_SLACK_MARGIN := 20
$(TB)/%: export HOLD_SLACK_MARGIN := 10

# Finishing
# Plain fillers only, because decaps put in after routing can break spacing to the wires.
$(TB)/%: export FILL_CELLS := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
$(TB)/%: export RCX_RULES := $(TOP_PLATFORM_DIR)/rcx_patterns.rules

TOP_LAYOUT_WORDS = $(PNR_VERSION) $(TOP_SS_LIBS) $(TOP_FF_LIBS) $(TOP_TT_LIBS) $(TOP_DONT_USE) \
	$(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)

# CONTENT STAMPS
# A stamp holds a hash of its inputs' contents and of the settings, and is rewritten only when that
# changes, so a stage runs again on a real change and not on a newer date.
# $(call top_stamp,STAMP,FILES,WORDS)
define top_stamp
	@mkdir -p $(dir $(1)) $(TB)/logs $(TB)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call top_timed,NAME,COMMAND): runs a stage and notes its wall time
define top_timed
	@echo "top: $(1)"
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" > $(TB)/logs/$(1).time
endef

# EARLY ABSTRACT OF THE PARTITION
$(TB)/abstract.stamp: $(TOP_SECTION_PORT_RTL) $(TOP_FLOW)/top/section_abstract.tcl $(TOP_FLOW)/top/settings.tcl \
		$(TOP_MK) FORCE
	$(call top_stamp,$@,$(filter-out FORCE,$^),$(SYNTH_VERSION) $(TOP_SECTION_WIDTH) $(TOP_SECTION_HEIGHT))

$(TOP_ABSTRACT)/mcfi_section.lef $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/mcfi_section_$(corner).lib) &: $(TB)/abstract.stamp
	@mkdir -p $(TOP_ABSTRACT)
	$(call top_timed,0_abstract,\
	$(call ports_run,mcfi_section,$(TOP_ABSTRACT)/ports.json,$(TB)/logs/0_abstract.log,$(TOP_SECTION_PORT_RTL)) \
	&& tclsh $(TOP_FLOW)/top/section_abstract.tcl $(TOP_ABSTRACT)/ports.json $(TOP_ABSTRACT) \
		$(TOP_SECTION_WIDTH) $(TOP_SECTION_HEIGHT))

# SYNTHESIS
$(TB)/synth.stamp: $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(SYNTH_SCRIPT) $(TOP_MK) FORCE
	$(call top_stamp,$@,$(filter-out FORCE,$^),$(SYNTH_VERSION) $(TOP_SS_LIBS) \
		$(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(TOP_SLVT_MAX_PCT))

$(TOP_NETLIST): $(TB)/synth.stamp
	@mkdir -p $(TB)/synth $(TB)/logs
	@printf '%s\n' $(TOP_RTL) > $(TB)/synth/files.f
	$(call top_timed,0_synth,\
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_FILES=$(TB)/synth/files.f SYNTH_SDC=$(TOP_FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(TOP_SS_LIBS) $(TOP_MACRO_LIBS)" \
	SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(TB)/synth/stages SYNTH_REPORTS=$(TB)/synth \
	SYNTH_SLVT_MAX_PCT=$(TOP_SLVT_MAX_PCT) \
	$(call synth_run,$(TB)/logs/0_synth.log))
	@$(call synth_estimate,$(TB)/logs/0_synth.log) >> $(TB)/synth/summary.txt
	@mv $@.tmp $@
	@cat $(TB)/synth/summary.txt

# LAYOUT STAGES
# A stage is keyed on its input database, its own scripts, the shared ones, the constraints and the views.
TOP_SHARED_TCL := $(TOP_FLOW)/top/settings.tcl $(TOP_FLOW)/top/checks.tcl $(TOP_FLOW)/top/corners.tcl $(TOP_FLOW)/top/constraints.tcl \
	$(TOP_FLOW)/top/clock_reports.tcl $(wildcard $(TOP_FLOW)/common/*.tcl)

# $(call top_stage,NUMBER_NAME,SCRIPTS,INPUTS): the first script runs the stage
define top_stage
$(TB)/$(1).stamp: $(3) $(addprefix $(TOP_FLOW)/top/,$(2)) $(TOP_SHARED_TCL) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) \
		$(TOP_LAYOUT_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_MACRO_TT_LIBS) $(TOP_MACRO_FF_LIBS) $(TOP_MK) FORCE
	$$(call top_stamp,$$@,$$(filter-out FORCE,$$^),$$(TOP_LAYOUT_WORDS))

$(TB)/$(1).odb: $(TB)/$(1).stamp
	$$(call top_timed,$(1),$$(call pnr_run,$(TOP_FLOW)/top/$(firstword $(2)),$(TB)/logs/$(1).log))

$(TB)/$(1).def: $(TB)/$(1).odb
endef

$(eval $(call top_stage,1_floorplan,floorplan.tcl pins.tcl grid.tcl,$(TOP_NETLIST)))
$(eval $(call top_stage,2_1_scan,scan.tcl,$(TB)/1_floorplan.odb))
$(eval $(call top_stage,2_place,place.tcl,$(TB)/2_1_scan.odb))
$(eval $(call top_stage,3_cts,cts.tcl clock_trunk.tcl test_clock.tcl reset_inputs.tcl,$(TB)/2_place.odb))
$(eval $(call top_stage,3_1_test_trim,test_trim.tcl,$(TB)/3_cts.odb))
$(eval $(call top_stage,4_global_route,global_route.tcl,$(TB)/3_1_test_trim.odb))
$(eval $(call top_stage,4_1_shift_repair,shift_repair.tcl,$(TB)/4_global_route.odb))
$(eval $(call top_stage,5_route,route.tcl,$(TB)/4_1_shift_repair.odb))
$(eval $(call top_stage,5_1_eco,eco.tcl reset_inputs.tcl,$(TB)/5_route.odb $(TB)/5_route.spef))
$(eval $(call top_stage,5_2_scan_eco,scan_eco.tcl,$(TB)/5_1_eco.odb $(TB)/5_1_eco.spef))
$(eval $(call top_stage,5_3_capture_hold,capture_hold.tcl,$(TB)/5_2_scan_eco.odb $(TB)/5_2_scan_eco.spef \
	$(foreach corner,ss tt ff,$(TB)/5_3_room_$(corner).txt)))
$(eval $(call top_stage,6_final,finish.tcl,$(TB)/5_3_capture_hold.odb))

# FUNCTIONAL ROOM FOR THE CAPTURE HOLD STAGE
# The functional setup slack through every input pin, one corner a session.
$(TB)/5_3_room_%.txt: $(TB)/5_2_scan_eco.odb $(TB)/5_2_scan_eco.spef $(TOP_FLOW)/top/capture_room.tcl $(TOP_SHARED_TCL) \
		$(TOP_FUNC_SDC) $(TOP_LAYOUT_SDC)
	$(call top_timed,5_3_room_$*,ROOM_CORNER=$* ROOM_TABLE=$@.tmp \
	$(call pnr_run,$(TOP_FLOW)/top/capture_room.tcl,$(TB)/logs/5_3_room_$*.log))
	@mv $@.tmp $@

$(TB)/6_final.v $(TOP_POWER_SOURCES): $(TB)/6_final.odb

# EXTRACTION
# The open layout tool extracts each routed DEF, as sign-off's extraction does. The layout tool's own
# extraction read the doubly spaced clock nets up to 20% lighter, so the ECO saw the east clock branch
# 20 ps early at FF and missed hold into the section collection by 2 ps at sign-off.
TOP_EXTRACT_SCRIPTS := $(TOP_FLOW)/top/extract.tcl $(TOP_FLOW)/top/via_resistance.tcl

$(TB)/5_route.spef: $(TB)/5_route.odb $(TOP_EXTRACT_SCRIPTS)
	$(call top_timed,5_extract,EXTRACT_DEF=$(TB)/5_route.def EXTRACT_SPEF=$@.tmp \
	$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(TB)/logs/5_extract.log))
	@mv $@.tmp $@

$(TB)/5_1_eco.spef: $(TB)/5_1_eco.odb $(TOP_EXTRACT_SCRIPTS)
	$(call top_timed,5_1_extract,EXTRACT_DEF=$(TB)/5_1_eco.def EXTRACT_SPEF=$@.tmp \
	$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(TB)/logs/5_1_extract.log))
	@mv $@.tmp $@

$(TB)/5_2_scan_eco.spef: $(TB)/5_2_scan_eco.odb $(TOP_EXTRACT_SCRIPTS)
	$(call top_timed,5_2_extract,EXTRACT_DEF=$(TB)/5_2_scan_eco.def EXTRACT_SPEF=$@.tmp \
	$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(TB)/logs/5_2_extract.log))
	@mv $@.tmp $@

$(TB)/6_final.spef: $(TB)/6_final.odb $(TOP_EXTRACT_SCRIPTS) $(TOP_FLOW)/top/final_timing.tcl
	$(call top_timed,6_extract,EXTRACT_DEF=$(TOP_FINAL_DEF) EXTRACT_SPEF=$@.tmp \
	$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(TB)/logs/6_extract.log))
	@mv $@.tmp $@
	$(call top_timed,6_timing,$(call pnr_run,$(TOP_FLOW)/top/final_timing.tcl,$(TB)/logs/6_timing.log))

# GDS
# The open layout viewer merges the kit's cell layouts and the partition's GDS into the final DEF. The PLL
# is a black box and stays an empty cell, as do the partition's SRAMs.
KLAYOUT_EXE ?= klayout
TOP_CELL_GDS := $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_GDS): $(TOP_FINAL_DEF) $(TOP_SECTION_GDS) $(TOP_FLOW)/common/gds_merge.py
	$(call top_timed,6_gds,$(KLAYOUT_EXE) -zz -r $(TOP_FLOW)/common/gds_merge.py \
		-rd def_file=$< -rd tech_file=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" \
		-rd cell_gds="$(TOP_CELL_GDS) $(TOP_SECTION_GDS)" \
		-rd allow_empty="disp_pll|fakeram.*" -rd out_file=$@.tmp > $(TB)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 $(TB)/logs/6_gds.log; echo "GDS merge failed: $(TB)/logs/6_gds.log"; exit 1; })
	@mv $@.tmp $@

# PICTURES
$(TOP_FINAL_PICTURE): $(TOP_FINAL_DEF) $(TOP_FLOW)/common/picture.tcl
	$(call top_timed,6_picture,PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIRES=1 \
	$(call view_run,$(TOP_FLOW)/common/picture.tcl,$(TB)/logs/6_picture.log))

$(TOP_PICTURE): $(TOP_PLACED_DEF) $(TOP_FLOW)/common/picture.tcl
	$(call top_timed,3_picture,PICTURE_DEF=$< PICTURE_FILE=$@ \
	$(call view_run,$(TOP_FLOW)/common/picture.tcl,$(TB)/logs/3_picture.log))

# The test clock's trunk, legs and trims, and the capture hold cells, each selected on the routed layout.
TOP_TEST_PICTURES := $(TB)/mcfi_top_test_clock.png $(TB)/mcfi_top_capture_hold.png
top_picture_cells = $(if $(filter %test_clock.png,$(1)),test_*,capture_hold_*)

$(TOP_TEST_PICTURES): $(TB)/mcfi_top_%.png: $(TOP_FINAL_DEF) $(TOP_FLOW)/top/cells_picture.tcl
	$(call top_timed,6_picture_$*,PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_CELLS="$(call top_picture_cells,$@)" \
	PICTURE_LIMIT=2000 PICTURE_MARGIN_UM=10 $(call view_run,$(TOP_FLOW)/top/cells_picture.tcl,$(TB)/logs/6_picture_$*.log))
	@test -s $@ || { tail -n 3 $(TB)/logs/6_picture_$*.log; echo "top: no picture $@"; exit 1; }

# FEED POINTS
# The sign-off configuration keeps a copy of the feed points that the last stage writes.
TOP_SOURCES_COPY := $(TOP_ROOT)/signoff/mcfi_top.sources.toml

top-sources: $(TOP_POWER_SOURCES)
	{ echo "# Generated by flow/top/finish.tcl into build/top/power_sources.toml and copied here by 'make top-sources'."; \
		tail -n +2 $<; } > $(TOP_SOURCES_COPY)

# PLL VIEWS
# The committed views are written by their generator; this target writes them again.
pll-views:
	python3 $(TOP_PLL_GENERATOR)

# TARGETS
.PHONY: top-sources top-abstract top-synth top-floorplan top-scan top-place top-cts top-route top-final top-times pll-views FORCE
top-abstract: $(TOP_ABSTRACT)/mcfi_section.lef
top-synth: $(TOP_NETLIST)
top-floorplan: $(TB)/1_floorplan.odb
top-scan: $(TB)/2_1_scan.odb
	@cat $(TB)/reports/2_1_scan.summary
top-place: $(TOP_PLACED_ODB) $(TOP_PICTURE)
	@cat $(TB)/reports/2_place.summary
top-cts: $(TB)/3_cts.odb
	@cat $(TB)/reports/3_cts.summary $(TB)/reports/3_cts.spread
top-route: $(TB)/5_route.odb
	@cat $(TB)/reports/4_global_route.summary $(TB)/reports/5_route.summary
top-final: $(TB)/6_final.odb $(TB)/6_final.spef $(TOP_GDS) $(TOP_FINAL_PICTURE) $(TOP_TEST_PICTURES)
	@cat $(TB)/reports/6_final.summary $(TB)/reports/6_final.spread
top-times:
	@cat $(TB)/logs/*.time
FORCE:
