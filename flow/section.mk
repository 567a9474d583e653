SECTION_MK := $(lastword $(MAKEFILE_LIST))
SECTION_ROOT := $(abspath $(dir $(SECTION_MK))/..)
ifeq ($(origin pnr_run),undefined)
include $(SECTION_ROOT)/tools/tools.mk
endif

SHELL := /bin/bash
SECTION_BUILD ?= $(SECTION_ROOT)/build/section
SB := $(SECTION_BUILD)
SECTION_FLOW := $(SECTION_ROOT)/flow

# KIT
# Setup at the slow corner, SS 0.63 V 100 C, with all three thresholds; SLVT is capped in synthesis.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
KIT_SS_LIBS := $(call kit_libs,SS)
KIT_TT_LIBS := $(call kit_libs,TT)
KIT_FF_LIBS := $(call kit_libs,FF)
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SECTION_MACROS := fakeram_256x64 fakeram7_256x32
SECTION_MACRO_LEFS := $(foreach macro,$(SECTION_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SECTION_MACRO_LIBS := $(foreach macro,$(SECTION_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# SOURCES
SECTION_TOP := mcfi_section
SECTION_RTL := $(SECTION_ROOT)/rtl/mcfi_pkg.sv \
	$(sort $(wildcard $(SECTION_ROOT)/rtl/common/*.sv)) \
	$(sort $(wildcard $(SECTION_ROOT)/rtl/section/*.sv))
SECTION_FUNC_SDC := $(SECTION_ROOT)/constraints/mcfi_section.func.sdc
SECTION_SHIFT_SDC := $(SECTION_ROOT)/constraints/mcfi_section.shift.sdc

# PRODUCTS
SECTION_NETLIST ?= $(SB)/synth/mcfi_section.v
SECTION_STAGES := $(SB)/synth/stages
SECTION_PLACED_ODB := $(SB)/5_detail_place.odb
SECTION_PLACED_DEF := $(SB)/5_detail_place.def
SECTION_PLACED_NETLIST := $(SB)/5_detail_place.v
SECTION_PICTURE := $(SB)/mcfi_section.png

# SYNTHESIS SETTINGS
# Flops map to DFFHQN only, which the scan stage swaps for SDFH. Clock gates other than the
# instantiated ones, latches, falling-edge and set/reset flops, and the smallest drive strengths
# are kept out of every stage, and scan flops out of synthesis.
SECTION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SECTION_SYNTH_DONT_USE := $(SECTION_DONT_USE) SDF*
SECTION_SYNTH_EFFORT ?= medium
SECTION_SLVT_MAX_PCT := 32

# FLOORPLAN SETTINGS
# The width is set by the window field: eight 16.72 um columns and four 10 um channels take
# 173.76 um, inside a core of 3218 sites (173.772 um) with 39 sites on either side, so the die is
# 177.984 um wide. For the height, synthesis gives about 2,045 um2 of cells, the scan swap adds
# 280 (3,843 flops of 0.073 um2 more) and the taps 85, and the macros take 17,205 um2
# (24 x 702.24 + 351.12), 19,615 um2 in all. At 52% that is a core of 37,720 um2; we take 811 rows
# (218.97 um) to leave about 1% for the buffers of placement, and 8 rows above and below the core
# make the die 223.29 um high.
SECTION_DIE_AREA := 0 0 177.984 223.29
SECTION_CORE_AREA := 2.106 2.16 175.878 221.13

# ENVIRONMENT OF THE LAYOUT STAGES
# Every stage
$(SB)/%: export DESIGN_NAME := $(SECTION_TOP)
$(SB)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(SB)/%: export TECH_LEF := $(KIT_TECH_LEF)
$(SB)/%: export SC_LEF := $(KIT_CELL_LEFS)
$(SB)/%: export ADDITIONAL_LEFS := $(SECTION_MACRO_LEFS)
$(SB)/%: export LIB_FILES := $(KIT_SS_LIBS)
$(SB)/%: export ADDITIONAL_LIBS := $(SECTION_MACRO_LIBS)
$(SB)/%: export DONT_USE_CELLS := $(SECTION_DONT_USE)
$(SB)/%: export SDC_FILE := $(SECTION_FUNC_SDC)
$(SB)/%: export SHIFT_SDC_FILE := $(SECTION_SHIFT_SDC)
$(SB)/%: export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
$(SB)/%: export RESULTS_DIR := $(SB)
$(SB)/%: export REPORTS_DIR := $(SB)/reports

# Floorplan
$(SB)/%: export SYNTH_NETLIST_FILES := $(SECTION_NETLIST)
$(SB)/%: export PLACE_SITE := asap7sc7p5t
$(SB)/%: export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
$(SB)/%: export DIE_AREA := $(SECTION_DIE_AREA)
$(SB)/%: export CORE_AREA := $(SECTION_CORE_AREA)
$(SB)/%: export MACRO_ROWS_HALO_X := 1.0
$(SB)/%: export MACRO_ROWS_HALO_Y := 1.0
$(SB)/%: export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
$(SB)/%: export TAP_DISTANCE := 25
$(SB)/%: export IO_PLACER_V := M5

# Scan
$(SB)/%: export SCAN_KEEP_OFF_END := *first_stage*

# Placement
# The cells fill about an eighth of the free rows, so a low target density spreads the adder
# trees of the lanes and keeps their power density within the IR budget.
$(SB)/%: export MIN_ROUTING_LAYER := M2
$(SB)/%: export MAX_ROUTING_LAYER := M6
$(SB)/%: export PLACE_DENSITY := 0.35

# Pin access
$(SB)/%: export WINDOW_MACRO := fakeram_256x64
$(SB)/%: export PIN_ACCESS_ROOM := 2.0

# Clock tree
# Hold is repaired at SS and FF together. LVT buffers keep the insertion delay short, and with it
# the uncommon clock path at the top. The SRAM advance is set at SS and comes out near half of it
# at FF. The SRAMs' own tree is built to a looser clock slew limit than the register tree,
# because their timing does not depend on clock slew, and fewer levels let it come early enough.
# Its edges (about 55 ps at SS) stay under the 60 ps that sign-off allows at TT. Hold at FF comes
# out about 12 ps worse in sign-off's extraction than at global route, and flat timing at the top
# loses a few more, so the hold margin is 20 ps.
$(SB)/%: export FAST_LIB_FILES := $(KIT_FF_LIBS)
$(SB)/%: export CTS_WIRE_LAYER := M5
$(SB)/%: export CTS_BUF_LIST := $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
$(SB)/%: export SRAM_CLOCK_ADVANCE := 40
$(SB)/%: export SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
$(SB)/%: export SRAM_CLOCK_SLEW := 70
$(SB)/%: export SETUP_SLACK_MARGIN := 0
$(SB)/%: export HOLD_SLACK_MARGIN := 20

# Finishing
# Plain fillers only, because decaps put in after routing can break spacing to the wires.
$(SB)/%: export FILL_CELLS := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
$(SB)/%: export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

SECTION_LAYOUT_WORDS = $(PNR_VERSION) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SECTION_MACRO_LEFS) \
	$(KIT_SS_LIBS) $(SECTION_MACRO_LIBS) $(SECTION_DONT_USE)

# CONTENT STAMPS
# A stamp holds a hash of its inputs' contents and of the settings, and is rewritten only when that
# changes, so a stage runs again on a real change and not on a newer date. Paths inside the checkout
# are hashed relative to it, so that a copy of the checkout with its build keeps its stamps.
# $(call section_stamp,STAMP,FILES,WORDS)
define section_stamp
	@mkdir -p $(dir $(1)) $(SB)/logs $(SB)/reports
	@{ cd $(SECTION_ROOT) && sha256sum $(patsubst $(SECTION_ROOT)/%,%,$(2)); \
		echo '$(subst $(SECTION_ROOT)/,,$(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call section_timed,NAME,COMMAND): runs a stage and notes its wall time
define section_timed
	@echo "section: $(1)"
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" > $(SB)/logs/$(1).time
endef

# SYNTHESIS
$(SB)/synth.stamp: $(SECTION_RTL) $(SECTION_FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call section_stamp,$@,$(filter-out FORCE,$^),$(SYNTH_VERSION) $(KIT_SS_LIBS) $(SECTION_MACRO_LIBS) \
		$(KIT_CELL_LEFS) $(SECTION_SYNTH_DONT_USE) $(SECTION_SYNTH_EFFORT) $(SECTION_SLVT_MAX_PCT))

$(SB)/synth/mcfi_section.v: $(SB)/synth.stamp
	@mkdir -p $(SB)/synth $(SB)/logs
	@printf '%s\n' $(SECTION_RTL) > $(SB)/synth/files.f
	$(call section_timed,0_synth,\
	SYNTH_TOP=$(SECTION_TOP) SYNTH_FILES=$(SB)/synth/files.f SYNTH_SDC=$(SECTION_FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(KIT_SS_LIBS) $(SECTION_MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SECTION_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SECTION_SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" SYNTH_EFFORT=$(SECTION_SYNTH_EFFORT) \
	SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(SECTION_STAGES) SYNTH_REPORTS=$(SB)/synth \
	SYNTH_SLVT_MAX_PCT=$(SECTION_SLVT_MAX_PCT) \
	$(call synth_run,$(SB)/logs/0_synth.log))
	@$(call synth_estimate,$(SB)/logs/0_synth.log) >> $(SB)/synth/summary.txt
	@mv $@.tmp $@
	@cat $(SB)/synth/summary.txt

# LAYOUT STAGES
# $(call section_stage,NUMBER_NAME,SCRIPT,INPUTS,SETTINGS)
define section_stage
$(SB)/$(1).stamp: $(3) $(SECTION_FLOW)/section/$(2) $(wildcard $(SECTION_FLOW)/common/*.tcl) \
		$(SECTION_FUNC_SDC) $(SECTION_SHIFT_SDC) FORCE
	$$(call section_stamp,$$@,$$(filter-out FORCE,$$^),$$(SECTION_LAYOUT_WORDS) \
		$$(foreach name,$(4),$$(name)=$$($$(name))))

$(SB)/$(1).odb: $(SB)/$(1).stamp
	$$(call section_timed,$(1),$$(call pnr_run,$(SECTION_FLOW)/section/$(2),$(SB)/logs/$(1).log))
endef

$(eval $(call section_stage,1_floorplan,floorplan.tcl,$(SECTION_NETLIST),SYNTH_NETLIST_FILES PLACE_SITE \
	DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE IO_PLACER_V))
$(eval $(call section_stage,2_power,power.tcl,$(SB)/1_floorplan.odb,))
$(eval $(call section_stage,3_scan,scan.tcl,$(SB)/2_power.odb,))
$(eval $(call section_stage,4_global_place,global_place.tcl,$(SB)/3_scan.odb,SCAN_KEEP_OFF_END \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY))
$(eval $(call section_stage,5_detail_place,detail_place.tcl,$(SB)/4_global_place.odb,MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER))

$(eval $(call section_stage,6_1_cts,cts.tcl,$(SB)/5_detail_place.odb,FAST_LIB_FILES WINDOW_MACRO PIN_ACCESS_ROOM \
	CTS_WIRE_LAYER CTS_BUF_LIST SRAM_CLOCK_ADVANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_SLEW SETUP_SLACK_MARGIN \
	HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call section_stage,6_2_route,route.tcl,$(SB)/6_1_cts.odb,FAST_LIB_FILES CTS_WIRE_LAYER SETUP_SLACK_MARGIN \
	HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call section_stage,6_final,finish.tcl,$(SB)/6_2_route.odb,FAST_LIB_FILES FILL_CELLS RCX_RULES))

$(SB)/6_final.def $(SB)/6_final.v $(SB)/6_final.spef: $(SB)/6_final.odb

# GDS
# The open layout viewer merges the kit's cell layouts into the final DEF, with the layer map of the
# kit's technology file. The SRAMs have no layout in the kit and stay empty cells.
KLAYOUT_EXE ?= klayout
SECTION_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SECTION_GDS := $(SB)/6_final.gds

$(SECTION_GDS): $(SB)/6_final.def $(SECTION_FLOW)/common/gds_merge.py
	$(call section_timed,6_gds,$(KLAYOUT_EXE) -zz -r $(SECTION_FLOW)/common/gds_merge.py \
		-rd def_file=$< -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SECTION_MACRO_LEFS)" -rd cell_gds="$(SECTION_CELL_GDS)" \
		-rd allow_empty="fakeram.*" -rd out_file=$@.tmp > $(SB)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 $(SB)/logs/6_gds.log; echo "GDS merge failed: $(SB)/logs/6_gds.log"; exit 1; })
	@mv $@.tmp $@

$(SECTION_PLACED_DEF) $(SECTION_PLACED_NETLIST): $(SECTION_PLACED_ODB)

# PICTURE
$(SECTION_PICTURE): $(SECTION_PLACED_DEF) $(SECTION_FLOW)/common/picture.tcl
	$(call section_timed,6_picture,PICTURE_DEF=$< PICTURE_FILE=$@ \
	$(call view_run,$(SECTION_FLOW)/common/picture.tcl,$(SB)/logs/6_picture.log))

# VIEWS
# The abstract and one timing model a corner, each corner in a run of its own, so that no
# view takes another corner's delays. They come from the routed database, or from the stage that
# SECTION_VIEWS_FROM names for an early set (5_detail_place, 6_1_cts).
SECTION_VIEWS_FROM ?= 6_final
SECTION_VIEWS_DB := $(SB)/$(SECTION_VIEWS_FROM).odb
SECTION_VIEWS_SPEF := $(if $(filter 6_final,$(SECTION_VIEWS_FROM)),$(SB)/6_final.spef)
SECTION_VIEWS_TREE := $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(SECTION_VIEWS_FROM)),0,1)
SECTION_LEF := $(SB)/mcfi_section.lef
SECTION_VIEW_LIBS := $(foreach corner,ss tt ff,$(SB)/mcfi_section_$(corner).lib)

# $(call section_view,CORNER,LIBS,LEF)
section_view = VIEWS_CORNER=$(1) LIB_FILES="$(2)" VIEWS_LEF=$(3) VIEWS_DB=$(SECTION_VIEWS_DB) \
	VIEWS_SPEF=$(SECTION_VIEWS_SPEF) VIEWS_CLOCK_TREE=$(SECTION_VIEWS_TREE) \
	$(call pnr_run,$(SECTION_FLOW)/section/views.tcl,$(SB)/logs/7_views_$(1).log)

$(SB)/views.stamp: $(SECTION_VIEWS_DB) $(SECTION_VIEWS_SPEF) $(SECTION_FLOW)/section/views.tcl \
		$(wildcard $(SECTION_FLOW)/common/*.tcl) $(SECTION_FUNC_SDC) FORCE
	$(call section_stamp,$@,$(filter-out FORCE,$^),$(SECTION_LAYOUT_WORDS) $(KIT_TT_LIBS) $(KIT_FF_LIBS) \
		$(SECTION_VIEWS_FROM))

$(SECTION_LEF) $(SECTION_VIEW_LIBS) &: $(SB)/views.stamp
	$(call section_timed,7_views,$(call section_view,ss,$(KIT_SS_LIBS),$(SECTION_LEF)) \
	&& $(call section_view,tt,$(KIT_TT_LIBS),) && $(call section_view,ff,$(KIT_FF_LIBS),))

# TARGETS
.PHONY: section-synth section-floorplan section-power section-scan section-global-place section-place \
	section-cts section-route section-final section-views section-times FORCE
section-synth: $(SECTION_NETLIST)
section-floorplan: $(SB)/1_floorplan.odb
section-power: $(SB)/2_power.odb
section-scan: $(SB)/3_scan.odb
section-global-place: $(SB)/4_global_place.odb
section-place: $(SECTION_PLACED_ODB) $(SECTION_PICTURE)
	@cat $(SB)/reports/5_detail_place.summary $(SB)/logs/*.time
section-cts: $(SB)/6_1_cts.odb
	@cat $(SB)/reports/6_1_cts.summary $(SB)/logs/6_1_cts.time
section-route: $(SB)/6_2_route.odb
	@cat $(SB)/reports/6_2_global_route.summary $(SB)/reports/6_2_route.summary $(SB)/logs/6_2_route.time
section-final: $(SB)/6_final.odb $(SECTION_GDS)
	@cat $(SB)/reports/6_final.summary $(SB)/logs/6_final.time $(SB)/logs/6_gds.time
section-views: $(SECTION_LEF) $(SECTION_VIEW_LIBS)
section-times:
	@cat $(SB)/logs/*.time
FORCE:
