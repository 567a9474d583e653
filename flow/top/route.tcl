source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/4_1_shift_repair.odb
source [file dirname [info script]]/settings.tcl
lassign [split $place(signal_layers) -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing; it runs to say so.
check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt

set summary [open $::env(REPORTS_DIR)/5_route.summary w]
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
