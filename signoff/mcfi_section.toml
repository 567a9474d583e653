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
