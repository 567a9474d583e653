include = "signoff/mcfi_top.limits.toml"
design = "designs/mcfi_top.json"
patience = 3

[files]
synth = "build/top/synth/mcfi_top.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfi_top.shift.sdc"]

[[macro]]
name = "mcfi_section"
lef = "build/section/mcfi_section.lef"
gds = "build/section/6_final.gds"
lib = { slow = "build/section/mcfi_section_ss.lib", typical = "build/section/mcfi_section_tt.lib", fast = "build/section/mcfi_section_ff.lib" }

[[macro]]
name = "disp_pll"
lef = "views/disp_pll.lef"
lib = { slow = "views/disp_pll_ss.lib", typical = "views/disp_pll_tt.lib", fast = "views/disp_pll_ff.lib" }
model = ["tb/models/disp_pll.sv"]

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
