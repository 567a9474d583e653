include = "signoff/mcfi_section.limits.toml"
design = "designs/mcfi_section.json"

[files]
synth = "build/section/synth/mcfi_section.v"
def = "build/section/6_final.def"
gds = "build/section/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfi_section.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfi_section.shift.sdc"]

# Partition port budgets, derived in constraints/mcfi_section.budgets.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# FAULTS OF THE OWN CHECKS
[[fault]]
name = "window_macro_out_of_column"
build = "python3 tests/faults/window_macro_shift.py build/section/5_detail_place.def build/section/5_detail_place.def"
command = "python3 checks/floorplan.py section --def build/section/5_detail_place.def --limits signoff/mcfi_section.limits.toml"
says = "8 of three expected"

[[fault]]
name = "placed_netlist_gate_swapped"
build = "python3 tests/faults/netlist_gate_swap.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make eqcheck-section"
says = "equivalence check failed"

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make check-scan-section"
says = "samples wrong"

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_swap.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make check-vt-section"
says = "above 32%"

[[fault]]
name = "credit_counter_unreset"
build = "python3 tests/faults/credit_count_unreset.py rtl build/checks/faults/rtl"
command = "make check-unknown-section CHECK_RTL_DIR=build/checks/faults/rtl"
says = "unknown samples"
