# TEST_CLK
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Insertion delay of the top's tree to this clk pin; test_clk joins pix_clk at the PLL output mux.
set_clock_latency -source 300 [get_clocks test_clk]

# MODE
# Shift mode: scan enable and test mode are held asserted for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Scan ports get 4 ns of the 10 ns shift cycle. The other ports get the same, because the top's
# registers behind them shift on test_clk too.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival test_clk]
set_input_delay {*}$edge -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$edge -max 4000 [all_outputs]
set_output_delay {*}$edge -min 0 [all_outputs]
