# SIMULATION COMMANDS
# The project's own checks simulate through these functions only. Cell models come from the synthesis
# tool, which writes one Verilog module without delays for each Liberty cell it can read.
SIM_EXE ?= poppy
SIM_THREADS ?= 2
SIM_SECONDS ?= 300
SIM_MODELS_EXE ?= $(if $(SYNTH_EXE),$(SYNTH_EXE),gatesyn)

# $(call sim_cell_models,VERILOG,JSON,LOG,LIBS): models of every cell of LIBS, as Verilog and as a gate
# graph in JSON. Clock gates get none and need a model of the project's own.
sim_cell_models = command -v $(SIM_MODELS_EXE) >/dev/null || { echo "missing tool: $(SIM_MODELS_EXE)"; exit 1; }; \
	$(SIM_MODELS_EXE) models $(foreach lib,$(4),--lib $(lib)) -o $(1) --json $(2) > $(3) 2>&1 \
	|| { tail -n 20 $(3); echo "cell models failed, see $(3)"; exit 1; }

# $(call sim_run,FILELIST,TOP,LOG,SECONDS[,STATUS]): a four-state run of TOP, which stops at $$finish. A
# run past SECONDS of wall time fails. So does an error or a failed assertion, unless STATUS names a file
# that takes the exit status for the check's own verdict.
sim_run = command -v $(SIM_EXE) >/dev/null || { echo "missing tool: $(SIM_EXE)"; exit 1; }; \
	status=0; timeout $(4) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "simulation of $(2) timed out after $(4) s, see $(3)"; exit 1; fi; \
	$(if $(5),echo $$status > $(5), \
	if [ $$status -ne 0 ]; then tail -n 20 $(3); echo "simulation of $(2) failed, see $(3)"; exit 1; fi)
