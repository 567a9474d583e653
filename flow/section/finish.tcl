source [file dirname [info script]]/../common/corners.tcl
read_db $::env(RESULTS_DIR)/6_2_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../common/constraints.tcl
set_propagated_clock [all_clocks]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FINAL TIMING
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/corner_reports.tcl
stage_report 6_final
corner_report 6_final pix_clk
