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

.PHONY: ci signoff layouts model-test cases-check bench mutants early check-floorplan

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --check

# FUNCTION SIGN-OFF (lock, design, bench)
bench:
	mkdir -p $(BUILD)/signoff-ci
	signoff run signoff/mcfi_section.toml --only lock,design,bench --out $(BUILD)/signoff-ci/mcfi_section
	signoff run signoff/mcfi_top.toml --only lock,design,bench --out $(BUILD)/signoff-ci/mcfi_top

# MUTANTS
mutants:
	mkdir -p $(BUILD)/signoff-ci
	signoff run signoff/mcfi_section.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff-ci/mcfi_section.mutants
	signoff run signoff/mcfi_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff-ci/mcfi_top.mutants

# EARLY SIGN-OFF ON THE PLACED PARTITION AND THE TOP
early: $(SECTION_PLACED_DEF) $(TOP_PLACED_DEF)
	signoff run signoff/mcfi_section.toml --early $(SECTION_PLACED_DEF) --out $(BUILD)/signoff-ci/mcfi_section.early
	signoff run signoff/mcfi_top.toml --early $(TOP_PLACED_DEF) --out $(BUILD)/signoff-ci/mcfi_top.early

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(SECTION_PLACED_DEF) $(TOP_PLACED_DEF)
	$(PYTHON) checks/floorplan.py section --def $(SECTION_PLACED_DEF) --limits signoff/mcfi_section.limits.toml \
		--settings flow/section.mk --chains
	$(PYTHON) checks/floorplan.py top --def $(TOP_PLACED_DEF) --limits signoff/mcfi_top.limits.toml \
		--lef $(TOP_SECTION_LEF) --lef $(TOP_PLL_LEF) --chains

ci: model-test cases-check bench mutants section-place top-place equivalence-section early check-floorplan \
	check-scan-section check-scan-top check-unknown-section check-unknown-top check-vt-section check-vt-top \
	check-reset-top fault-reset-top check-scan-cells fault-scan-cells
ci: export CHECK_SCAN_CELL_NETLISTS = $(SECTION_PLACED_NETLIST) $(TB)/2_place.v

# WHOLE SIGN-OFF
# Both levels to GDS, then the sign-off command on each and the own checks on the final layouts. The top runs
# with SIGNOFF_THREADS, which fits the machine's memory beside nothing else. Every step runs even after a
# failure, and the target fails if any did. SIGNOFF_FLAGS passes flags to the sign-off runs, such as --release
# for a release.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6

# OWN CHECKS
# The flat timing check runs every mode, capture at all three corners, and the capture check applies one
# capture pulse to random scan states with the layout's delays.
SIGNOFF_CHECKS := check-floorplan check-keepout check-scan-section check-scan-top check-unknown-section check-unknown-top \
	check-vt-section check-vt-top check-reset-top check-port-skew check-flat-timing check-capture check-pll-ir \
	check-scan-cells
SIGNOFF_NETLISTS := CHECK_SECTION_NETLIST=$(SB)/6_final.v CHECK_TOP_NETLIST=$(TB)/6_final.v

# $(call own_checks,CHECKS,SETTINGS)
own_checks = for check in $(1); do \
		$(MAKE) --no-print-directory $$check $(2) THREADS=$(THREADS) || { echo "FAILED $$check"; status=1; }; \
	done

# The top is made in a second make call: its flow takes the partition's routed views only where they exist
# when make starts, and on a clean checkout they don't yet.
layouts: section-views
	$(MAKE) --no-print-directory top-final THREADS=$(THREADS)

signoff: layouts
	@status=0; \
	signoff run signoff/mcfi_section.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mcfi_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call own_checks,$(SIGNOFF_CHECKS),$(SIGNOFF_NETLISTS)); \
	exit $$status
