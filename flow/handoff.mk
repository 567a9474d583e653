HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF_ROOT := $(abspath $(dir $(HANDOFF_MK))/..)
ifeq ($(origin SECTION_RTL),undefined)
include $(HANDOFF_ROOT)/flow/section.mk
endif
ifeq ($(origin TOP_RTL),undefined)
include $(HANDOFF_ROOT)/flow/top.mk
endif

SHELL := /bin/bash
PYTHON ?= python3
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
HB := $(HANDOFF_BUILD)
HW := $(HB)/work
HANDOFF_FLOW := $(HANDOFF_ROOT)/flow/handoff

# LAYOUTS
# Made by top-final and section-views, and only read here. The capture SDC goes with every layout that clocks
# the capture cycle: the top flow's own from release 2.1 on, and release 1.2's ECO (a build folder named
# capture), but not release 1.1's ECO (a build folder named eco).
HANDOFF_RELEASE ?= 2.1
HANDOFF_TOP_BUILD ?= $(HANDOFF_ROOT)/build/top
HTB := $(HANDOFF_TOP_BUILD)
HANDOFF_TOP_STAGE := $(notdir $(HTB))
HANDOFF_CAPTURE := $(filter-out eco,$(HANDOFF_TOP_STAGE))
HANDOFF_LAYOUTS := $(HTB)/6_final.odb $(HTB)/6_final.def $(HTB)/6_final.v $(HTB)/6_final.spef $(HTB)/6_final.gds \
	$(SECTION_GDS) $(SB)/6_final.v $(SB)/6_final.spef $(SECTION_LEF) $(SECTION_VIEW_LIBS)

# DELIVERY
# folder/name|source|stage that made the source
HANDOFF_COPIES := \
	mcfi_top/mcfi_top.gds|$(HTB)/6_final.gds|$(HANDOFF_TOP_STAGE):6_gds \
	mcfi_top/mcfi_top.v|$(HTB)/6_final.v|$(HANDOFF_TOP_STAGE):6_final \
	mcfi_top/mcfi_top.spef|$(HTB)/6_final.spef|$(HANDOFF_TOP_STAGE):6_final \
	mcfi_top/mcfi_top.func.sdc|$(TOP_FUNC_SDC)|source \
	mcfi_top/mcfi_top.shift.sdc|$(TOP_SHIFT_SDC)|source \
	$(if $(HANDOFF_CAPTURE),mcfi_top/mcfi_top.capture.sdc|$(HANDOFF_ROOT)/constraints/mcfi_top.capture.sdc|source) \
	mcfi_section/mcfi_section.gds|$(SECTION_GDS)|section:6_gds \
	mcfi_section/mcfi_section.lef|$(SECTION_LEF)|section:7_views \
	$(foreach corner,ss tt ff,mcfi_section/mcfi_section_$(corner).lib|$(SB)/mcfi_section_$(corner).lib|section:7_views) \
	mcfi_section/mcfi_section.v|$(SB)/6_final.v|section:6_final \
	mcfi_section/mcfi_section.spef|$(SB)/6_final.spef|section:6_final \
	mcfi_section/mcfi_section.func.sdc|$(SECTION_FUNC_SDC)|source \
	mcfi_section/mcfi_section.shift.sdc|$(SECTION_SHIFT_SDC)|source \
	$(if $(HANDOFF_CAPTURE),mcfi_section/mcfi_section.capture.sdc|$(HANDOFF_ROOT)/constraints/mcfi_section.capture.sdc|source) \
	mcfi_section/mcfi_section.budgets.rst|$(HANDOFF_ROOT)/constraints/mcfi_section.budgets.rst|source \
	disp_pll/disp_pll.lef|$(TOP_PLL_LEF)|source \
	disp_pll/disp_pll_ss.lib|$(TOP_PLL_SS_LIB)|source \
	disp_pll/disp_pll_tt.lib|$(TOP_PLL_TT_LIB)|source \
	disp_pll/disp_pll_ff.lib|$(TOP_PLL_FF_LIB)|source \
	disp_pll/disp_pll.sv|$(HANDOFF_ROOT)/tb/models/disp_pll.sv|source

HANDOFF_TOP_LEF := $(HB)/mcfi_top/mcfi_top.lef
HANDOFF_TOP_LIBS := $(foreach corner,ss tt ff,$(HB)/mcfi_top/mcfi_top_$(corner).lib)
HANDOFF_MADE := \
	mcfi_top/mcfi_top.lef|$(HTB)/6_final.odb|handoff:top_abstract \
	$(foreach corner,ss tt ff,mcfi_top/mcfi_top_$(corner).lib|$(HTB)/6_final.odb|handoff:top_views)

handoff_field = $(word $(2),$(subst |, ,$(1)))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),$(HB)/$(call handoff_field,$(entry),1))

# $(call handoff_present,FILES): stops with a plain message on the first missing input
handoff_present = for file in $(1); do [ -f $$file ] || { echo "missing input: $$file"; exit 1; }; done

# $(call handoff_stamp,STAMP,FILES,WORDS): rewritten only when the inputs' contents or the words change
define handoff_stamp
	@mkdir -p $(dir $(1)) $(HW)/logs
	@{ cd $(HANDOFF_ROOT) && sha256sum $(patsubst $(HANDOFF_ROOT)/%,%,$(2)); \
		echo '$(subst $(HANDOFF_ROOT)/,,$(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# COPIES
# A copy is rewritten only when its source's contents differ, so its date and checksum stay put.
define handoff_copy
$(HB)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@.tmp && mv $$@.tmp $$@ && echo "handoff: $$(patsubst $(HB)/%,%,$$@)"; }
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# TIMING MODELS OF THE TOP
# One layout session a corner, each with that corner's kit libraries and the partition's and the PLL's
# views at that corner.
HANDOFF_LIBS_ss = $(TOP_SS_LIBS) $(TOP_PLL_SS_LIB) $(SB)/mcfi_section_ss.lib
HANDOFF_LIBS_tt = $(TOP_TT_LIBS) $(TOP_PLL_TT_LIB) $(SB)/mcfi_section_tt.lib
HANDOFF_LIBS_ff = $(TOP_FF_LIBS) $(TOP_PLL_FF_LIB) $(SB)/mcfi_section_ff.lib

$(HW)/top_views.stamp: $(HTB)/6_final.odb $(HTB)/6_final.spef $(TOP_FUNC_SDC) $(TOP_LAYOUT_SDC) $(SECTION_VIEW_LIBS) \
		$(TOP_PLL_SS_LIB) $(TOP_PLL_TT_LIB) $(TOP_PLL_FF_LIB) $(HANDOFF_FLOW)/top_views.tcl $(HANDOFF_FLOW)/stream_arcs.tcl \
		$(HANDOFF_MK) FORCE
	$(call handoff_stamp,$@,$(filter-out FORCE,$^),$(PNR_VERSION) $(HANDOFF_LIBS_ss) $(HANDOFF_LIBS_tt) $(HANDOFF_LIBS_ff))

# $(call handoff_model,CORNER)
handoff_model = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_DB=$(HTB)/6_final.odb \
	HANDOFF_SPEF=$(HTB)/6_final.spef HANDOFF_SDC=$(TOP_FUNC_SDC) HANDOFF_LAYOUT_SDC=$(TOP_LAYOUT_SDC) \
	HANDOFF_DESIGN=$(TOP_DESIGN) HANDOFF_LIB=$(HB)/mcfi_top/mcfi_top_$(1).lib HANDOFF_WORK=$(HW)/top_views \
	$(call pnr_run,$(HANDOFF_FLOW)/top_views.tcl,$(HW)/logs/top_views_$(1).log)

$(HANDOFF_TOP_LIBS) &: $(HW)/top_views.stamp
	@mkdir -p $(HB)/mcfi_top
	@echo "handoff: timing models of $(TOP_DESIGN)"
	@$(call handoff_model,ss) && $(call handoff_model,tt) && $(call handoff_model,ff)
	@grep -h '^model ' $(foreach corner,ss tt ff,$(HW)/logs/top_views_$(corner).log)

# ABSTRACT OF THE TOP
$(HW)/top_abstract.stamp: $(HTB)/6_final.odb $(HANDOFF_FLOW)/top_abstract.tcl $(HANDOFF_MK) FORCE
	$(call handoff_stamp,$@,$(filter-out FORCE,$^),$(PNR_VERSION))

$(HANDOFF_TOP_LEF): $(HW)/top_abstract.stamp
	@mkdir -p $(HB)/mcfi_top
	@echo "handoff: abstract of $(TOP_DESIGN)"
	@HANDOFF_DB=$(HTB)/6_final.odb HANDOFF_LEF=$@ HANDOFF_WORK=$(HW) \
		$(call pnr_run,$(HANDOFF_FLOW)/top_abstract.tcl,$(HW)/logs/top_abstract.log)
	@grep -h '^abstract: ' $(HW)/logs/top_abstract.log

# MANIFEST
# Each file with its size, checksum, the stage that made it and its source, under the commit of the
# checkout. Files that differ from the commit are listed, since the build read them as they stood.
$(HB)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	@{ commit=$$(git -C $(HANDOFF_ROOT) rev-parse --short HEAD); \
		changes=$$(git -C $(HANDOFF_ROOT) status --porcelain); \
		echo "# Hand-off of $(TOP_DESIGN) and $(SECTION_TOP), release $(HANDOFF_RELEASE)"; \
		echo "top layout $(patsubst $(HANDOFF_ROOT)/%,%,$(HTB)), sign-off run build/signoff/$(if $(filter capture,$(HANDOFF_TOP_STAGE)),mcfi_top_capture,$(if $(filter eco,$(HANDOFF_TOP_STAGE)),mcfi_top_eco,mcfi_top))"; \
		if [ -z "$$changes" ]; then echo "commit $$commit"; \
		else echo "commit $$commit, with $$(wc -l <<< "$$changes") files changed or new in the work tree:"; \
			sed 's/^/#   /' <<< "$$changes"; fi; \
		printf '%-40s %12s  %-32s  %-20s %s\n' file bytes md5 stage source; \
		for entry in $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),'$(entry)'); do \
			IFS='|' read -r name source stage <<< "$$entry"; \
			printf '%-40s %12s  %-32s  %-20s %s\n' $$name $$(stat -c %s $(HB)/$$name) \
				$$(md5sum < $(HB)/$$name | cut -d ' ' -f 1) $$stage $${source#$(HANDOFF_ROOT)/}; \
		done; } > $@.tmp
	@mv $@.tmp $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files listed in $@"

# TARGETS
# handoff takes the layouts as they stand: the inner make is told to treat each of them as old (-o), so it
# never starts a layout stage, and the stamps above still redo a view when a layout's contents change.
# The final stage writes its database before extraction, so a SPEF older than the database is refused.
handoff:
	@$(call handoff_present,$(HANDOFF_LAYOUTS))
	@[ ! $(HTB)/6_final.spef -ot $(HTB)/6_final.odb ] || { echo "$(HTB)/6_final.spef is older than $(HTB)/6_final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(HANDOFF_LAYOUTS)) handoff-files

handoff-files: $(HB)/MANIFEST.txt

# CHECKS OF THE ABSTRACT
# The LEF against the routed DEF, then the block placed in a chip with a test cell in and out of its notch.
HANDOFF_CHECK_LEF ?= $(HANDOFF_TOP_LEF)
HANDOFF_CHECK_DEF ?= $(HTB)/6_final.def
HANDOFF_CHECK_DIR := $(HW)/check
HANDOFF_TEST_CELL := BUFx2_ASAP7_75t_R

handoff-check:
	@$(call handoff_present,$(HANDOFF_CHECK_LEF) $(HANDOFF_CHECK_DEF))
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(PYTHON) $(HANDOFF_FLOW)/abstract_compare.py --lef $(HANDOFF_CHECK_LEF) --def $(HANDOFF_CHECK_DEF) \
		--macro $(TOP_DESIGN) > $(HANDOFF_CHECK_DIR)/abstract_compare.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK_DIR)/abstract_compare.txt; \
	( export HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_DESIGN=$(TOP_DESIGN) HANDOFF_TECH_LEF=$(TOP_TECH_LEF) \
		HANDOFF_CELL_LEFS="$(TOP_CELL_LEFS)" HANDOFF_CHECK_LEF=$(HANDOFF_CHECK_LEF) HANDOFF_DEF=$(HANDOFF_CHECK_DEF) \
		HANDOFF_TEST_CELL=$(HANDOFF_TEST_CELL); \
		$(call pnr_run,$(HANDOFF_FLOW)/abstract_check.tcl,$(HANDOFF_CHECK_DIR)/abstract_check.log) ) > /dev/null || status=1; \
	grep '^abstract check' $(HANDOFF_CHECK_DIR)/abstract_check.log || { tail -n 5 $(HANDOFF_CHECK_DIR)/abstract_check.log; status=1; }; \
	exit $$status

# COMPARISON WITH THE ROUTED TIMING
# The top's models against both levels timed flat, and the partition's models against its own layout,
# each from the routed netlists and the flow's own extraction, one level and corner a session.
HANDOFF_COMPARE_DIR := $(HW)/compare
HANDOFF_COMPARE_CORNERS := ss ff
HANDOFF_COMPARE_top_ss = $(TOP_SS_LIBS) $(SECTION_MACRO_LIBS) $(TOP_PLL_SS_LIB)
HANDOFF_COMPARE_top_ff = $(TOP_FF_LIBS) $(SECTION_MACRO_LIBS) $(TOP_PLL_FF_LIB)
HANDOFF_COMPARE_section_ss = $(KIT_SS_LIBS) $(SECTION_MACRO_LIBS)
HANDOFF_COMPARE_section_ff = $(KIT_FF_LIBS) $(SECTION_MACRO_LIBS)
HANDOFF_COMPARE_DESIGN_top := $(TOP_DESIGN)
HANDOFF_COMPARE_DESIGN_section := $(SECTION_TOP)
HANDOFF_COMPARE_TOP_LIB ?= $(HB)/mcfi_top/mcfi_top_%.lib

HANDOFF_COMPARE_LIBERTY_top = $(subst %,$(1),$(HANDOFF_COMPARE_TOP_LIB))
HANDOFF_COMPARE_LIBERTY_section = $(SB)/mcfi_section_$(1).lib
HANDOFF_COMPARE_ENV_top := COMPARE_NETLISTS="$(SB)/6_final.v $(HTB)/6_final.v" COMPARE_SPEF=$(HTB)/6_final.spef \
	COMPARE_SECTION_SPEF=$(SB)/6_final.spef COMPARE_SDC="$(TOP_FUNC_SDC) $(TOP_LAYOUT_SDC)"
HANDOFF_COMPARE_ENV_section := COMPARE_NETLISTS=$(SB)/6_final.v COMPARE_SPEF=$(SB)/6_final.spef \
	COMPARE_SECTION_SPEF= COMPARE_SDC=$(SECTION_FUNC_SDC)

# $(call handoff_compare,LEVEL,CORNER)
handoff_compare = COMPARE_LEVEL=$(1) COMPARE_CORNER=$(2) COMPARE_LIBS="$(HANDOFF_COMPARE_$(1)_$(2))" \
	COMPARE_LIBERTY=$(call HANDOFF_COMPARE_LIBERTY_$(1),$(2)) COMPARE_DESIGN=$(HANDOFF_COMPARE_DESIGN_$(1)) \
	$(HANDOFF_COMPARE_ENV_$(1)) COMPARE_DIR=$(HANDOFF_COMPARE_DIR) \
	$(call pnr_run,$(HANDOFF_FLOW)/compare_views.tcl,$(HANDOFF_COMPARE_DIR)/$(1).$(2).log)

HANDOFF_COMPARE_CASES := $(foreach level,top section,$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(level).$(corner)))

handoff-compare:
	@$(call handoff_present,$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(call HANDOFF_COMPARE_LIBERTY_top,$(corner)) \
		$(call HANDOFF_COMPARE_LIBERTY_section,$(corner))) $(HTB)/6_final.v $(HTB)/6_final.spef $(SB)/6_final.v $(SB)/6_final.spef)
	@rm -rf $(HANDOFF_COMPARE_DIR) && mkdir -p $(HANDOFF_COMPARE_DIR)
	@status=0; \
	$(foreach case,$(HANDOFF_COMPARE_CASES),( $(call handoff_compare,$(basename $(case)),$(subst .,,$(suffix $(case)))) ) || status=1;) \
	for case in $(HANDOFF_COMPARE_CASES); do \
		table=$(HANDOFF_COMPARE_DIR)/$$case.txt; \
		if [ -f $$table ]; then echo "$$case"; cat $$table; else echo "missing table: $$table"; status=1; fi; \
	done; exit $$status

.PHONY: handoff handoff-files handoff-check handoff-compare FORCE
FORCE:
