# CAPTURE MODE
# Random states go into the 36 chains of the routed top and its partitions, one test_clk pulse captures with
# scan_en at 0, and every flop's next state is held to the RTL clocked once from the same states, with the
# same functional inputs and the same SRAM contents and read data. test_mode is 1 and pclk and refclk are
# held low, as on the tester. The zero method shifts, captures and shifts out without delays; the timed
# method runs the last shift edge and the capture edge with the layout's delays at CHECK_CAPTURE_CORNER.
CHECK_CAPTURE_DIR := $(CHECKS_BUILD)/top/capture
CHECK_CAPTURE_PATTERNS ?= 6
CHECK_CAPTURE_TIMED_PATTERNS ?= 32
CHECK_CAPTURE_SEED ?= 1
CHECK_CAPTURE_CORNER ?= SS
CHECK_CAPTURE_METHODS ?= zero timed
CHECK_CAPTURE_SECONDS ?= 900
CHECK_CAPTURE_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/$(CHECK_CAPTURE_CORNER).spef
CHECK_CAPTURE_SECTION_SPEF ?= $(FLAT_SECTION_RUN)/parasitics/$(CHECK_CAPTURE_CORNER).spef
CHECK_CAPTURE_LIBS = $(call flat_corner_libs,$(CHECK_CAPTURE_CORNER))
check_capture_timed = $(filter timed,$(CHECK_CAPTURE_METHODS))
check_capture_zero = $(filter zero,$(CHECK_CAPTURE_METHODS))

.PHONY: check-capture
check-capture:
	@$(call check_present,$(CHECK_TOP_NETLIST) $(CHECK_SECTION_NETLIST) $(CHECK_TOP_SCAN_REPORT) \
		$(CHECK_SECTION_SCAN_REPORT) $(CHECK_TOP_RTL) $(CHECK_SRAM_MODELS) $(CHECK_PLL_MODEL) \
		$(if $(check_capture_timed),$(CHECK_CAPTURE_TOP_SPEF) $(CHECK_CAPTURE_SECTION_SPEF) \
		$(CHECK_CAPTURE_LIBS)))
	@$(call check_models,top,$(TOP_SS_LIBS))
	@$(call clock_gate_models,top,$(TOP_SS_LIBS))
	@rm -rf $(CHECK_CAPTURE_DIR)
	$(PYTHON) $(CHECKS_ROOT)/checks/capture_check.py prepare --netlist $(CHECK_TOP_NETLIST) \
		--netlist $(CHECK_SECTION_NETLIST) --top $(TOP_DESIGN) \
		--models $(CHECKS_BUILD)/top/models.v --models-json $(CHECKS_BUILD)/top/models.json \
		$(foreach model,$(CHECKS_BUILD)/top/clock_gates.v $(CHECK_SRAM_MODELS) $(CHECK_PLL_MODEL),--extra-model $(model)) \
		--clock-gate-model $(CHECKS_BUILD)/top/clock_gates.v $(foreach model,$(CHECK_SRAM_MODELS),--macro-model $(model)) \
		$(foreach source,$(CHECK_TOP_RTL),--rtl $(source)) \
		$(foreach model,$(CHECK_CLOCK_GATE_MODEL) $(CHECK_SRAM_MODELS) $(CHECK_PLL_MODEL),--rtl-model $(model)) \
		--clock test_clk --clock-root u_pix_clock_mux.u_mux --clock-root u_pclk_mux.u_mux \
		--clock-root u_refclk_mux.u_mux --hold test_mode=1 --hold pclk=0 --hold refclk=0 \
		--report $(CHECK_TOP_SCAN_REPORT) --block-report $(SECTION_TOP)=$(CHECK_SECTION_SCAN_REPORT) \
		--patterns $(CHECK_CAPTURE_PATTERNS) --timed-patterns $(CHECK_CAPTURE_TIMED_PATTERNS) \
		--seed $(CHECK_CAPTURE_SEED) --out $(CHECK_CAPTURE_DIR)
ifneq ($(check_capture_timed),)
	@CHECK_CAPTURE_LIBS="$(CHECK_CAPTURE_LIBS)" CHECK_CAPTURE_TOP=$(TOP_DESIGN) CHECK_CAPTURE_SECTION=$(SECTION_TOP) \
		CHECK_CAPTURE_SECTION_COUNT=8 CHECK_CAPTURE_TOP_NETLIST=$(CHECK_CAPTURE_DIR)/netlist_0.v \
		CHECK_CAPTURE_SECTION_NETLIST=$(CHECK_CAPTURE_DIR)/netlist_1.v CHECK_CAPTURE_TOP_SPEF=$(CHECK_CAPTURE_TOP_SPEF) \
		CHECK_CAPTURE_SECTION_SPEF=$(CHECK_CAPTURE_SECTION_SPEF) CHECK_CAPTURE_CORNER=$(CHECK_CAPTURE_CORNER) \
		CHECK_CAPTURE_SDF=$(CHECK_CAPTURE_DIR)/netlist.sdf \
		$(call pnr_run,$(CHECKS_ROOT)/checks/capture_sdf.tcl,$(CHECK_CAPTURE_DIR)/sdf.log)
	@grep "^capture sdf" $(CHECK_CAPTURE_DIR)/sdf.log
endif
# The RTL starts every register at 0 before the flops' states are loaded: synthesis drops register bits
# that nothing reads, such as product bits below the kept sums, and the RTL's arithmetic would turn their
# unknown start into unknown sums.
	@$(call sim_zero_start_run,$(CHECK_CAPTURE_DIR)/rtl.f,capture_rtl_bench,$(CHECK_CAPTURE_DIR)/rtl.log,$\
		$(CHECK_CAPTURE_SECONDS))
ifneq ($(check_capture_zero),)
	@$(call sim_run,$(CHECK_CAPTURE_DIR)/netlist.f,capture_netlist_bench,$(CHECK_CAPTURE_DIR)/netlist.log,$\
		$(CHECK_CAPTURE_SECONDS))
endif
ifneq ($(check_capture_timed),)
	@$(call sim_sdf_run,$(CHECK_CAPTURE_DIR)/timed.f,capture_timed_bench,$(CHECK_CAPTURE_DIR)/timed.log,$\
		$(CHECK_CAPTURE_SECONDS),$(CHECK_CAPTURE_DIR)/netlist.sdf,capture_timed_bench.dut)
endif
	$(PYTHON) $(CHECKS_ROOT)/checks/capture_check.py judge --out $(CHECK_CAPTURE_DIR) \
		$(foreach method,$(CHECK_CAPTURE_METHODS),--method $(method)) --corner $(CHECK_CAPTURE_CORNER)

# SRAM READ FLOPS
# The partition's flops whose D cone reaches an SRAM read data output through logic alone, one a line by
# partition-relative name with the macro types behind it. The macros take every test_clk pulse, so in the
# capture cycle these flops see whatever the last shift pulse read.
CHECK_CAPTURE_SRAM_LIST := $(CHECKS_BUILD)/section/sram_read_flops.txt

.PHONY: capture-sram-readers
capture-sram-readers:
	@$(call check_present,$(CHECK_SECTION_NETLIST) $(CHECK_SRAM_MODELS))
	@$(call check_models,section,$(KIT_SS_LIBS))
	$(PYTHON) $(CHECKS_ROOT)/checks/sram_read_flops.py --netlist $(CHECK_SECTION_NETLIST) --top $(SECTION_TOP) \
		--models-json $(CHECKS_BUILD)/section/models.json $(foreach model,$(CHECK_SRAM_MODELS),--macro-model $(model)) \
		--out $(CHECK_CAPTURE_SRAM_LIST)
