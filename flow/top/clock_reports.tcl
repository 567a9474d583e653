source [file dirname [info script]]/../common/corner_reports.tcl

# PORT REGISTERS
# The first register behind each input and the last before each output of a stream interface.
proc port_registers {interfaces} {
    set found {}
    dict for {name ports} $interfaces {
        lassign $ports inputs outputs
        set registers {}
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
            if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] > 0} {
                lappend registers [get_full_name [get_property $pin instance]]
            }
        }
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
            if {[string first / [get_full_name $pin]] > 0} {
                lappend registers [get_full_name [get_property $pin instance]]
            }
        }
        dict set found $name [lsort -unique $registers]
    }
    return $found
}

# SPREAD REPORT
# Writes REPORTS_DIR/NAME.spread: for each corner, the clock arrival at the port registers of each
# interface against the mean of all three, the mean of the top's other registers, each partition's clock
# pin, and the edge at each forwarded clock port.
proc spread_report {name interfaces scenes} {
    set groups [port_registers $interfaces]
    set report [open $::env(REPORTS_DIR)/$name.spread w]
    foreach scene $scenes {
        set all {}
        set times {}
        dict for {group registers} $groups {
            set list {}
            foreach register $registers {
                set time [clock_arrival [get_pins $register/CLK] $scene pix_clk]
                if {$time ne ""} { lappend list $time }
            }
            dict set times $group $list
            lappend all {*}$list
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        puts $report [format "%s port_registers %d mean %.1f ps, most off the mean %.1f ps" $scene [llength $all] $mean \
            [tcl::mathfunc::max {*}[lmap time $all { expr {abs($time - $mean)} }]]]
        dict for {group list} $times {
            set low [tcl::mathfunc::min {*}$list]
            set high [tcl::mathfunc::max {*}$list]
            puts $report [format "%s %s registers %d from %+.1f to %+.1f ps of the mean, spread %.1f ps" \
                $scene $group [llength $list] [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
        }

        set flops {}
        foreach pin [all_registers -rise_clock pix_clk -edge_triggered -clock_pins] {
            if {[get_property [get_property $pin instance] is_macro]} continue
            set time [clock_arrival $pin $scene pix_clk]
            if {$time ne ""} { lappend flops $time }
        }
        puts $report [format "%s top_registers %d from %+.1f to %+.1f ps of the mean, their mean %+.1f" $scene [llength $flops] \
            [expr {[tcl::mathfunc::min {*}$flops] - $mean}] [expr {[tcl::mathfunc::max {*}$flops] - $mean}] \
            [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $mean}]]
        foreach pin [get_pins -quiet u_section_*/clk] {
            puts $report [format "%s %s %+.1f ps of the mean" $scene [get_full_name $pin] \
                [expr {[clock_arrival $pin $scene pix_clk] - $mean}]]
        }
        foreach port [get_ports pix_clk_out*] {
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
            set time [clock_arrival $driver $scene pix_clk]
            if {$time ne ""} {
                puts $report [format "%s %s driver %+.1f ps of the mean" $scene [get_full_name $port] [expr {$time - $mean}]]
            }
        }
    }
    close $report
}

# CORNER SUMMARY
# Adds setup and hold at each corner to REPORTS_DIR/NAME.summary, which stage_report wrote, with the
# worst paths of each beside it.
proc corner_summary {name scenes} {
    set summary [open $::env(REPORTS_DIR)/$name.summary a]
    foreach scene $scenes {
        puts $summary [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $summary [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
        puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
        puts $summary [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
    }
    close $summary
    foreach scene $scenes {
        report_checks -path_delay max -scene $scene -group_path_count 5 -fields {slew cap fanout} \
            > $::env(REPORTS_DIR)/$name.setup_$scene.rpt
        report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} \
            > $::env(REPORTS_DIR)/$name.hold_$scene.rpt
    }
}
