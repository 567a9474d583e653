CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MK))/..)
ifeq ($(origin sim_run),undefined)
include $(CHECKS_ROOT)/tools/simulate.mk
endif
ifeq ($(origin ports_run),undefined)
include $(CHECKS_ROOT)/tools/top.mk
endif
ifeq ($(origin SECTION_RTL),undefined)
include $(CHECKS_ROOT)/flow/section.mk
endif
ifeq ($(origin TOP_RTL),undefined)
include $(CHECKS_ROOT)/flow/top.mk
endif

SHELL := /bin/bash
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECK_SCAN_SECONDS ?= 180
CHECK_UNKNOWN_SECONDS ?= 600
CHECK_SLVT_MAX_PCT ?= 32

# INPUTS
# Any of these may name another netlist or RTL folder, such as a damaged copy of a fault test.
CHECK_SECTION_NETLIST ?= $(SECTION_PLACED_NETLIST)
CHECK_SECTION_SCAN_REPORT ?= $(SB)/reports/scan_chains.txt
CHECK_TOP_NETLIST ?= $(TB)/2_place.v
CHECK_TOP_SCAN_REPORT ?= $(TB)/reports/scan_chains.txt
CHECK_RTL_DIR ?= $(CHECKS_ROOT)/rtl
CHECK_SECTION_RTL = $(patsubst $(CHECKS_ROOT)/rtl/%,$(CHECK_RTL_DIR)/%,$(SECTION_RTL))
CHECK_TOP_RTL = $(patsubst $(CHECKS_ROOT)/rtl/%,$(CHECK_RTL_DIR)/%,$(TOP_RTL) $(SECTION_RTL))
CHECK_CLOCK_GATE_MODEL := $(CHECKS_ROOT)/checks/models/ICGx1_ASAP7_75t_R.v
CHECK_SRAM_MODELS := $(CHECKS_ROOT)/tb/models/fakeram_256x64.sv $(CHECKS_ROOT)/tb/models/fakeram7_256x32.sv
CHECK_PLL_MODEL := $(CHECKS_ROOT)/tb/models/disp_pll.sv

# $(call check_models,LEVEL,LIBS): cell models of a level's kit libraries in its build folder
check_models = mkdir -p $(CHECKS_BUILD)/$(1) && \
	$(call sim_cell_models,$(CHECKS_BUILD)/$(1)/models.v,$(CHECKS_BUILD)/$(1)/models.json,$(CHECKS_BUILD)/$(1)/models.log,$(2))

# $(call clock_gate_models,LEVEL,LIBS): the one clock gate model copied to every clock gate cell of the
# libraries, since repair resizes the gates of a routed netlist
clock_gate_models = $(PYTHON) $(CHECKS_ROOT)/checks/clock_gate_models.py --template $(CHECK_CLOCK_GATE_MODEL) \
	--out $(CHECKS_BUILD)/$(1)/clock_gates.v $(2)

# $(call check_present,FILES): stops with a plain message on the first missing input
check_present = for file in $(1); do [ -f $$file ] || { echo "missing input: $$file"; exit 1; }; done

# SCAN SHIFT
# The chains are flushed in shift mode with clk as the test clock and the SRAMs idle.
CHECK_SCAN_DIR := $(CHECKS_BUILD)/section/scan
check-scan-section:
	@$(call check_present,$(CHECK_SECTION_NETLIST) $(CHECK_SECTION_SCAN_REPORT))
	@$(call check_models,section,$(KIT_SS_LIBS))
	@$(call clock_gate_models,section,$(KIT_SS_LIBS))
	$(PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py prepare --netlist $(CHECK_SECTION_NETLIST) --top $(SECTION_TOP) \
		--models $(CHECKS_BUILD)/section/models.v --models-json $(CHECKS_BUILD)/section/models.json \
		$(foreach model,$(CHECKS_BUILD)/section/clock_gates.v $(CHECK_SRAM_MODELS),--extra-model $(model)) \
		--clock clk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 \
		--report $(CHECK_SECTION_SCAN_REPORT) --out $(CHECK_SCAN_DIR)
	@$(call sim_run,$(CHECK_SCAN_DIR)/files.f,scan_shift_bench,$(CHECK_SCAN_DIR)/simulation.log,$(CHECK_SCAN_SECONDS))
	$(PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py judge --out $(CHECK_SCAN_DIR)

# All 36 chains of the top, with the partitions' netlist read beside it. pclk and refclk are held low and
# the PLL stays disabled, as on the tester. The segments inside a partition are held to the partition's
# scan report and the top's own flops and lockup latches to the top's.
CHECK_TOP_SCAN_DIR := $(CHECKS_BUILD)/top/scan
check-scan-top:
	@$(call check_present,$(CHECK_TOP_NETLIST) $(CHECK_SECTION_NETLIST) $(CHECK_TOP_SCAN_REPORT) $(CHECK_SECTION_SCAN_REPORT))
	@$(call check_models,top,$(TOP_SS_LIBS))
	@$(call clock_gate_models,top,$(TOP_SS_LIBS))
	$(PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py prepare --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SECTION_NETLIST) \
		--top $(TOP_DESIGN) --models $(CHECKS_BUILD)/top/models.v --models-json $(CHECKS_BUILD)/top/models.json \
		$(foreach model,$(CHECKS_BUILD)/top/clock_gates.v $(CHECK_SRAM_MODELS) $(CHECK_PLL_MODEL),--extra-model $(model)) \
		--clock test_clk --hold scan_en=1 --hold test_mode=1 --hold pclk=0 --hold refclk=0 \
		--hold presetn=1 --hold pix_rst_n=1 --hold ref_rst_n=1 \
		--report $(CHECK_TOP_SCAN_REPORT) --block-report $(SECTION_TOP)=$(CHECK_SECTION_SCAN_REPORT) --out $(CHECK_TOP_SCAN_DIR)
	@$(call sim_run,$(CHECK_TOP_SCAN_DIR)/files.f,scan_shift_bench,$(CHECK_TOP_SCAN_DIR)/simulation.log,$(CHECK_SCAN_SECONDS))
	$(PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py judge --out $(CHECK_TOP_SCAN_DIR)

# UNKNOWN OUTPUTS AFTER RESET
# $(call check_unknown,LEVEL,TOP,SOURCES,MODELS,LIBS)
define check_unknown
	@$(call check_present,$(3) $(4))
	@$(call check_models,$(1),$(5))
	@mkdir -p $(CHECKS_BUILD)/$(1)/unknown
	@$(call ports_run,$(2),$(CHECKS_BUILD)/$(1)/unknown/ports.json,$(CHECKS_BUILD)/$(1)/unknown/ports.log,$(3))
	$(PYTHON) $(CHECKS_ROOT)/checks/unknown_outputs.py prepare --level $(1) --ports $(CHECKS_BUILD)/$(1)/unknown/ports.json \
		$(foreach source,$(3),--source $(source)) \
		$(foreach model,$(CHECKS_BUILD)/$(1)/models.v $(4),--model $(model)) --out $(CHECKS_BUILD)/$(1)/unknown
	@$(call sim_run,$(CHECKS_BUILD)/$(1)/unknown/files.f,unknown_outputs_bench,$(CHECKS_BUILD)/$(1)/unknown/simulation.log,$(CHECK_UNKNOWN_SECONDS),$(CHECKS_BUILD)/$(1)/unknown/status)
	$(PYTHON) $(CHECKS_ROOT)/checks/unknown_outputs.py judge --level $(1) --ports $(CHECKS_BUILD)/$(1)/unknown/ports.json \
		--out $(CHECKS_BUILD)/$(1)/unknown
endef

check-unknown-section:
	$(call check_unknown,section,$(SECTION_TOP),$(CHECK_SECTION_RTL),$(CHECK_CLOCK_GATE_MODEL) $(CHECK_SRAM_MODELS),$(KIT_SS_LIBS))

check-unknown-top:
	$(call check_unknown,top,$(TOP_DESIGN),$(CHECK_TOP_RTL),$(CHECK_CLOCK_GATE_MODEL) $(CHECK_SRAM_MODELS) $(CHECK_PLL_MODEL),$(TOP_SS_LIBS))

# SLVT SHARE
check-vt-section:
	@$(call check_present,$(CHECK_SECTION_NETLIST))
	$(PYTHON) $(CHECKS_ROOT)/checks/vt_share.py --max-percent $(CHECK_SLVT_MAX_PCT) --top $(SECTION_TOP) $(CHECK_SECTION_NETLIST)

check-vt-top:
	@$(call check_present,$(CHECK_TOP_NETLIST) $(CHECK_SECTION_NETLIST))
	$(PYTHON) $(CHECKS_ROOT)/checks/vt_share.py --max-percent $(CHECK_SLVT_MAX_PCT) --top $(TOP_DESIGN) $(CHECK_TOP_NETLIST) \
		--block $(CHECK_SECTION_NETLIST)

# RESET ASSERTION
# A register that a reset pin clears without a clock may feed one register alone, which decides the
# reset for its whole domain.
CHECK_RESET_DIR ?= $(CHECKS_BUILD)/top/reset
check-reset-top:
	@$(call check_present,$(CHECK_TOP_NETLIST))
	@$(call check_models,top,$(TOP_SS_LIBS))
	@mkdir -p $(CHECK_RESET_DIR)
	$(PYTHON) $(CHECKS_ROOT)/checks/reset_reach.py --netlist $(CHECK_TOP_NETLIST) --top $(TOP_DESIGN) \
		--models-json $(CHECKS_BUILD)/top/models.json --out $(CHECK_RESET_DIR)/reach.txt

# The same check on a copy whose pclk decision flop samples the pix pin's first stage must fail.
fault-reset-top:
	@$(call check_present,$(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECK_RESET_DIR)/fault
	$(PYTHON) $(CHECKS_ROOT)/tests/faults/reset_spread.py $(CHECK_TOP_NETLIST) $(CHECK_RESET_DIR)/fault/netlist.v
	@status=0; $(MAKE) --no-print-directory check-reset-top CHECK_TOP_NETLIST=$(CHECK_RESET_DIR)/fault/netlist.v \
		CHECK_RESET_DIR=$(CHECK_RESET_DIR)/fault > $(CHECK_RESET_DIR)/fault/check.log 2>&1 || status=$$?; \
	grep -q 'u_reset_gen.u_pin_sync.first_stage.* reaches 2:' $(CHECK_RESET_DIR)/fault/check.log \
		&& grep -q '^FAIL reset reach' $(CHECK_RESET_DIR)/fault/check.log && [ $$status -ne 0 ] \
		|| { cat $(CHECK_RESET_DIR)/fault/check.log; echo "reset reach: the check did not fail on the fault"; exit 1; }; \
	echo "reset reach: fails on the fault, as expected"

.PHONY: check-scan-section check-scan-top check-unknown-section check-unknown-top check-vt-section check-vt-top \
	check-reset-top fault-reset-top

# FLAT TIMING
# Both levels' netlists and parasitics as the sign-off runs wrote them, one mode and corner a session.
FLAT_TOP_RUN ?= build/signoff/mcfi_top
FLAT_SECTION_RUN ?= build/signoff/mcfi_section
FLAT_DIR := $(CHECKS_BUILD)/flat
flat_corner_libs = $(call kit_libs,$(1)) $(SECTION_MACRO_LIBS) $(CHECKS_ROOT)/views/disp_pll_$(shell echo $(1) | tr A-Z a-z).lib
FLAT_CASES ?= func-SS func-FF shift-SS shift-FF capture-SS capture-TT capture-FF
flat_libs = $(call flat_corner_libs,$(1))
# FLAT_VIEWS=1 reads the partitions as their timing views, as the top's sign-off does (the top level alone).
FLAT_VIEWS ?=
flat_section_lib = $(if $(FLAT_VIEWS),$(TOP_SECTION_VIEWS)/mcfi_section_$$(echo $$corner | tr A-Z a-z).lib)

.PHONY: check-flat-timing
check-flat-timing:
	@$(call check_present,$(FLAT_TOP_RUN)/layout/final.v $(FLAT_SECTION_RUN)/layout/final.v \
		$(foreach corner,SS TT FF,$(FLAT_TOP_RUN)/parasitics/$(corner).spef $(FLAT_SECTION_RUN)/parasitics/$(corner).spef))
	@status=0; for case in $(FLAT_CASES); do \
		mode=$${case%-*}; corner=$${case#*-}; mkdir -p $(FLAT_DIR)/$$case; \
		( export FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR)/$$case \
		FLAT_LIBS="$$(case $$corner in SS) echo '$(call flat_libs,SS)';; TT) echo '$(call flat_libs,TT)';; *) echo '$(call flat_libs,FF)';; esac)" \
		FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_SECTION_NETLIST=$(FLAT_SECTION_RUN)/layout/final.v \
		FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef FLAT_SECTION_SPEF=$(FLAT_SECTION_RUN)/parasitics/$$corner.spef \
		FLAT_SDC=$(CHECKS_ROOT)/constraints/mcfi_top.$$mode.sdc FLAT_LAYOUT_SDC=$(CHECKS_ROOT)/constraints/mcfi_top.layout.sdc \
		FLAT_SECTION_LIB=$(flat_section_lib); \
		$(call pnr_run,$(CHECKS_ROOT)/checks/flat_timing.tcl,$(FLAT_DIR)/$$case/flat.log) ) || status=1; \
		grep "^flat timing" $(FLAT_DIR)/$$case/flat.log || { tail -n 5 $(FLAT_DIR)/$$case/flat.log; status=1; }; \
	done; exit $$status

# PORT REGISTER SKEW
# The routed top with its extracted parasitics, one corner a session. The one extraction serves every
# corner's libraries. The final stage writes its database before extraction, so a failed extraction
# leaves an older SPEF beside a newer database, and the check refuses that pair.
SKEW_ODB ?= $(TB)/6_final.odb
SKEW_SPEF ?= $(TB)/6_final.spef
SKEW_LIMIT_PS ?= 42
SKEW_DIR ?= $(CHECKS_BUILD)/port_skew
override SKEW_CORNERS := ss tt ff
skew_libs = $(TOP_$(shell echo $(1) | tr a-z A-Z)_LIBS) $(TOP_SECTION_VIEWS)/mcfi_section_$(1).lib \
	$(CHECKS_ROOT)/views/disp_pll_$(1).lib

.PHONY: check-port-skew
check-port-skew:
	@rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	@$(call check_present,$(SKEW_ODB) $(SKEW_SPEF) $(TOP_FUNC_SDC) $(foreach corner,$(SKEW_CORNERS),$(call skew_libs,$(corner))))
	@[ ! $(SKEW_SPEF) -ot $(SKEW_ODB) ] || { echo "$(SKEW_SPEF) is older than $(SKEW_ODB)"; exit 1; }
	@$(foreach corner,$(SKEW_CORNERS),\
		if ( SKEW_CORNER=$(corner) SKEW_LIBS="$(call skew_libs,$(corner))" SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) \
			SKEW_SDC=$(TOP_FUNC_SDC) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_REPORT_DIR=$(SKEW_DIR) \
			$(call pnr_run,$(CHECKS_ROOT)/checks/port_skew.tcl,$(SKEW_DIR)/$(corner).log) ); then \
			cat $(SKEW_DIR)/summary_$(corner).txt; fi;)
	@status=0; for corner in $(SKEW_CORNERS); do \
		if grep -qx "verdict PASS" $(SKEW_DIR)/summary_$$corner.txt 2>/dev/null; then echo "$$corner PASS"; \
		else echo "$$corner FAIL"; status=1; fi; \
	done > $(SKEW_DIR)/verdict.txt; \
	sed 's/^/port skew /' $(SKEW_DIR)/verdict.txt; exit $$status

# Fault of the check: the routed top's register behind mv_ready is clocked from its tap, in place. The SPEF
# is touched so that the pair stays in date order, and check-port-skew must then fail on the limit.
.PHONY: fault-port-skew
fault-port-skew:
	@$(call check_present,$(SKEW_ODB) $(SKEW_SPEF))
	@mkdir -p $(CHECKS_BUILD)/faults
	@FAULT_SOURCE=$(SKEW_ODB) FAULT_TARGET=$(SKEW_ODB) \
		$(call pnr_run,$(CHECKS_ROOT)/tests/faults/port_clock_move.tcl,$(CHECKS_BUILD)/faults/port_skew.log)
	@touch $(SKEW_SPEF)
	@grep "^port clock move" $(CHECKS_BUILD)/faults/port_skew.log

# Fault of the pin windows: the buffers that feed only pix_clk_out[1] become hold buffers in the routed top,
# in place like the fault above, and check-port-skew must then fail on that pin's window.
.PHONY: fault-forwarded-clock
fault-forwarded-clock:
	@$(call check_present,$(SKEW_ODB) $(SKEW_SPEF))
	@mkdir -p $(CHECKS_BUILD)/faults
	@FAULT_SOURCE=$(SKEW_ODB) FAULT_TARGET=$(SKEW_ODB) \
		$(call pnr_run,$(CHECKS_ROOT)/tests/faults/forwarded_clock_slow.tcl,$(CHECKS_BUILD)/faults/forwarded_clock.log)
	@touch $(SKEW_SPEF)
	@grep "^forwarded clock slow" $(CHECKS_BUILD)/faults/forwarded_clock.log

# PLL PIN DROP
# Sign-off's drop analysis runs at the typical corner, whose supply is 0.7 V. Its voltage tables give
# each pin of the PLL, which must stay within 1% of the supply on both nets.
PLL_IR_DIR ?= build/signoff/mcfi_top/ir
PLL_IR_SUPPLY_V := 0.7
PLL_IR_LIMIT_PCT := 1.0

.PHONY: check-pll-ir
check-pll-ir:
	$(PYTHON) $(CHECKS_ROOT)/checks/pll_ir.py --ir-dir $(PLL_IR_DIR) --instance u_pll \
		--supply $(PLL_IR_SUPPLY_V) --limit-pct $(PLL_IR_LIMIT_PCT)

# ROUTED KEEP-OUT
# The final layout's wires: nothing in the notch, and on M1 to M7 nothing over the PLL's ring but its own nets.
CHECK_TOP_FINAL_DEF ?= $(TB)/6_final.def

.PHONY: check-keepout
check-keepout:
	@$(call check_present,$(CHECK_TOP_FINAL_DEF))
	$(PYTHON) $(CHECKS_ROOT)/checks/routed_keepout.py --def $(CHECK_TOP_FINAL_DEF) --pll-size 36 28
