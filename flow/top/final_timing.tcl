set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FINAL TIMING
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 6_final
corner_summary 6_final $timing_corners
spread_report 6_final $clock(interfaces) $timing_corners
