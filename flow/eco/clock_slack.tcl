set top_flow $::env(ECO_TOP_FLOW)
set timing_corners {ss tt ff}
source $top_flow/corners.tcl
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
source $top_flow/constraints.tcl
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(SLACK_SPEF)
}

# SLACK BY CLOCK
# The worst setup and hold slack of each clock's path group at each corner, in the functional mode.
set table [open $::env(SLACK_REPORT) w]
puts $table [format "%-8s %-6s %10s %10s" clock corner setup_ps hold_ps]
foreach clock {pix_clk pclk refclk} {
    foreach corner $timing_corners {
        set row {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -path_group $clock]
            lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts $table [format "%-8s %-6s %10s %10s" $clock $corner {*}$row]
    }
}

# PATHS THROUGH THE NEW CELLS
set new_pins [get_pins -quiet apb_eco_*/Y]
if {[llength $new_pins]} {
    foreach corner {ss ff} delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -through $new_pins]
        foreach path $paths {
            puts $table [format "through eco cells, %s %s: %.1f ps, %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $table
puts "clock slack: $::env(SLACK_REPORT)"
