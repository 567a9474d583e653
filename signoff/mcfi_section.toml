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

[[mode]]
name = "capture"
sdc = ["constraints/mcfi_section.capture.sdc"]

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

[[timing.port]]
name = ["rst_n", "win_*", "vec_*", "ctl_*", "quad_*", "stat_ready", "test_mode", "scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.1, 5.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk"]
modes = ["capture"]
driver = "BUFx4_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# QUAD MARKERS AND TEST MODE
# Bits [63:60] of a quad word carry the source stream's markers. The partition stores only the
# samples of each window beat, and sends its quads with the marker bits at zero.
[[allow]]
what = "constant_output"
names = ["quad_data[60]", "quad_data[61]", "quad_data[62]", "quad_data[63]"]
reason = "the marker bits of an output quad are zero by the stream format"

[[allow]]
what = "unread_input"
names = ["win_data[60]", "win_data[61]", "win_data[62]", "win_data[63]",
    "win_data[124]", "win_data[125]", "win_data[126]", "win_data[127]"]
reason = "the markers of both window quads are read by the top alone, and the window stores only samples"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock or reset mux and its clock gates take scan_en, so test_mode reaches no logic and stays a port of the common test interface"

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
needs = ["build/section/5_detail_place.def"]

[[fault]]
name = "placed_netlist_gate_swapped"
build = "python3 tests/faults/netlist_gate_swap.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make -s equivalence-section"
says = "equivalence check failed"
needs = ["build/section/1_floorplan.odb", "build/section/2_power.odb", "build/section/3_scan.odb",
    "build/section/4_global_place.odb", "build/section/5_detail_place.odb", "build/section/5_detail_place.v",
    "build/section/synth/stages/*"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make check-scan-section"
says = "samples wrong"
needs = ["build/section/5_detail_place.v"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_swap.py build/section/5_detail_place.v build/section/5_detail_place.v"
command = "make check-vt-section"
says = "above 32%"
needs = ["build/section/5_detail_place.v"]

[[fault]]
name = "credit_counter_unreset"
build = "python3 tests/faults/credit_count_unreset.py rtl build/checks/faults/rtl && cp build/checks/faults/rtl/section/mcfi_section_window_writer.sv rtl/section/"
command = "make check-unknown-section"
says = "unknown samples"
