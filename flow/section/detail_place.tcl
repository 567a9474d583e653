source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/4_global_place.odb
source [file dirname [info script]]/../common/constraints.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 5_detail_place

write_db $::env(RESULTS_DIR)/5_detail_place.odb
write_def $::env(RESULTS_DIR)/5_detail_place.def
write_verilog $::env(RESULTS_DIR)/5_detail_place.v

# SHIFT CONSTRAINTS
# Read last, on top of the functional ones, only to stop on a name that matches nothing.
read_checked_sdc $::env(SHIFT_SDC_FILE)
