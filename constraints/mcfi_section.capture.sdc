# TEST_CLK
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Insertion delay of the top's tree to this clk pin; test_clk joins pix_clk at the PLL output mux.
set_clock_latency -source 300 [get_clocks test_clk]

# MODE
# Capture mode: test_mode stays high and scan_en falls ahead of the one capture pulse, so every scan flop
# takes its functional D. scan_en is a timed input here, so that its fall and its rise ahead of the next
# shift pulse are checked at every SE and clock gate SE pin.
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
# Derived in mcfi_section.budgets.rst. scan_en comes from the top's port through the top's enable tree,
# which sets both of its bounds.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival test_clk]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend other_inputs $port
    }
}
set_input_delay {*}$edge -max 4000 $other_inputs
set_input_delay {*}$edge -min 0 $other_inputs
set_input_delay {*}$edge -max 5400 [get_ports scan_en]
set_input_delay {*}$edge -min 100 [get_ports scan_en]
set_output_delay {*}$edge -max 4000 [all_outputs]
set_output_delay {*}$edge -min 0 [all_outputs]
