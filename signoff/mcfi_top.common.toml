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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word addressed, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field in bits 15 to 10 or 31 to 27, and reserved bits are ignored on write"

[[allow]]
what = "unread_input"
names = ["mv_data[30]"]
reason = "bit 30 of a vector word is reserved and ignored by the stream format"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2"]
reason = "lockup latches where the top's fourth scan chain passes from one clock tree to the next, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cross.u_send.request", "u_config_cross.u_receive.ack", "u_config_cross.want", "u_config_cross.config_valid",
    "u_status_cross.u_send.request", "u_status_cross.u_receive.ack", "u_pll_ctrl.u_send.request", "u_pll_ctrl.ack",
    "u_pll_ctrl.enable", "u_pll.lock"]
reason = "request and acknowledge of the configuration, status and PLL control handshakes, the configuration request and its arrival flag toward pclk, the enable reported back to pclk and the PLL's lock, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_cross.u_send.u_held_reg.data_out"]
to = ["u_config_cross.u_receive.u_data_reg.data_out"]
reason = "configuration words held by pclk from the request until the acknowledge, loaded by pix_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.u_send.u_held_reg.data_out"]
to = ["u_status_cross.u_receive.u_data_reg.data_out"]
reason = "status words held by pix_clk from the request until the acknowledge, loaded by pclk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pll_ctrl.u_send.u_held_reg.data_out"]
to = ["u_pll_ctrl.arm", "u_pll_ctrl.enable", "u_pll_ctrl.pll_div"]
reason = "PLL control words held by pclk from the request until the acknowledge, loaded by refclk only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ref_rst_n", "presetn", "u_pll.lock"]
to = ["u_reset_gen.u_pin_sync.first_stage", "u_reset_gen.u_lock_sync.first_stage", "u_pclk_reset_sync.first_stage",
    "u_refclk_reset_sync.first_stage"]
reason = "the three reset pins and the PLL's lock, which resets the pix side, each clear the first stage of a reset synchronizer of their own clock, whose single decision flop then resets the domain"
