set_units -time ps -capacitance fF

# Capture mode (from release 1.2): test_mode 1 and scan_en 0 at the capture edge, one test_clk pulse of the
# 10 ns cycle through all three clock muxes, so that every scan flop takes its functional D. The PLL is
# disabled and its lock masked, the reset synchronizers are bypassed, and the tester holds pclk and refclk
# at 0, as in shift.

# TEST CLOCK
# The pix, pclk and refclk trees all carry test_clk, so they are one clock in this mode, and every path
# between them is timed for setup and hold like any other path of that clock.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# PLL REFERENCE
create_clock -name refclk -period 37037 [get_ports refclk]
set_clock_uncertainty -setup 25 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks refclk]

# TEST MUXES
# test_mode is the only case value of this mode. scan_en is a timed input below, so its fall ahead of the
# capture edge and its rise ahead of the next shift edge are checked at every SE and clock gate SE pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds pclk low while test_clk stands in for it.
set_case_analysis 0 [get_ports pclk]
# The PLL is held disabled in test mode, so its lock output stays low.
set_case_analysis 0 [get_pins u_pll/lock]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# SCAN PORTS
# 4 ns of the 10 ns cycle in and out, counted from the mean register arrival, as in shift.
set_input_delay {*}$test -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$test -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# On the chip the neighbours' scan flops drive and capture these ports in the capture cycle, so each has 4 ns
# of the 10 ns cycle in and out, counted from the mean register arrival. The resets reach their registers
# through the synchronizers' bypass in test mode and are timed the same way.
set functional_inputs [get_ports {src_valid src_data[*] mv_valid mv_data[*] sec_ready[*] apb_psel apb_penable apb_pwrite
    apb_paddr[*] apb_pwdata[*] presetn pix_rst_n ref_rst_n}]
set functional_outputs [get_ports {src_ready mv_ready sec_valid[*] sec_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$test -max 4000 $functional_inputs
set_input_delay {*}$test -min 0 $functional_inputs
set_output_delay {*}$test -max 4000 $functional_outputs
set_output_delay {*}$test -min 0 $functional_outputs

# FORWARDED CLOCKS
# The pix_clk_out pins carry test_clk from the pix tree to the neighbours, which capture on it, so each is a
# clock as in func. The layout's timer, which times the network into them as data, reads mcfi_top.layout.sdc.
foreach bit {0 1 2} {
    create_generated_clock -name pix_clk_out$bit -source [get_ports test_clk] -master_clock test_clk \
        -divide_by 1 [get_ports "pix_clk_out\[$bit\]"]
}
set_clock_uncertainty -setup 25 [get_clocks pix_clk_out*]
set_clock_uncertainty -hold 8 [get_clocks pix_clk_out*]
set_output_delay 0 -clock test_clk [get_ports {pix_clk_out[*]}]

# CLOCK CROSSINGS
# The divider register runs on test_clk, while the PLL samples its divider on refclk. Its enable is held off
# in test mode, so the divider never reaches a running PLL. The path is bounded by one test_clk period, as
# in shift. No exception lies between the three test_clk trees.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks refclk]
