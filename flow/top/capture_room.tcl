# One corner a session: with several loaded, the forwarded clocks' latency mixes the corners.
set timing_corners $::env(ROOM_CORNER)
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_scan_eco.odb
read_spef -corner $timing_corners $::env(RESULTS_DIR)/5_2_scan_eco.spef
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FUNCTIONAL ROOM
# The worst functional setup slack of each clock, and through every input pin of the top's cells, which the
# hold stage reads before it pads a pin for the capture mode. A register's pins also name its clock. A pin
# with no timed functional path is written as none.
set table [open $::env(ROOM_TABLE) w]
set register_clock {}
foreach clock {pix_clk pclk refclk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {![llength $paths]} {
        error "capture room: no functional path of $clock"
    }
    puts $table [format "wns %s %.1f" $clock [get_property [lindex $paths 0] slack]]
    foreach clock_pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set register_clock [get_full_name [get_property $clock_pin instance]] $clock
    }
}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$inst getName]
    set clock [expr {[dict exists $register_clock $name] ? [dict get $register_clock $name] : "-"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
            set slack none
        } else {
            set slack [format %.1f $slack]
        }
        puts $table "pin [get_full_name $pin] $slack $clock"
        incr count
    }
}
close $table
puts "capture room: $count pins at $timing_corners written to $::env(ROOM_TABLE)"
