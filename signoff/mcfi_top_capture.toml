include = ["signoff/mcfi_top.limits.toml", "signoff/mcfi_top.sources.toml", "signoff/mcfi_top.common.toml"]
design = "designs/mcfi_top_eco.json"
patience = 3

# Release 1.2: release 1.1's layout with the capture legs and hold cells, made by 'make capture-final'. The RTL
# is release 1.1's patched copy, made by 'make eco-sources'. A trial layout in another build folder is judged
# with -D capture_build=FOLDER.
[vars]
eco_build = "build/eco"
capture_build = "build/capture"

[files]
synth = "$eco_build/synth-top/synth/mcfi_top.v"
def = "$capture_build/6_final.def"
gds = "$capture_build/6_final.gds"

[[mode]]
name = "capture"
sdc = ["constraints/mcfi_top.capture.sdc"]

# CAPTURE CROSSINGS
# These entries leave out the main mode, so they come first in capture.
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

# FROZEN
# Release 1.1's routed layout, as 'make eco-final' rebuilds it.
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["capture_leg_*", "u_pclk_mux.u_mux", "u_refclk_mux.u_mux"]
reason = "the capture legs are new clock cells, and the pclk and refclk muxes take their test clock from the legs instead of the test_clk buffers"

# FAULTS OF THE OWN CHECKS ON RELEASE 1.2'S LAYOUT
[[fault]]
name = "partition_scan_cut"
build = "python3 tests/faults/partition_scan_cut.py build/capture/6_final.v build/capture/6_final.v"
command = "make check-scan-top CHECK_TOP_NETLIST=build/capture/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v"
says = "breaks after scan_in"
needs = ["build/capture/6_final.v", "build/section/6_final.v"]

[[fault]]
name = "lockup_latch_shut"
build = "python3 tests/faults/lockup_latch_shut.py build/capture/6_final.v build/capture/6_final.v"
command = "make check-scan-top CHECK_TOP_NETLIST=build/capture/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v"
says = "samples wrong"
needs = ["build/capture/6_final.v", "build/section/6_final.v"]

[[fault]]
name = "capture_mux_select_inverted"
build = "python3 tests/faults/clock_mux_select_inverted.py build/capture/6_final.v build/capture/6_final.v"
command = "make check-capture CHECKS_BUILD=build/checks-fault CHECK_TOP_NETLIST=build/capture/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v CHECK_RTL_DIR=build/eco/src/rtl CHECK_CAPTURE_METHODS=zero"
says = "do not hold the state shifted in"
needs = ["build/capture/6_final.v", "build/section/6_final.v", "build/eco/src/rtl/top/mcfi_top.sv"]

[[fault]]
name = "port_register_moved"
build = "make -s fault-port-skew SKEW_ODB=build/capture/6_final.odb SKEW_SPEF=build/capture/6_final.spef"
command = "make -s check-port-skew SKEW_ODB=build/capture/6_final.odb SKEW_SPEF=build/capture/6_final.spef"
says = "limit 42.0 ps"
needs = ["build/capture/6_final.odb", "build/capture/6_final.spef"]

[[fault]]
name = "wire_over_pll_ring"
build = "python3 tests/faults/ring_wire.py build/capture/6_final.def build/capture/6_final.def"
command = "make -s check-keepout CHECK_TOP_FINAL_DEF=build/capture/6_final.def"
says = "over the PLL's ring"
needs = ["build/capture/6_final.def"]

# GOALS OF THE ECO
# Fill is not counted among the cells. The ceiling on added cells is derived in runs/capture-1.rst.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 825
