set_units -time ps -capacitance fF

# PIXEL CLOCK
create_clock -name pix_clk -period 842 [get_pins u_pll/clk_out]
# The PLL's output stage delays clk_out behind its internal oscillator.
set_clock_latency -source 90 [get_clocks pix_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# Forwarded copies of pix_clk for the fetch engine, estimator and panel
foreach bit {0 1 2} {
    create_generated_clock -name pix_clk_out$bit -source [get_pins u_pll/clk_out] -master_clock pix_clk \
        -divide_by 1 [get_ports "pix_clk_out\[$bit\]"]
}
set_clock_uncertainty -setup 25 [get_clocks pix_clk_out*]
set_clock_uncertainty -hold 8 [get_clocks pix_clk_out*]

# APB CLOCK
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# PLL REFERENCE
create_clock -name refclk -period 37037 [get_ports refclk]
set_clock_uncertainty -setup 25 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks refclk]

# TEST MUXES
# Functional mode: the clock muxes pass the PLL, pclk and refclk, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester parks test_clk low outside test mode.
set_case_analysis 0 [get_ports test_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set apb [at_mean_arrival pclk]

# STREAM INTERFACES
# Each neighbour launches and captures on its own forwarded copy of pix_clk, so the times that the
# specification gives count from the edge at that forwarded clock's pin: pix_clk_out[0] for the fetch
# engine's source stream, [1] for the motion estimator's vectors, [2] for the panel's sections. The offset
# between the pin and the port registers, with derates and common-path credit, is thereby in every path.
# SOURCE STREAM
set_input_delay -clock pix_clk_out0 -max 460 [get_ports {src_valid src_data[*]}]
set_input_delay -clock pix_clk_out0 -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay -clock pix_clk_out0 -max 420 [get_ports src_ready]
set_output_delay -clock pix_clk_out0 -min 0 [get_ports src_ready]

# VECTOR STREAM
set_input_delay -clock pix_clk_out1 -max 300 [get_ports {mv_valid mv_data[*]}]
set_input_delay -clock pix_clk_out1 -min 0 [get_ports {mv_valid mv_data[*]}]
set_output_delay -clock pix_clk_out1 -max 300 [get_ports mv_ready]
set_output_delay -clock pix_clk_out1 -min 0 [get_ports mv_ready]

# SECTION OUTPUTS
set_output_delay -clock pix_clk_out2 -max 380 [get_ports {sec_valid[*] sec_data[*]}]
set_output_delay -clock pix_clk_out2 -min 0 [get_ports {sec_valid[*] sec_data[*]}]
set_input_delay -clock pix_clk_out2 -max 380 [get_ports {sec_ready[*]}]
set_input_delay -clock pix_clk_out2 -min 0 [get_ports {sec_ready[*]}]

# APB
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# RESETS AND LOCK
# The resets are asserted at any time and enter through synchronizers, so each is bounded
# to one period of the domain that it resets and has no hold check.
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_max_delay 842 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
set_input_delay 0 -clock refclk [get_ports ref_rst_n]
set_max_delay 37037 -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]
# Lock has no relation to any clock. Like the resets it is bounded, here by the shorter period of the
# pix_clk and pclk synchronizers that it reaches.
set_max_delay 842 -ignore_clock_latency -from [get_pins u_pll/lock]

# CLOCK CROSSINGS
# Configuration and status cross between pclk and pix_clk by request and acknowledge with held data.
# Each data bit must settle within one pix_clk period, before the synchronized request can sample it.
set_max_delay 842 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
set_max_delay 842 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
# PLL control crosses between pclk and refclk in the same way, bounded by one pclk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks refclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks refclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks pclk]
# No logic crosses from refclk to pix_clk. The last scan chain does, through a lockup latch into the main
# tree, and scan_en holds it still in this mode, so the hop is bounded like the crossings above.
set_max_delay 842 -ignore_clock_latency -from [get_clocks refclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks pix_clk]

# FORWARDED CLOCKS
# Each pix_clk_out pin is a clock, and the stream interfaces above count from it. The output delay only marks
# the pins as constrained; sign-off's timer finds no data path into them. The layout's timer times the clock
# network into them as data, and the layout reads a false path for that from mcfi_top.layout.sdc. The
# neighbours' window for each pin against its interface's port registers is measured by the port skew check.
set_output_delay 0 -clock pix_clk [get_ports {pix_clk_out[*]}]

# SCAN PORTS
# The chip's test controller ties the scan inputs low outside test mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Scan outputs follow functional registers in this mode, and nothing reads them until shift.
set_output_delay 0 -clock pix_clk [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

