# TOOL COMMANDS
# Every make file of the flow runs the tools through these variables and functions only.
# THREADS sets both counts; the team runs every tool with three.
THREADS ?= 3
SYNTH_THREADS ?= $(THREADS)
PNR_THREADS ?= $(THREADS)

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
VIEWER_EXE ?= openroad
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl

# SYNTHESIS
# $(call synth_run,LOG): runs the synthesis script on the SYNTH_* variables of the environment
# (SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_SDC_DIR, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE,
# SYNTH_BLACKBOXES, SYNTH_EFFORT, SYNTH_NETLIST, SYNTH_STAGES, SYNTH_REPORTS, SYNTH_SLVT_MAX_PCT).
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1 \
	|| { tail -n 40 $(1); echo "synthesis failed, see $(1)"; exit 1; }

# $(call synth_estimate,LOG): the result note of a run, with slack by the synthesis estimate of the
# layout (wires, clock tree, port buffers), which the timer's report in the log lacks.
synth_estimate = grep -h '\[FLOW-04[012]\]' $(1)

# PLACE AND ROUTE
# $(call pnr_run,SCRIPT,LOG): one stage script in a fresh session, stopping at the first Tcl error.
pnr_run = $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "layout stage $(notdir $(1)) failed, see $(2)"; exit 1; }

# PARASITIC EXTRACTION
# $(call extract_run,SCRIPT,LOG): extraction in the open layout tool, from DEF.
EXTRACT_EXE ?= openroad
extract_run = $(EXTRACT_EXE) -exit -no_splash $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); echo "extraction $(notdir $(1)) failed, see $(2)"; exit 1; }

# PICTURES
# $(call view_run,SCRIPT,LOG): the open viewer draws from DEF, since the layout database is not readable there.
view_run = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -gui -no_splash $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); echo "picture failed, see $(2)"; exit 1; }

# VERSIONS
# Words that go into the content stamps, so that a new tool release redoes the stages it runs.
SYNTH_VERSION = $(eval SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | tail -n 1))$(SYNTH_VERSION)
PNR_VERSION = $(eval PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1))$(PNR_VERSION)

# PRESENCE
# CI stops here with a plain message when a tool of the flow is not installed.
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH_EXE) $(PNR_EXE) $(VIEWER_EXE) eqcheck poppy; do \
		command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
