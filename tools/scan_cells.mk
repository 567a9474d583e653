# SCAN FLOPS IN SHIFT MODE
# Every scan flop type of the netlists is proved, with SE tied high, equal to a register that loads SI
# whatever D holds. The cell's function is read from the kit's slow Liberty, as the timer reads it.
# The checker refuses paths through a symbolic link, so the job folder is resolved before use.

EQ_EXE ?= eqcheck
CHECK_SCAN_CELL_NETLISTS ?= $(SB)/6_final.v $(TB)/6_final.v
SCAN_CELL_LIBS ?= $(sort $(KIT_SS_LIBS) $(TOP_SS_LIBS))
SCAN_CELL_SE ?= 1
SCAN_CELL_WALL_S ?= 60
SCAN_CELL_BUILD ?= build/checks/scan_cells
SCAN_CELL_DIR ?= $(SCAN_CELL_BUILD)/proof
SCAN_CELL_JOB = $(shell realpath -m $(SCAN_CELL_DIR))

.PHONY: check-scan-cells fault-scan-cells
check-scan-cells:
	@[ -n "$(SCAN_CELL_JOB)" ] && rm -rf $(SCAN_CELL_JOB) && mkdir -p $(SCAN_CELL_JOB)/in
	$(PYTHON) checks/scan_cells.py --scan-enable $(SCAN_CELL_SE) --out $(SCAN_CELL_JOB) \
		$(foreach netlist,$(CHECK_SCAN_CELL_NETLISTS),--netlist $(netlist)) $(foreach lib,$(SCAN_CELL_LIBS),--lib $(lib))
	$(SYNTH_EXE) ref --top scan_cell --findings $(SCAN_CELL_JOB)/in/findings.txt -o $(SCAN_CELL_JOB)/in/reference.v \
		$(SCAN_CELL_JOB)/reference.sv > $(SCAN_CELL_JOB)/reference.log 2>&1 \
		|| { tail -n 20 $(SCAN_CELL_JOB)/reference.log; exit 1; }
	@cd $(SCAN_CELL_JOB); proved=0; total=0; \
	while read -r cell lib; do \
		liberty=$$(basename $$lib .gz); total=$$((total + 1)); \
		[ -f in/$$liberty ] || case $$lib in *.gz) gunzip -c $$lib > in/$$liberty ;; *) cp $$lib in/ ;; esac; \
		printf '%s\n' \
			"input_paths:" \
			"  - ['in/reference.v', 'in/reference.v.boxes']" \
			"  - ['in/$$cell.v', 'in/reference.v.boxes']" \
			"verilog_design1_top: 'scan_cell'" \
			"verilog_design2_top: 'scan_cell'" \
			"liberty_files: ['in/$$liberty']" \
			"mode: replace" \
			"golden_x: free" \
			"coarse_cells: true" \
			"clock: ['CLK']" \
			"budget_wall_s: $(SCAN_CELL_WALL_S)" \
			"threads: 1" \
			"report_json: $$cell.json" > $$cell.yaml; \
		status=0; timeout $$(($(SCAN_CELL_WALL_S) + 60)) $(EQ_EXE) --config $$cell.yaml > $$cell.log 2>&1 || status=$$?; \
		echo $$status > $$cell.status; \
		verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $$cell.log || echo "no verdict, exit $$status"); \
		if [ $$status -eq 0 ] && grep -qs '"outputs_compared":1,' $$cell.json; then \
			proved=$$((proved + 1)); echo "scan cell $$cell proved, $$verdict"; \
		else \
			echo "scan cell $$cell FAILED, $$verdict, see $(SCAN_CELL_JOB)/$$cell.log"; \
			grep -o '"witness":{[^}]*}' $$cell.json 2>/dev/null | sed 's/^"witness":/  counterexample /' || true; \
		fi; \
	done < cells.txt; \
	echo "scan cells proved $$proved of $$total with SE tied to $(SCAN_CELL_SE)"; \
	[ $$total -gt 0 ] && [ $$proved -eq $$total ]

# Fault of the check: the same job with SE tied to 0 must give a counterexample for every cell type. A
# refused job, a crash or no answer is not taken for the expected failure.
fault-scan-cells:
	@status=0; $(MAKE) --no-print-directory check-scan-cells SCAN_CELL_SE=0 SCAN_CELL_DIR=$(SCAN_CELL_BUILD)/fault || status=$$?; \
	[ $$status -ne 0 ] || { echo "scan cells: the proof passed with SE tied to 0"; exit 1; }; \
	job=$(shell realpath -m $(SCAN_CELL_BUILD)/fault); \
	[ -s $$job/cells.txt ] || { echo "scan cells: no cell type reached the checker"; exit 1; }; \
	while read -r cell lib; do \
		[ "$$(cat $$job/$$cell.status 2>/dev/null)" = 1 ] && grep -qs '"witness":' $$job/$$cell.json \
			|| { echo "scan cells: $$cell did not end in a counterexample"; exit 1; }; \
	done < $$job/cells.txt; \
	echo "scan cells: every type refuted with SE tied to 0, as expected"
