# Chamois-MCFI build: make ci (what CI runs), make signoff (every level to GDS and the sign-off runs)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4
PYTHON ?= python3

-include tools/tools.mk
-include flow/section.mk
-include flow/top.mk
-include tools/top.mk
-include tools/equivalence.mk
-include tools/scan_cells.mk
-include tools/simulate.mk
-include checks/checks.mk
-include checks/capture_check.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/capture.mk

.PHONY: ci signoff signoff-previous layouts eco-checks capture-checks eco-drc-boxes capture-drc-boxes model-test cases-check bench mutants early check-floorplan clean-signoff

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --check

# FUNCTION SIGN-OFF (lock, design, bench)
# The ECO configurations run on the patched copy of the RTL and testbench. Releases 1.1 and 1.2 share that
# RTL, so release 1.2's configuration runs its lock and design groups alone.
bench: eco-sources
	mkdir -p $(BUILD)/signoff-ci
	signoff run signoff/mcfi_section.toml --only lock,design,bench --out $(BUILD)/signoff-ci/mcfi_section
	signoff run signoff/mcfi_top.toml --only lock,design,bench --out $(BUILD)/signoff-ci/mcfi_top
	signoff run signoff/mcfi_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff-ci/mcfi_top_eco
	signoff run signoff/mcfi_top_capture.toml --only lock,design --out $(BUILD)/signoff-ci/mcfi_top_capture

# MUTANTS
# The partition's and the patched top RTL's. Release 1.0's top RTL differs from the patched one only in the
# APB decode, and its mutants run in its own whole sign-off (make signoff-previous).
mutants: eco-sources
	mkdir -p $(BUILD)/signoff-ci
	signoff run signoff/mcfi_section.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff-ci/mcfi_section.mutants
	signoff run signoff/mcfi_top_eco.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff-ci/mcfi_top_eco.mutants

# EARLY SIGN-OFF ON THE PLACED PARTITION AND THE TOP
# The top is judged with release 1.2's configuration, which holds all three modes.
early: $(SECTION_PLACED_DEF) $(TOP_PLACED_DEF)
	signoff run signoff/mcfi_section.toml --early $(SECTION_PLACED_DEF) --out $(BUILD)/signoff-ci/mcfi_section.early
	signoff run signoff/mcfi_top_capture.toml --early $(TOP_PLACED_DEF) --out $(BUILD)/signoff-ci/mcfi_top.early

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(SECTION_PLACED_DEF) $(TOP_PLACED_DEF)
	$(PYTHON) checks/floorplan.py section --def $(SECTION_PLACED_DEF) --limits signoff/mcfi_section.limits.toml \
		--settings flow/section.mk --chains
	$(PYTHON) checks/floorplan.py top --def $(TOP_PLACED_DEF) --limits signoff/mcfi_top.limits.toml \
		--lef $(TOP_SECTION_LEF) --lef $(TOP_PLL_LEF) --chains

ci: model-test cases-check bench mutants section-place top-place equivalence-section early check-floorplan \
	check-scan-section check-scan-top check-unknown-section check-unknown-top check-vt-section check-vt-top \
	check-scan-cells fault-scan-cells
ci: export CHECK_SCAN_CELL_NETLISTS = $(SECTION_PLACED_NETLIST) $(TB)/2_place.v

# WHOLE SIGN-OFF
# Every level to GDS, then the sign-off command on the partition and on release 1.2's top, and the own checks on
# release 1.2's layout. Top-level runs go one at a time, with SIGNOFF_THREADS, which fits the machine's memory
# beside nothing else. Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS passes flags to the sign-off runs, such as --release for a release.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6

# OWN CHECKS
# Release 1.0's checks run on its netlists and sign-off run, with the partition's. The ECO layouts take the same
# scripts on their own netlist, layout, sign-off run and patched RTL, each in a check folder of its own. The
# partition is not changed by either ECO, so its own checks are release 1.0's.
SIGNOFF_CHECKS := check-floorplan check-keepout check-scan-section check-scan-top check-unknown-section check-unknown-top \
	check-vt-section check-vt-top check-port-skew check-flat-timing check-pll-ir check-scan-cells
SIGNOFF_NETLISTS := CHECK_SECTION_NETLIST=$(SB)/6_final.v CHECK_TOP_NETLIST=$(TB)/6_final.v FLAT_CASES="func-SS func-FF shift-SS shift-FF"
ECO_CHECKS := check-floorplan check-keepout check-scan-top check-unknown-top check-vt-top check-port-skew \
	check-flat-timing check-pll-ir check-scan-cells
ECO_CHECK_SETTINGS = CHECKS_BUILD=build/checks-eco SCAN_CELL_BUILD=build/checks-eco/scan_cells \
	TOP_PLACED_DEF=$(EB)/6_final.def CHECK_TOP_NETLIST=$(EB)/6_final.v CHECK_SECTION_NETLIST=$(SB)/6_final.v \
	CHECK_RTL_DIR=$(ECO_SOURCES)/rtl CHECK_TOP_FINAL_DEF=$(EB)/6_final.def SKEW_ODB=$(EB)/6_final.odb \
	SKEW_SPEF=$(EB)/6_final.spef PLL_IR_DIR=build/signoff/mcfi_top_eco/ir FLAT_TOP_RUN=build/signoff/mcfi_top_eco \
	CHECK_SCAN_CELL_NETLISTS="$(SB)/6_final.v $(EB)/6_final.v" FLAT_CASES="func-SS func-FF shift-SS shift-FF"
CAPTURE_CHECKS := $(ECO_CHECKS) check-capture
CAPTURE_CHECK_SETTINGS = CHECKS_BUILD=build/checks-capture SCAN_CELL_BUILD=build/checks-capture/scan_cells \
	TOP_PLACED_DEF=$(CB)/6_final.def CHECK_TOP_NETLIST=$(CB)/6_final.v CHECK_SECTION_NETLIST=$(SB)/6_final.v \
	CHECK_RTL_DIR=$(ECO_SOURCES)/rtl CHECK_TOP_FINAL_DEF=$(CB)/6_final.def SKEW_ODB=$(CB)/6_final.odb \
	SKEW_SPEF=$(CB)/6_final.spef PLL_IR_DIR=build/signoff/mcfi_top_capture/ir FLAT_TOP_RUN=build/signoff/mcfi_top_capture \
	CHECK_SCAN_CELL_NETLISTS="$(SB)/6_final.v $(CB)/6_final.v"

# $(call own_checks,CHECKS,SETTINGS)
own_checks = for check in $(1); do \
		$(MAKE) --no-print-directory $$check $(2) THREADS=$(THREADS) || { echo "FAILED $$check"; status=1; }; \
	done

# Boxes of the first ECO's new cells and rerouted wires, committed in runs/eco-drc/ for checks/drc_windows.py.
ECO_REROUTED_NETS := _02733_ _03443_ _07688_ net1 net2 net3 net4 net5 net6 net7 net8 net9 net10 net12 \
	apb_eco_net_error_next apb_eco_net_unused_access apb_eco_net_unused_high_bits apb_eco_net_unused_word \
	apb_eco_net_unused_low_pair apb_eco_net_unused_low_word
eco-drc-boxes:
	$(PYTHON) checks/eco_boxes.py --def build/eco/6_final.def --lef $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--cells apb_eco_ $(addprefix --net ,$(ECO_REROUTED_NETS)) \
		--cells-out runs/eco-drc/cells.txt --wires-out runs/eco-drc/wires.txt

# Boxes of release 1.2's new cells, committed in runs/capture-drc/ for checks/drc_windows.py.
capture-drc-boxes:
	$(PYTHON) checks/eco_boxes.py --def $(patsubst $(ROOT)/%,%,$(CB))/6_final.def $(foreach vt,R L SL,--lef $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--cells capture_ --cells-out runs/capture-drc/cells.txt --wires-out runs/capture-drc/wires.txt

eco-checks:
	@status=0; $(call own_checks,$(ECO_CHECKS),$(ECO_CHECK_SETTINGS)); exit $$status

capture-checks:
	@status=0; $(call own_checks,$(CAPTURE_CHECKS),$(CAPTURE_CHECK_SETTINGS)); exit $$status

# The top is made in a second make call: its flow takes the partition's routed views only where they exist
# when make starts, and on a clean checkout they don't yet. Each ECO starts from the layout before it.
layouts: section-views
	$(MAKE) --no-print-directory top-final THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-final THREADS=$(THREADS)
	$(MAKE) --no-print-directory capture-final THREADS=$(THREADS)

signoff: layouts
	@status=0; \
	signoff run signoff/mcfi_section.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mcfi_top_capture.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call own_checks,check-scan-section check-unknown-section check-vt-section,$(SIGNOFF_NETLISTS)); \
	$(call own_checks,$(CAPTURE_CHECKS),$(CAPTURE_CHECK_SETTINGS)); \
	exit $$status

# Releases 1.0 and 1.1 on the same layouts, with their own configurations and checks.
signoff-previous: layouts
	@status=0; \
	signoff run signoff/mcfi_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mcfi_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call own_checks,$(SIGNOFF_CHECKS),$(SIGNOFF_NETLISTS)); \
	$(call own_checks,$(ECO_CHECKS),$(ECO_CHECK_SETTINGS)); \
	exit $$status
