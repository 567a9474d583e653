# PIX_CLK
create_clock -name pix_clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# Insertion delay of the top's tree from the PLL output to this clk pin, 90 ps of PLL source
# latency included. It is the top's figure for flat timing and cancels on every path of the partition.
set_clock_latency -source 300 [get_clocks pix_clk]

# MODE
# Functional mode holds both test inputs low. scan_en only rises in shift mode, on the 10 ns
# test_clk, where its tree is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The window and vector SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT ELECTRICS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Derived in mcfi_section.budgets.rst; the same set holds in all eight placements.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival pix_clk]
set_input_delay {*}$edge -max 440 [all_inputs -no_clocks]
set_input_delay {*}$edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$edge -max 440 [all_outputs]
set_output_delay {*}$edge -min 0 [all_outputs]
