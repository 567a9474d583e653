# The worst paths of one mode at one corner on a routed top, with the flow's own extraction, and
# the nets of each path with their wire length. Release 1.0's layout and the ECO's are probed alike,
# so that a figure that moved can be traced to a net.
set top_flow $::env(ECO_TOP_FLOW)
set timing_corners [list $::env(PROBE_CORNER)]
source $top_flow/corners.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source $top_flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(PROBE_CORNER) $::env(PROBE_SPEF)

set table [open $::env(PROBE_REPORT) w]
set paths [find_timing_paths -path_delay $::env(PROBE_DELAY) -corner $::env(PROBE_CORNER) \
    -group_path_count $::env(PROBE_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach name [split [string trim [expr {[info exists ::env(PROBE_THROUGH)] ? $::env(PROBE_THROUGH) : ""}]]] {
    if {$name eq ""} continue
    lappend paths {*}[find_timing_paths -path_delay $::env(PROBE_DELAY) -corner $::env(PROBE_CORNER) \
        -through [get_nets $name] -group_path_count 1]
}
foreach path $paths {
    puts $table [format "path %.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set seen {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set dbnet [[ord::get_db_block] findNet [get_full_name $net]]
        if {$dbnet eq "NULL"} continue
        set length 0
        set wire [$dbnet getWire]
        if {$wire ne "NULL"} { set length [ord::dbu_to_microns [$wire getLength]] }
        puts $table [format "  net %-40s %8.1f um %s" [get_full_name $net] $length [$dbnet getSigType]]
    }
}
close $table
puts "mode paths: $::env(PROBE_REPORT)"
