# CLOCK ARRIVAL
# The rising-edge arrival of a clock at a pin, midway between early and late, from the clock edge
# and with source latency; empty where the clock does not arrive.
proc clock_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# CORNER REPORT
# Adds setup and hold at each corner, and the clock arrivals at registers and SRAMs, to
# REPORTS_DIR/NAME.summary, which stage_report wrote.
proc corner_report {name clock} {
    set summary [open $::env(REPORTS_DIR)/$name.summary a]
    foreach scene {ss ff} {
        puts $summary [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $summary [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
        puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
        puts $summary [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
    }

    set pins {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            lappend pins sram $pin
            dict set macros [get_full_name $pin] 1
        }
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![dict exists $macros [get_full_name $pin]]} {
            lappend pins flop $pin
        }
    }
    set registers {}
    foreach {kind pin} $pins {
        foreach scene {ss ff} {
            set time [clock_arrival $pin $scene $clock]
            if {$time ne ""} {
                dict lappend registers $kind $scene $time
            }
        }
    }
    foreach scene {ss ff} {
        set means {}
        foreach kind {flop sram} {
            set times {}
            if {![dict exists $registers $kind]} continue
            foreach {key time} [dict get $registers $kind] {
                if {$key eq $scene} { lappend times $time }
            }
            if {![llength $times]} continue
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set means $kind [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $summary [format "%s_latency_%s_ps %.1f %.1f %.1f" $kind $scene $low [dict get $means $kind] $high]
            if {$kind eq "flop"} {
                puts $summary [format "flop_skew_%s_ps %.1f" $scene [expr {$high - $low}]]
            }
        }
        if {[dict exists $means sram]} {
            puts $summary [format "sram_advance_%s_ps %.1f" $scene [expr {[dict get $means flop] - [dict get $means sram]}]]
        }
        with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
        if {[regexp {([-\d.]+)\s+setup skew} $text -> skew]} {
            puts $summary "setup_skew_${scene}_ps $skew"
        }
    }
    close $summary

    foreach scene {ss ff} {
        report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew cap fanout} \
            > $::env(REPORTS_DIR)/$name.hold_$scene.rpt
    }
}
