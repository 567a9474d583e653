include = ["signoff/mcfi_top.limits.toml", "signoff/mcfi_top.sources.toml"]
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

[[allow]]
what = "constant_output"
names = ["sec_data[60]", "sec_data[61]", "sec_data[62]", "sec_data[63]", "sec_data[124]", "sec_data[125]", "sec_data[126]", "sec_data[127]", "sec_data[188]", "sec_data[189]", "sec_data[190]", "sec_data[191]", "sec_data[252]", "sec_data[253]", "sec_data[254]", "sec_data[255]", "sec_data[316]", "sec_data[317]", "sec_data[318]", "sec_data[319]", "sec_data[380]", "sec_data[381]", "sec_data[382]", "sec_data[383]", "sec_data[444]", "sec_data[445]", "sec_data[446]", "sec_data[447]", "sec_data[508]", "sec_data[509]", "sec_data[510]", "sec_data[511]"]
reason = "the four marker bits of every output quad are zero by the stream format"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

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
command = "make -s check-port-skew SKEW_ODB=build/checks/faults/port_skew/6_final.odb SKEW_SPEF=build/checks/faults/port_skew/6_final.spef SKEW_DIR=build/checks/faults/port_skew/check"
says = "limit 42.0 ps"
needs = ["build/top/6_final.odb", "build/top/6_final.spef"]

[[fault]]
name = "pll_pin_sag"
build = "python3 tests/faults/pll_ir_sag.py build/checks/faults/pll_ir"
command = "make -s check-pll-ir PLL_IR_DIR=build/checks/faults/pll_ir"
says = "drop 1.500% (limit 1.0%) FAIL"
