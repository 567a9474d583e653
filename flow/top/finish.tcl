set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_capture_hold.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# FEED POINTS
# The chip's grid meets each rail's M9 strap columns, every feed_strap_step-th from the first, every 50 um along
# them, over the outline but the notch. The points start half a pitch up from the die's foot. A column is a
# strap of the top's width; a point also stands where the column crosses a wider strap of the same net, as over
# the PLL.
set m9 [[ord::get_db_tech] findLayer M9]
set strap [ord::microns_to_dbu $supply(strap_width)]
set half_strap [expr {$strap / 2}]
set pitch [ord::microns_to_dbu $supply(feed_pitch)]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Feed points of the chip's grid on the M9 straps, written by flow/top/finish.tcl."
puts $sources "\[power.sources\]"
foreach net_name {VDD VSS} {
    set columns {}
    set boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getDX] == $strap} { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
    }
    set columns [lsort -integer -unique $columns]
    set fed [lmap index [lsearch -all $columns *] {
        if {$index % $supply(feed_strap_step)} continue
        lindex $columns $index
    }]
    set points {}
    foreach x $fed {
        for {set y [expr {$pitch / 2}]} {$y < [[$block getDieArea] yMax]} {incr y $pitch} {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x - $half_strap >= $x0 && $x + $half_strap <= $x1 && $y - $half_strap >= $y0 && $y + $half_strap <= $y1} {
                    lappend points [list $x $y]
                    break
                }
            }
        }
    }
    set points [lmap point [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]] {
        format {["M9", %.3f, %.3f]} {*}[lmap value $point { ord::dbu_to_microns $value }]
    }]
    if {[llength $points] < 2} {
        error "feed points: only [llength $points] on the M9 straps of $net_name"
    }
    puts $sources "$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "feed points: [llength $points] on $net_name"
}
close $sources
