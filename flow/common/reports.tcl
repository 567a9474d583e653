# STAGE REPORT
# Writes the timing and area figures of the current design to REPORTS_DIR/NAME.summary, with the
# worst paths beside it.
proc stage_report {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                dict incr flavours $flavour
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set summary [open $::env(REPORTS_DIR)/$name.summary w]
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    if {$worst ne ""} {
        puts $summary "worst_path [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }
    puts $summary "cells $cells"
    puts $summary [format "lvt_rvt_slvt %d %d %d" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "tap_area_um2 %.1f" $tap_area]
    puts $summary [format "macro_area_um2 %.1f" $macro_area]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "utilization_pct %.1f" $utilization]
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/$name.setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$name.electrical.rpt
}
