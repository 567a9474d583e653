include = ["signoff/mcfi_top.limits.toml", "signoff/mcfi_top.sources.toml", "signoff/mcfi_top.common.toml"]
design = "designs/mcfi_top.json"
patience = 3

# A trial layout in another build folder is judged with -D top_build=FOLDER.
[vars]
top_build = "build/top"

[files]
synth = "$top_build/synth/mcfi_top.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

# CAPTURE MODE
[[mode]]
name = "capture"
sdc = ["constraints/mcfi_top.capture.sdc"]

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "ref_rst_n", "presetn"]
modes = ["capture"]
reason = "the reset synchronizers are bypassed in test mode, so in capture the three reset ports are synchronous test inputs, timed with 4 ns of the test_clk cycle like every functional port"

[[crossing]]
scheme = "other"
from = ["u_pll_ctrl.pll_div"]
to = ["u_pll.div"]
modes = ["capture"]
reason = "the PLL's enable is held at 0 in test mode, so its divider input is never taken by a running PLL; the SDC bounds the path by one test_clk period, as in shift"

# FAULTS OF THE OWN CHECKS
[[fault]]
name = "partition_scan_cut"
build = "python3 tests/faults/partition_scan_cut.py build/top/2_place.v build/top/2_place.v"
command = "make check-scan-top"
says = "breaks after scan_in"
needs = ["build/top/2_place.v", "build/section/5_detail_place.v"]

[[fault]]
name = "lockup_latch_shut"
build = "python3 tests/faults/lockup_latch_shut.py build/top/2_place.v build/top/2_place.v"
command = "make check-scan-top"
says = "samples wrong"
needs = ["build/top/2_place.v", "build/section/5_detail_place.v"]

[[fault]]
name = "port_register_moved"
build = "make -s fault-port-skew"
command = "make -s check-port-skew"
says = "limit 42.0 ps"
needs = ["build/top/6_final.odb", "build/top/6_final.spef"]

[[fault]]
name = "forwarded_clock_late"
build = "make -s fault-forwarded-clock"
command = "make -s check-port-skew"
says = "of the mean of the mv port registers"
needs = ["build/top/6_final.odb", "build/top/6_final.spef"]

[[fault]]
name = "pll_pin_sag"
build = "python3 tests/faults/pll_ir_sag.py tests/faults/pll_ir"
command = "make -s check-pll-ir PLL_IR_DIR=tests/faults/pll_ir"
says = "drop 1.500% (limit 1.0%) FAIL"

[[fault]]
name = "wire_over_pll_ring"
build = "python3 tests/faults/ring_wire.py build/top/6_final.def build/top/6_final.def"
command = "make -s check-keepout"
says = "over the PLL's ring"
needs = ["build/top/6_final.def"]

[[fault]]
name = "scan_cell_enable_low"
build = "sed -i 's/^SCAN_CELL_SE ?= 1/SCAN_CELL_SE ?= 0/' tools/scan_cells.mk"
command = "make -s check-scan-cells"
says = "NOT-EQUIVALENT"
needs = ["build/top/6_final.v", "build/section/6_final.v"]

[[fault]]
name = "reset_first_stage_spread"
build = "python3 tests/faults/reset_spread.py build/top/6_final.v build/top/6_final.v"
command = "make -s check-reset-top CHECK_TOP_NETLIST=build/top/6_final.v"
says = "reach more than one register"
needs = ["build/top/6_final.v"]

[[fault]]
name = "capture_mux_select_inverted"
build = "python3 tests/faults/clock_mux_select_inverted.py build/top/6_final.v build/top/6_final.v"
command = "make -s check-capture CHECKS_BUILD=build/checks-fault CHECK_TOP_NETLIST=build/top/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v CHECK_CAPTURE_METHODS=zero"
says = "do not hold the state shifted in"
needs = ["build/top/6_final.v", "build/section/6_final.v"]
