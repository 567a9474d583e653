set top_flow $::env(ECO_TOP_FLOW)
set timing_corners $::env(PADDED_CORNER)
source $top_flow/corners.tcl
read_db $::env(PADDED_DB)
set ::clock_tree_built 1
source $top_flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $timing_corners $::env(PADDED_SPEF)

# PADDED PINS IN FUNCTIONAL MODE
# Every pin that the hold stage padded, with the worst functional setup path through it: its start, data
# arrival, required time and slack. A crossing's required time is its bound (set_max_delay with
# -ignore_clock_latency), and a register path's is its clock edge, so the slack is what the padding left.
set channel [open $::env(PADDED_SUMMARY)]
set pins {}
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "padded"} {
        lappend pins [lindex $line 1] [lindex $line 2]
    }
}
close $channel
if {![llength $pins]} {
    error "padded pins: none listed in $::env(PADDED_SUMMARY)"
}
set table [open $::env(PADDED_REPORT) w]
puts $table [format "%-64s %5s %-40s %10s %10s %10s" pin cells start arrival_ps required_ps slack_ps]
set worst ""
foreach {name count} $pins {
    set paths [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $table [format "%-64s %5d %-40s %10s %10s %10s" $name $count - none - -]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $table [format "%-64s %5d %-40s %10.1f %10.1f %10.1f" $name $count \
        [get_full_name [get_property $path startpoint]] [get_property $path arrival] [get_property $path required] $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $name $slack]
    }
}
close $table
puts [format "padded pins %s: %d pins, worst functional setup slack %.1f ps at %s" $timing_corners \
    [expr {[llength $pins] / 2}] [lindex $worst 1] [lindex $worst 0]]
