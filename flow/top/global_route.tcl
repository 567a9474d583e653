set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/3_1_test_trim.odb
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
source $::env(SET_RC_TCL)

# GLOBAL ROUTE
# The router may end with edges that keep more wires than tracks, and lists them in the congestion report,
# so the stage stops on any entry there.
proc route_globally {} {
    set report $::env(REPORTS_DIR)/4_congestion.rpt
    file delete $report
    global_route -congestion_report_file $report -verbose
    if {[file exists $report] && [file size $report]} {
        set channel [open $report]
        set edges [regexp -all {violation type} [read $channel]]
        close $channel
        error "global route: $edges gcell edges overflow, see $report"
    }
}
route_globally

# CONSTRAINTS
# Read once the routes stand, because the port budgets count from the register nearest the mean arrival,
# which is only found with the wire in.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]

# REPAIR ON GLOBAL ROUTES
# Hold stays as the tree stage repaired it. The global routes' estimate of the clock trunk puts the taps up
# to 50 ps off their extracted arrivals, against 15 ps for the estimate from placement, and hold repair on
# it buffered the source inputs far past their setup.
# The slew limit of 320 ps is met with a margin, as sign-off's extraction read the scan enable's leaves
# 0.6 ps over it.
estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
route_globally

# CHECKS AND REPORTS
estimate_parasitics -global_routing
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 4_global_route
set summary [open $::env(REPORTS_DIR)/4_global_route.summary a]
puts $summary "overflow_edges 0"
close $summary
corner_summary 4_global_route $timing_corners
spread_report 4_global_route $clock(interfaces) $timing_corners

write_db $::env(RESULTS_DIR)/4_global_route.odb
write_def $::env(RESULTS_DIR)/4_global_route.def
