set_units -time ps -capacitance fF

# TEST CLOCK
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# PLL REFERENCE
create_clock -name refclk -period 37037 [get_ports refclk]
set_clock_uncertainty -setup 25 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks refclk]

# TEST MUXES
# Shift mode: test_clk reaches every flop through the clock muxes, and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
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
set_input_delay {*}$test -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$test -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and strobes no functional output while the chains shift, so
# these ports carry nothing that is timed in this mode.
set functional_inputs [get_ports {src_valid src_data[*] mv_valid mv_data[*] sec_ready[*] apb_psel apb_penable apb_pwrite
    apb_paddr[*] apb_pwdata[*] presetn pix_rst_n ref_rst_n}]
set functional_outputs [get_ports {src_ready mv_ready sec_valid[*] sec_data[*] apb_prdata[*] apb_pready apb_pslverr
    pix_clk_out[*]}]
set_input_delay 0 -clock test_clk $functional_inputs
set_output_delay 0 -clock test_clk $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# CLOCK CROSSINGS
# The divider register runs on test_clk in shift, while the PLL samples its divider on refclk. Its enable
# is held off in test mode, so the divider never reaches a running PLL. The path is bounded by one test_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks refclk]

# FUNCTIONAL DATA OF THE SCAN FLOPS
# With scan_en at 1 every scan flop loads SI and ignores D (the cell's function is QN = !(SE ? SI : D)), so
# no D input is sampled in this mode and none has a setup or hold to keep. Without this the functional
# paths between the clock trees, which test_clk drives with up to 900 ps of skew here, show as hold misses.
# The equivalence check make check-scan-cells proves that every scan flop type of the routed netlists ignores D.
# The scan shift check flushes every chain of the netlist in this mode.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "direction == input && name == D"]
}
