# Release 1.2: test legs for the pclk and refclk muxes on release 1.1's routed top, for the capture mode.
# Standalone: make -f flow/capture.mk capture-final
# This file runs at commit 3419249. Its room and hold scripts have since moved into the top flow
# (flow/top/capture_room.tcl and capture_hold.tcl), which builds the test clock into the tree and takes
# their settings from flow/top/settings.tcl, so the two rules below no longer find them here.

CAPTURE_MK := $(lastword $(MAKEFILE_LIST))
CAPTURE_ROOT := $(abspath $(dir $(CAPTURE_MK))/..)
ifeq ($(origin ECO_ENV),undefined)
include $(CAPTURE_ROOT)/flow/eco.mk
endif

SHELL := /bin/bash
CAPTURE_BUILD ?= $(CAPTURE_ROOT)/build/capture
TOP_CAPTURE_SDC := $(CAPTURE_ROOT)/constraints/mcfi_top.capture.sdc
CB := $(CAPTURE_BUILD)

# $(call capture_stamp,STAMP,FILES,WORDS): rewritten only when the inputs' contents or the words change. The
# words carry every setting of the stage, so an edit elsewhere in this file redoes nothing.
define capture_stamp
	@mkdir -p $(dir $(1)) $(CB)/logs $(CB)/reports
	@{ cd $(CAPTURE_ROOT) && sha256sum $(patsubst $(CAPTURE_ROOT)/%,%,$(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# LEGS
# Each leg taps the output net of one trunk stage and runs through stages of the trunk's own buffer, placed
# about one trunk stage's wire apart, to its mux. The places are in um, the first beside the tapped net.
# pclk: the mux stands at the north edge, 265 um above the trunk, so the leg taps the stage that ends at
# x = 616 um and climbs the free column east of the upper row in two stages.
# refclk: the mux stands beside the pix mux at the south-east corner. The leg taps the stage that leaves that
# corner northward and runs up and down the column east of the lower row in five stages.
CAPTURE_START := $(EB)/6_final.odb
CAPTURE_PCLK_TAP := clock_trunk_3
CAPTURE_PCLK_PLACES := 616.0 245.0 600.0 375.0
CAPTURE_REFCLK_TAP := clock_trunk_1
CAPTURE_REFCLK_PLACES := 958.0 176.0 1000.0 80.0 955.0 168.0 1000.0 84.0 955.0 160.0
CAPTURE_TAP_REACH_UM := 6
CAPTURE_REACH_UM := 6
CAPTURE_QUIET_LEVELS := 2
CAPTURE_GATE_CELL := AND2x6_ASAP7_75t_L
CAPTURE_ENV = $(subst RESULTS_DIR=$(EB) REPORTS_DIR=$(EB)/reports,RESULTS_DIR=$(CB) REPORTS_DIR=$(CB)/reports,$(ECO_ENV))

CAPTURE_LEG_WORDS = $(CAPTURE_PCLK_TAP) $(CAPTURE_PCLK_PLACES) $(CAPTURE_REFCLK_TAP) $(CAPTURE_REFCLK_PLACES) \
	$(CAPTURE_TAP_REACH_UM) $(CAPTURE_REACH_UM) $(CAPTURE_QUIET_LEVELS) $(CAPTURE_GATE_CELL) $(ECO_QUIET_NETS) $(ECO_QUIET_UM) $(ECO_FILL_CELLS)

$(CB)/6_1_legs.stamp: $(CAPTURE_START) $(ECO_FLOW)/capture_legs.tcl $(TOP_SHARED_TCL) $(TOP_FUNC_SDC) $(TOP_LAYOUT_SDC) \
		$(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_MACRO_TT_LIBS) $(TOP_MACRO_FF_LIBS) FORCE
	$(call capture_stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_WORDS) $(CAPTURE_LEG_WORDS))

$(CB)/6_1_legs.odb: $(CB)/6_1_legs.stamp
	@echo "capture: legs"
	@start=$$(date +%s); $(CAPTURE_ENV) ECO_START=$(CAPTURE_START) ECO_RESULT=$(CB)/6_1_legs ECO_REACH_UM=$(CAPTURE_REACH_UM) \
		ECO_QUIET_NETS="$(ECO_QUIET_NETS)" ECO_QUIET_UM=$(ECO_QUIET_UM) \
		CAPTURE_PCLK_TAP=$(CAPTURE_PCLK_TAP) CAPTURE_PCLK_PLACES="$(CAPTURE_PCLK_PLACES)" \
		CAPTURE_REFCLK_TAP=$(CAPTURE_REFCLK_TAP) CAPTURE_REFCLK_PLACES="$(CAPTURE_REFCLK_PLACES)" \
		CAPTURE_TAP_REACH_UM=$(CAPTURE_TAP_REACH_UM) CAPTURE_QUIET_LEVELS=$(CAPTURE_QUIET_LEVELS) CAPTURE_GATE_CELL=$(CAPTURE_GATE_CELL) \
		$(call pnr_run,$(ECO_FLOW)/capture_legs.tcl,$(CB)/logs/6_1_legs.log); \
		echo "6_1_legs $$(( $$(date +%s) - start )) s" > $(CB)/logs/6_1_legs.time
	@cat $(CB)/reports/capture.summary | cut -c 1-200

$(CB)/6_1_legs.def $(CB)/6_1_legs.v: $(CB)/6_1_legs.odb

$(CB)/6_1_legs.spef: $(CB)/6_1_legs.odb $(TOP_EXTRACT_SCRIPTS)
	@echo "capture: legs extraction"
	@$(CAPTURE_ENV) EXTRACT_DEF=$(CB)/6_1_legs.def EXTRACT_SPEF=$@.tmp \
		$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(CB)/logs/6_1_extract.log)
	@mv $@.tmp $@

# HOLD IN CAPTURE
# The functional setup slack of every register input at SS, from the legs' layout in the functional mode, then
# one delay buffer a round in front of each register input within the margin in capture, where that slack
# leaves CAPTURE_ROOM_PS. The figures are derived in runs/capture-1.rst.
CAPTURE_HOLD_MARGIN_PS := 10
CAPTURE_ROOM_PS := 30
CAPTURE_HOLD_BUFFER := HB4xp67_ASAP7_75t_R
CAPTURE_HOLD_BUFFER_PS := 125 80 55
CAPTURE_HOLD_BUFFER_MIN_PS := 69 47 34
CAPTURE_FINE_BUFFER := BUFx2_ASAP7_75t_L
CAPTURE_FINE_BUFFER_PS := 33 23 18
CAPTURE_FINE_BUFFER_MIN_PS := 22 16 12
CAPTURE_HOLD_ROUNDS := 10
CAPTURE_HOLD_WORDS = $(CAPTURE_HOLD_MARGIN_PS) $(CAPTURE_ROOM_PS) $(CAPTURE_HOLD_BUFFER) $(CAPTURE_HOLD_BUFFER_PS) \
	$(CAPTURE_HOLD_BUFFER_MIN_PS) $(CAPTURE_FINE_BUFFER) $(CAPTURE_FINE_BUFFER_PS) $(CAPTURE_FINE_BUFFER_MIN_PS) $(CAPTURE_HOLD_ROUNDS)

$(CB)/6_2_room_%.txt: $(CB)/6_1_legs.spef $(ECO_FLOW)/capture_room.tcl $(TOP_FUNC_SDC)
	@echo "capture: functional room at $*"
	@$(CAPTURE_ENV) ECO_START=$(CB)/6_1_legs.odb CAPTURE_SPEF=$(CB)/6_1_legs.spef CAPTURE_ROOM=$@.tmp CAPTURE_ROOM_CORNER=$* \
		$(call pnr_run,$(ECO_FLOW)/capture_room.tcl,$(CB)/logs/6_2_room_$*.log)
	@mv $@.tmp $@

$(CB)/6_final.stamp: $(CB)/6_1_legs.spef $(foreach corner,ss tt ff,$(CB)/6_2_room_$(corner).txt) $(ECO_FLOW)/capture_hold.tcl $(TOP_CAPTURE_SDC) FORCE
	$(call capture_stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_WORDS) $(CAPTURE_HOLD_WORDS))

$(CB)/6_final.odb: $(CB)/6_final.stamp
	@echo "capture: hold"
	@start=$$(date +%s); $(subst SDC_FILE=$(TOP_FUNC_SDC),SDC_FILE=$(TOP_CAPTURE_SDC),$(CAPTURE_ENV)) \
		ECO_START=$(CB)/6_1_legs.odb ECO_RESULT=$(CB)/6_final CAPTURE_SPEF=$(CB)/6_1_legs.spef ECO_REACH_UM=$(CAPTURE_REACH_UM) \
		CAPTURE_ROOM=$(CB)/6_2_room_CORNER.txt CAPTURE_HOLD_MARGIN_PS=$(CAPTURE_HOLD_MARGIN_PS) CAPTURE_ROOM_PS=$(CAPTURE_ROOM_PS) \
		CAPTURE_HOLD_BUFFER=$(CAPTURE_HOLD_BUFFER) CAPTURE_HOLD_BUFFER_PS="$(CAPTURE_HOLD_BUFFER_PS)" \
		CAPTURE_HOLD_BUFFER_MIN_PS="$(CAPTURE_HOLD_BUFFER_MIN_PS)" CAPTURE_FINE_BUFFER=$(CAPTURE_FINE_BUFFER) \
		CAPTURE_FINE_BUFFER_PS="$(CAPTURE_FINE_BUFFER_PS)" CAPTURE_FINE_BUFFER_MIN_PS="$(CAPTURE_FINE_BUFFER_MIN_PS)" \
		CAPTURE_HOLD_ROUNDS=$(CAPTURE_HOLD_ROUNDS) \
		$(call pnr_run,$(ECO_FLOW)/capture_hold.tcl,$(CB)/logs/6_3_hold.log); \
		echo "6_3_hold $$(( $$(date +%s) - start )) s" > $(CB)/logs/6_3_hold.time
	@grep -v "^  " $(CB)/reports/capture_hold.summary | cut -c 1-200

$(CB)/6_final.def $(CB)/6_final.v: $(CB)/6_final.odb

# EXTRACTION AND TIMING
$(CB)/6_final.spef: $(CB)/6_final.odb $(TOP_EXTRACT_SCRIPTS) $(TOP_FLOW)/top/final_timing.tcl
	@echo "capture: extraction"
	@$(CAPTURE_ENV) EXTRACT_DEF=$(CB)/6_final.def EXTRACT_SPEF=$@.tmp \
		$(call extract_run,$(TOP_FLOW)/top/extract.tcl,$(CB)/logs/6_extract.log)
	@mv $@.tmp $@
	@echo "capture: timing"
	@$(CAPTURE_ENV) $(call pnr_run,$(TOP_FLOW)/top/final_timing.tcl,$(CB)/logs/6_timing.log)

# GDS AND PICTURES
$(CB)/6_final.gds: $(CB)/6_final.def $(TOP_SECTION_GDS) $(TOP_FLOW)/common/gds_merge.py
	@echo "capture: GDS"
	@$(KLAYOUT_EXE) -zz -r $(TOP_FLOW)/common/gds_merge.py \
		-rd def_file=$< -rd tech_file=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" \
		-rd cell_gds="$(TOP_CELL_GDS) $(TOP_SECTION_GDS)" \
		-rd allow_empty="disp_pll|fakeram.*" -rd out_file=$@.tmp > $(CB)/logs/6_gds.log 2>&1 \
		|| { tail -n 20 $(CB)/logs/6_gds.log; echo "GDS merge failed: $(CB)/logs/6_gds.log"; exit 1; }
	@mv $@.tmp $@

# Each leg, and the hold cells of each region where they stand: by the APB registers and crossings in the
# middle of the spine, by the PLL control and the vector ports at its east end, by the section outputs at
# its west end, and by the test pins on the north edge.
CAPTURE_PICTURES := pclk refclk middle east west north
capture_picture_cells = $(if $(filter pclk refclk,$(1)),capture_leg_$(1)_*,capture_hold_*)
capture_picture_box_middle := 500 200 650 350
capture_picture_box_east := 850 200 1017 300
capture_picture_box_west := 100 200 200 300
capture_picture_box_north := 500 450 650 509
capture_picture_within = $(capture_picture_box_$(1))

$(CB)/capture_%.png: $(CB)/6_final.def $(TOP_FLOW)/top/cells_picture.tcl
	@$(CAPTURE_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_CELLS="$(call capture_picture_cells,$*)" \
		PICTURE_WITHIN="$(call capture_picture_within,$*)" PICTURE_LIMIT=1000 PICTURE_MARGIN_UM=10 \
		$(call view_run,$(TOP_FLOW)/top/cells_picture.tcl,$(CB)/logs/6_picture_$*.log)
	@test -s $@ || { tail -n 3 $(CB)/logs/6_picture_$*.log; echo "capture: no picture $@"; exit 1; }

# PADDED PINS IN FUNCTIONAL MODE
# The functional setup path through every padded pin at each corner, against its bound or clock edge.
capture-padded: $(CB)/6_final.odb $(CB)/6_final.spef
	@for corner in ss tt ff; do \
		$(CAPTURE_ENV) PADDED_CORNER=$$corner PADDED_DB=$(CB)/6_final.odb PADDED_SPEF=$(CB)/6_final.spef \
			PADDED_SUMMARY=$(CB)/reports/capture_hold.summary PADDED_REPORT=$(CB)/reports/padded_$$corner.txt \
			$(call pnr_run,$(ECO_FLOW)/capture_padded.tcl,$(CB)/logs/padded_$$corner.log) || exit 1; \
		grep "^padded pins" $(CB)/logs/padded_$$corner.log; \
	done

.PHONY: capture-final capture-padded
capture-final: $(CB)/6_final.odb $(CB)/6_final.spef $(CB)/6_final.gds $(foreach picture,$(CAPTURE_PICTURES),$(CB)/capture_$(picture).png)
	@cat $(CB)/reports/6_final.summary
