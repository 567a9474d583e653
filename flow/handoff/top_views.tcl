set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work

# DESIGN AND LIBRARIES
# One corner a session: with several loaded, the fast model takes the slow corner's delays.
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# PARASITICS
# Read ahead of the constraints, so that at_mean_arrival picks its reference register on extracted
# clock arrivals, as sign-off does.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# write_timing_model counts the driving cell of the clock ports into every arc, so the model is timed
# from a copy of the functional SDC without set_driving_cell. The chip adds its own drivers.
set channel [open $::env(HANDOFF_SDC)]
set sdc_text [read $channel]
close $channel
set model_sdc $work/[file rootname [file tail $::env(HANDOFF_SDC)]].model.sdc
set channel [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
foreach sdc [list $model_sdc $::env(HANDOFF_LAYOUT_SDC)] {
    tee -variable messages [list read_sdc $sdc]
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "[file tail $sdc] names an object that does not exist: $unmatched"
    }
}
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay min_max -format end > $work/$corner.ends.rpt
puts [format "model %s: setup %.1f ps, hold %.1f ps inside the block" $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
set model $::env(HANDOFF_LIB)
write_timing_model -library_name $::env(HANDOFF_DESIGN)_$corner -cell_name $::env(HANDOFF_DESIGN) $model.tmp
source [file dirname [info script]]/stream_arcs.tcl
file rename -force $model.tmp $model
