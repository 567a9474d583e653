set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/4_global_route.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# SHIFT HOLD
# The functional constraints hold scan_en at 0, so no repair so far has seen a scan path. In shift mode
# test_clk enters on the north edge and crosses the die to the clock muxes, which lengthens every tree,
# and the scan inputs and the hops between leaf trees then miss hold.
# The global routes of the last stage stay, and only the nets that the repair touches are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
# Shift has ten times the functional period to spare, so hold gets more margin here: with the functional
# margin, sign-off's extraction still left scan inputs 4 ps short at FF.
repair_timing -hold -hold_margin $scan(shift_hold_margin) -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
set report $::env(REPORTS_DIR)/4_1_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report] && [file size $report]} {
    error "global route after the shift repair overflows, see $report"
}

# REPORTS
estimate_parasitics -global_routing
set summary [open $::env(REPORTS_DIR)/4_1_shift_repair.summary w]
foreach corner $timing_corners {
    puts $summary [format "shift_setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "shift_hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}
close $summary

write_db $::env(RESULTS_DIR)/4_1_shift_repair.odb
write_def $::env(RESULTS_DIR)/4_1_shift_repair.def
