source [file dirname [info script]]/../common/corners.tcl
read_db $::env(RESULTS_DIR)/6_1_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow.
global_route -congestion_report_file $::env(REPORTS_DIR)/6_2_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/6_2_congestion.rpt -verbose

source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/corner_reports.tcl
estimate_parasitics -global_routing
stage_report 6_2_global_route
corner_report 6_2_global_route pix_clk
write_db $::env(RESULTS_DIR)/6_2_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_2_route.drc \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing; it runs to say so.
check_antennas -report_file $::env(REPORTS_DIR)/6_2_antenna.rpt

set summary [open $::env(REPORTS_DIR)/6_2_route.summary w]
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary

write_db $::env(RESULTS_DIR)/6_2_route.odb
write_def $::env(RESULTS_DIR)/6_2_route.def
