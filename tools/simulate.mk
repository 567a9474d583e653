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

# $(call sim_zero_start_run,FILELIST,TOP,LOG,SECONDS): as sim_run, with every register and variable of the
# design starting at 0 instead of unknown.
sim_zero_start_run = command -v $(SIM_EXE) >/dev/null || { echo "missing tool: $(SIM_EXE)"; exit 1; }; \
	status=0; timeout $(4) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --x-initial 0 > $(3) 2>&1 \
	|| status=$$?; \
	if [ $$status -eq 124 ]; then echo "simulation of $(2) timed out after $(4) s, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3); echo "simulation of $(2) failed, see $(3)"; exit 1; fi

# $(call sim_sdf_run,FILELIST,TOP,LOG,SECONDS,SDF,SCOPE): as sim_run, with the late delays of SDF annotated on
# the instance SCOPE. Cell models without delay paths of their own are timed at their pins from the file's
# unconditional rows, and the conditional rows are left out. Timing checks are reported in the log only. The
# run fails unless every cell of the file is found, no wire is left unresolved, nothing is skipped and every
# unconditional delay row is applied. Rows are counted by lines, one a line as the layout tool writes them,
# so a file laid out otherwise fails here.
sim_sdf_run = command -v $(SIM_EXE) >/dev/null || { echo "missing tool: $(SIM_EXE)"; exit 1; }; \
	status=0; timeout $(4) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_THREADS) -sdf max:$(6)=$(5) > $(3) 2>&1 \
	|| status=$$?; \
	if [ $$status -eq 124 ]; then echo "simulation of $(2) timed out after $(4) s, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3); echo "simulation of $(2) failed, see $(3)"; exit 1; fi; \
	summary=$$(grep -m 1 '^\[sdf\]' $(3)); \
	[ -n "$$summary" ] || { echo "simulation of $(2) reports no SDF annotation, see $(3)"; exit 1; }; \
	for word in '(0 not found, 0 CELLTYPE mismatch)' ', 0 unresolved)' 'skipped constructs 0;' 'parse errors 0;'; do \
		case "$$summary" in *"$$word"*) ;; *) echo "SDF annotation of $(2) is incomplete: $$summary"; exit 1;; esac; \
	done; \
	applied=$$(echo "$$summary" | sed -n 's/.* IOPATH [0-9]* (\([0-9]*\) applied).*/\1/p'); \
	rows=$$(awk '/^[ \t]*\(COND/ { skip = 1; next } /^[ \t]*\(IOPATH/ && !skip { rows++ } { skip = 0 } END { print rows + 0 }' $(5)); \
	[ -n "$$applied" ] && [ "$$applied" -eq "$$rows" ] \
	|| { echo "SDF annotation of $(2) applied $$applied of $$rows unconditional delay rows, see $(3)"; exit 1; }; \
	echo "SDF annotation of $(2): $$rows delay rows applied; $$(grep -m 1 '^\[tchk\]' $(3))"
