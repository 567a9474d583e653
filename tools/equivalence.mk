# EQUIVALENCE OF THE PLACED PARTITION WITH ITS RTL
# The checker refuses inputs behind a symbolic link and inputs in its working folder, so it runs in
# the real build folder with the netlists one folder below. Scan is held off and the scan outputs,
# which the RTL ties low, are taken off both sides.

EQ_EXE ?= eqcheck
EQ_EMPTY :=
EQ_COMMA := ,
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_WALL_S ?= 1200
EQ_DIR = $(realpath $(SB))/equivalence
EQ_SECTION_LIBS = $(foreach lib,$(KIT_SS_LIBS) $(SECTION_MACRO_LIBS),$(EQ_DIR)/in/$(notdir $(lib:.gz=)))

.PHONY: equivalence-section
equivalence-section: $(SECTION_PLACED_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@for lib in $(KIT_SS_LIBS) $(SECTION_MACRO_LIBS); do \
		case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(EQ_DIR)/in/ ;; esac; \
	done
	$(SYNTH_EXE) ref --top $(SECTION_TOP) $(foreach lib,$(EQ_SECTION_LIBS),--lib $(lib)) \
		--remove-port 'scan_out' --findings $(EQ_DIR)/in/findings.txt \
		-o $(EQ_DIR)/in/reference.v $(SECTION_RTL) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) flow/common/drop_port.py scan_out $(SECTION_PLACED_NETLIST) $(EQ_DIR)/in/placed.v
	cp -r $(SECTION_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(SECTION_TOP)'" \
		"verilog_design2_top: '$(SECTION_TOP)'" \
		"liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA),$(foreach lib,$(EQ_SECTION_LIBS),'in/$(notdir $(lib))'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"threads: $(THREADS)" \
		"report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml > equivalence.log 2>&1 \
		|| { tail -n 30 equivalence.log; echo "equivalence check failed, see $(EQ_DIR)/equivalence.log"; exit 1; }
	@tail -n 5 $(EQ_DIR)/equivalence.log
