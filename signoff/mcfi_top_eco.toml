include = ["signoff/mcfi_top.limits.toml", "signoff/mcfi_top.sources.toml", "signoff/mcfi_top.common.toml"]
design = "designs/mcfi_top_eco.json"
patience = 3

# The patched copy of the RTL and testbench is made by 'make eco-sources', the layout by 'make eco-final'.
[vars]
eco_build = "build/eco"

[files]
synth = "$eco_build/synth-top/synth/mcfi_top.v"
def = "$eco_build/6_final.def"
gds = "$eco_build/6_final.gds"

# FROZEN
# Release 1.0's routed layout, as 'make top-final' rebuilds it. Its DEF, since the sign-off tools read an older
# database schema than the layout tool writes.
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# FAULTS OF THE OWN CHECKS ON THE ECO LAYOUT
[[fault]]
name = "partition_scan_cut"
build = "python3 tests/faults/partition_scan_cut.py build/eco/6_final.v build/eco/6_final.v"
command = "make check-scan-top CHECK_TOP_NETLIST=build/eco/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v"
says = "breaks after scan_in"
needs = ["build/eco/6_final.v", "build/section/6_final.v"]

[[fault]]
name = "lockup_latch_shut"
build = "python3 tests/faults/lockup_latch_shut.py build/eco/6_final.v build/eco/6_final.v"
command = "make check-scan-top CHECK_TOP_NETLIST=build/eco/6_final.v CHECK_SECTION_NETLIST=build/section/6_final.v"
says = "samples wrong"
needs = ["build/eco/6_final.v", "build/section/6_final.v"]

[[fault]]
name = "port_register_moved"
build = "make -s fault-port-skew SKEW_ODB=build/eco/6_final.odb SKEW_SPEF=build/eco/6_final.spef"
command = "make -s check-port-skew SKEW_ODB=build/eco/6_final.odb SKEW_SPEF=build/eco/6_final.spef"
says = "limit 42.0 ps"
needs = ["build/eco/6_final.odb", "build/eco/6_final.spef"]

[[fault]]
name = "forwarded_clock_late"
build = "make -s fault-forwarded-clock SKEW_ODB=build/eco/6_final.odb SKEW_SPEF=build/eco/6_final.spef"
command = "make -s check-port-skew SKEW_ODB=build/eco/6_final.odb SKEW_SPEF=build/eco/6_final.spef"
says = "of the mean of the mv port registers"
needs = ["build/eco/6_final.odb", "build/eco/6_final.spef"]

[[fault]]
name = "wire_over_pll_ring"
build = "python3 tests/faults/ring_wire.py build/eco/6_final.def build/eco/6_final.def"
command = "make -s check-keepout CHECK_TOP_FINAL_DEF=build/eco/6_final.def"
says = "over the PLL's ring"
needs = ["build/eco/6_final.def"]

[[fault]]
name = "scan_cell_enable_low"
build = "sed -i 's/^SCAN_CELL_SE ?= 1/SCAN_CELL_SE ?= 0/' tools/scan_cells.mk"
command = "make -s check-scan-cells CHECK_SCAN_CELL_NETLISTS='build/section/6_final.v build/eco/6_final.v'"
says = "NOT-EQUIVALENT"
needs = ["build/eco/6_final.v", "build/section/6_final.v"]

# GOALS OF THE ECO
# Fill is not counted among the cells: the new gates take the place of 27 fill cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 60
