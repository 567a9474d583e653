set timing_corners {ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_eco.odb

# The extracted wires come before the SDC: at_mean_arrival picks its register by the arrivals that it sees
# when the SDC is read, as sign-off does after reading its parasitics.
foreach corner $timing_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_1_eco.spef
}
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
lassign [split $place(signal_layers) -] bottom_layer top_layer
set block [ord::get_db_block]

# SCAN INPUTS
# The scan ports count from the register that at_mean_arrival picks, and with three corners loaded it
# picks on their mix, where sign-off picks at each corner alone. Timed so, scan_in[35] kept over 15 ps of
# hold here while sign-off found it 2.3 ps short at FF. This session loads FF alone, times each scan input
# in shift mode on the extracted ECO layout and gives it delay buffers in front of its first register until
# it has the ECO's hold margin. At SS the scan inputs kept 30 ps.
global_route -start_incremental
set added {}
foreach port [get_ports scan_in*] {
    for {set round 0} {$round < 6} {incr round} {
        set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $eco(hold_margin)} break
        set pin [get_property $path endpoint]
        set name scan_input_hold_[expr {[llength $added] + 1}]
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_cell $eco(hold_buffer) -buffer_name $name -net_name ${name}_net
        lappend added $name
    }
}
puts "scan eco: [llength $added] delay buffers on the scan inputs"

# ROUTE AGAIN
set touched {}
# insert_buffer may add a number to the names it is given, so the new cells are found by prefix.
foreach inst [$block getInsts] {
    if {![string match scan_input_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
if {[llength $added]} {
    detailed_placement
    check_placement -verbose
    global_connect
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
if {[llength $added]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_scan_eco.drc -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
}
set summary [open $::env(REPORTS_DIR)/5_2_scan_eco.summary w]
puts $summary "scan_input_buffers [llength $added]"
puts $summary "touched_nets [dict size $touched]"
puts $summary "router_violations [expr {[llength $added] ? [detailed_route_num_drvs] : 0}]"
close $summary

write_db $::env(RESULTS_DIR)/5_2_scan_eco.odb
write_def $::env(RESULTS_DIR)/5_2_scan_eco.def
